// Scale divider with early clamp

module fit_divider (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               start,
  input  logic signed [34:0] num,
  input  logic [33:0]        den,
  output logic               busy,
  output logic               done,
  output logic signed [9:0]  scale
);

  logic [3:0]  iteration;
  logic        negative;
  logic [43:0] remainder;
  logic [43:0] divisor;
  logic [7:0]  quotient;
  logic [44:0] difference;
  logic        fits;
  logic        last;

  assign difference = {1'b0, remainder} - {1'b0, divisor};
  assign fits = ~difference[44];
  assign last = busy & (iteration == 4'd0 | (iteration == 4'd9 & fits));

  // Iteration 9 tests |num| * 64 >= 512 * den, which saturates the scale
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= '0;
    end else if (!stall) begin
      done <= last | (start & (den == '0));
      if (start && den != '0) begin
        busy <= 1'b1;
        iteration <= 4'd9;
      end else if (last) begin
        busy <= 1'b0;
      end else if (busy) begin
        iteration <= iteration - 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      negative <= num < 0;
      remainder <= {3'b0, 35'(magnitude(num)), 6'b0};
      divisor <= {1'b0, den, 9'b0};
      quotient <= '0;
    end else if (busy) begin
      if (fits)
        remainder <= difference[43:0];
      divisor <= divisor >> 1;
      quotient <= {quotient[6:0], fits};
    end
  end

  function automatic logic [34:0] magnitude(input logic signed [34:0] value);
    magnitude = (value < 0) ? 35'(-value) : 35'(value);
  endfunction

  // Sign the quotient, or clamp, or pass unit scale
  always_ff @(posedge gated_clk) begin
    if (start && den == '0)
      scale <= 10'sd64;
    else if (last && iteration == 4'd9)
      scale <= negative ? -10'sd512 : 10'sd511;
    else if (last)
      scale <= negative ? -$signed({1'b0, quotient[7:0], fits}) : $signed({1'b0, quotient[7:0], fits});
  end

endmodule
