// Output FIFO with registered port

module out_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter int THRESHOLD = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             level
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]  entry [DEPTH];
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic [PTR_BITS:0] occupancy;
  logic              pop;

  assign occupancy = write_ptr - read_ptr;
  assign level = occupancy >= (PTR_BITS+1)'(THRESHOLD);

  // Ready only loads the port register and moves the read pointer
  assign pop = (occupancy != 0) & (~out_valid | out_ready);

  // Store, each entry on its own gated clock
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_en & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write_en)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // Never write a full FIFO
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(write_en && occupancy == (PTR_BITS+1)'(DEPTH)));
  end

  // Port register
  always_ff @(posedge clk) begin
    if (port_rst | rst)
      out_valid <= 1'b0;
    else if (~out_valid | out_ready)
      out_valid <= occupancy != 0;
  end

  always_ff @(posedge clk) begin
    if (pop)
      out_data <= entry[read_ptr[PTR_BITS-1:0]];
  end

endmodule
