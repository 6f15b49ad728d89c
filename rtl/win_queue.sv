// Window bank write queue

module win_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        first_here,
  input  logic        second_here,
  input  logic        push_first,
  input  logic        push_second,
  input  logic [7:0]  first_addr,
  input  logic [7:0]  second_addr,
  input  logic [63:0] first_data,
  input  logic [63:0] second_data,
  output logic [3:0]  occupancy,
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  logic [7:0]  entry_addr [8];
  logic [63:0] entry_data [8];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [2:0]  second_slot;

  assign occupancy = write_ptr - read_ptr;
  assign second_slot = write_ptr[2:0] + {2'b0, first_here};

  // Open the one or two slots that the next beat would fill, each on its own gated clock
  // The gates and the data select follow the registered beat position only, never the port's valid, because a
  // gate's clock arrives early and the window input leaves little of the cycle. A slot opened without a push
  // takes a word that the write pointer never reaches, and a slot is opened only while it is free.
  logic first_free;
  logic second_free;

  assign first_free = occupancy != 4'd8;
  assign second_free = occupancy + {3'b0, first_here} <= 4'd7;

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic        take_first;
    logic        take_second;
    logic        entry_clk;
    logic [7:0]  stored_addr;
    logic [63:0] stored_data;

    assign take_first = first_here & first_free & (write_ptr[2:0] == slot[2:0]);
    assign take_second = second_here & second_free & (second_slot == slot[2:0]);

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take_first | take_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_addr <= take_first ? first_addr : second_addr;
      stored_data <= take_first ? first_data : second_data;
    end

    assign entry_addr[slot] = stored_addr;
    assign entry_data[slot] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + {3'b0, push_first} + {3'b0, push_second};
      if (write_en)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // Never push past eight words
  always_ff @(posedge clk) begin
    if (!rst)
      assert (occupancy <= 4'd8);
  end

  // Drain one word a cycle into the bank
  assign write_en = occupancy != 4'd0;
  assign write_addr = entry_addr[read_ptr[2:0]];
  assign write_data = entry_data[read_ptr[2:0]];

endmodule
