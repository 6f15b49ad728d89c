// Two-stage multiplier

module mult_pipe #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 10,
  parameter int SLICE = 5,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]                b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICES = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int TOP_WIDTH = B_WIDTH - (SLICES - 1) * SLICE;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic [SLICES-1:0][PARTIAL_WIDTH-1:0] partial;

  // Form one partial product per slice of b
  // Each slice keeps its register in its own block, so that the register names do not depend on which bits
  // synthesis trims from an array.
  for (genvar index = 0; index < SLICES; index++) begin : g_slice
    logic signed [PARTIAL_WIDTH-1:0] partial_q;

    if (index < SLICES - 1 || !B_SIGNED) begin : g_unsigned
      logic [SLICE-1:0] slice;

      assign slice = SLICE'(b >> (index * SLICE));

      always_ff @(posedge clk) begin
        partial_q <= PARTIAL_WIDTH'(a * $signed({1'b0, slice}));
      end
    end else begin : g_signed
      always_ff @(posedge clk) begin
        partial_q <= PARTIAL_WIDTH'(a * $signed(b[B_WIDTH-1 -: TOP_WIDTH]));
      end
    end

    assign partial[index] = partial_q;
  end

  // Sum the shifted partial products
  logic signed [PRODUCT_WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int index = 0; index < SLICES; index++)
      sum = sum + (PRODUCT_WIDTH'($signed(partial[index])) <<< (index * SLICE));
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
