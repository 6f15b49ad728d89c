// Parameter queue

module param_queue #(
  parameter int WIDTH = 82
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             valid,
  input  logic             pop,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [2:0]       count;

  assign count = write_ptr - read_ptr;
  assign room = ~count[2];
  assign valid = count != 0;
  assign data = entry[read_ptr[1:0]];

  // Never push a full queue
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(push && count[2]));
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr[1:0]] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

endmodule
