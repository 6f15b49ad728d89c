// Search sample unit

module search_sample_unit (
  input  logic               clk,
  input  logic               stall,
  input  logic [9:0]         reference_sample,
  input  logic [9:0]         current_sample,
  input  logic signed [9:0]  scale,
  input  logic signed [15:0] offset,
  output logic [9:0]         difference
);

  logic [9:0]         reference_q;
  logic signed [15:0] product_low;
  logic signed [15:0] product_high;
  logic signed [16:0] adjusted;
  logic [9:0]         clamped;

  // Take the reference sample
  always_ff @(posedge clk) begin
    if (!stall) begin
      reference_q <= reference_sample;
    end
  end

  // Multiply by five-bit halves
  always_ff @(posedge clk) begin
    if (!stall) begin
      product_low <= 16'(scale) * 16'($signed({1'b0, reference_q[4:0]}));
      product_high <= 16'(scale) * 16'($signed({1'b0, reference_q[9:5]}));
    end
  end

  // Sum halves with the offset
  // The offset enters at weight 64 before the arithmetic shift, which gives
  // exactly ((scale * r) >>> 6) + offset in one adder.
  always_ff @(posedge clk) begin
    if (!stall) begin
      adjusted <= 17'((23'(product_low) + (23'(product_high) <<< 5) + (23'(offset) <<< 6)) >>> 6);
    end
  end

  // Clamp to the sample range
  always_comb begin
    if (adjusted[16]) begin
      clamped = '0;
    end else if (adjusted[15:10] != '0) begin
      clamped = 10'd1023;
    end else begin
      clamped = adjusted[9:0];
    end
  end

  // Take the absolute difference
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (current_sample >= clamped) begin
        difference <= current_sample - clamped;
      end else begin
        difference <= clamped - current_sample;
      end
    end
  end

endmodule
