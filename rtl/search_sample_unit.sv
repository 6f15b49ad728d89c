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

  // The product and the offset are summed in 23 bits, modulo 2^23. The
  // offset enters at weight 64 before the arithmetic shift, which gives
  // exactly ((scale * r) >>> 6) + offset.
  logic [9:0]       reference_q;
  logic [10:0]      recoded;
  logic [5:0][22:0] partial;
  logic [5:0]       negative;
  logic [22:0]      correction;
  logic [22:0]      save_sum;
  logic [22:0]      save_carry;
  logic [22:0]      sum_q;
  logic [22:0]      carry_q;
  logic [16:0]      adjusted;
  logic [9:0]       clamped;

  // Add three vectors in carry-save form
  function automatic logic [1:0][22:0] compress(input logic [22:0] first, input logic [22:0] second, input logic [22:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // Take the reference sample
  always_ff @(posedge clk) begin
    if (!stall) begin
      reference_q <= reference_sample;
    end
  end

  // Recode the reference in radix 4
  // A negative digit inverts its partial product, and the missing one is
  // added in the correction vector at the digit weight.
  assign recoded = {reference_q, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    logic [2:0]  triple;
    logic [10:0] magnitude;

    assign triple = recoded[2*digit+2 -: 3];
    assign negative[digit] = triple[2];

    always_comb begin
      if (triple == 3'b011 || triple == 3'b100) begin
        magnitude = {scale, 1'b0};
      end else if (triple[1] != triple[0]) begin
        magnitude = 11'(scale);
      end else begin
        magnitude = '0;
      end
    end

    assign partial[digit] = 23'($signed(negative[digit] ? ~magnitude : magnitude)) << (2 * digit);
  end

  // Take the top digit, which is 0 or 1 for an unsigned sample
  assign negative[5] = 1'b0;
  assign partial[5] = reference_q[9] ? 23'(scale) << 10 : '0;

  always_comb begin
    correction = '0;
    for (int digit = 0; digit < 6; digit++) begin
      correction[2*digit] = negative[digit];
    end
  end

  // Reduce the eight terms to two
  logic [1:0][22:0] level_first;
  logic [1:0][22:0] level_second;
  logic [1:0][22:0] level_third;
  logic [1:0][22:0] level_fourth;
  logic [1:0][22:0] level_fifth;
  logic [1:0][22:0] level_sixth;

  assign level_first = compress(partial[0], partial[1], partial[2]);
  assign level_second = compress(partial[3], partial[4], partial[5]);
  assign level_third = compress(level_first[0], level_first[1], level_second[0]);
  assign level_fourth = compress(level_second[1], correction, 23'(offset) << 6);
  assign level_fifth = compress(level_third[0], level_third[1], level_fourth[0]);
  assign level_sixth = compress(level_fifth[0], level_fifth[1], level_fourth[1]);
  assign save_sum = level_sixth[0];
  assign save_carry = level_sixth[1];

  always_ff @(posedge clk) begin
    if (!stall) begin
      sum_q <= save_sum;
      carry_q <= save_carry;
    end
  end

  // Resolve the sum and drop the fraction
  always_ff @(posedge clk) begin
    if (!stall) begin
      adjusted <= 17'(($signed(sum_q) + $signed(carry_q)) >>> 6);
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
