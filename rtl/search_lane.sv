// Search lane

module search_lane #(
  parameter int LANE_SAMPLES = 2
) (
  input  logic                         clk,
  input  logic                         stall,
  input  logic [LANE_SAMPLES-1:0][9:0] reference_samples,
  input  logic [LANE_SAMPLES-1:0][9:0] current_samples,
  input  logic signed [9:0]            scale,
  input  logic signed [15:0]           offset,
  input  logic                         accumulate,
  input  logic                         clear,
  input  logic [LANE_SAMPLES-1:0]      sample_mask,
  output logic [17:0]                  sad
);

  logic [LANE_SAMPLES-1:0][9:0] difference;
  logic [17:0]                  group_sum;

  for (genvar sample = 0; sample < LANE_SAMPLES; sample++) begin : g_sample
    search_sample_unit u_unit (
      .clk              (clk),
      .stall            (stall),
      .reference_sample (reference_samples[sample]),
      .current_sample   (current_samples[sample]),
      .scale            (scale),
      .offset           (offset),
      .difference       (difference[sample])
    );
  end

  // Add the group differences
  always_comb begin
    group_sum = '0;
    for (int sample = 0; sample < LANE_SAMPLES; sample++) begin
      group_sum = group_sum + 18'(difference[sample] & {10{sample_mask[sample]}});
    end
  end

  // Accumulate the SAD
  always_ff @(posedge clk) begin
    if (!stall && accumulate) begin
      sad <= (clear ? '0 : sad) + group_sum;
    end
  end

endmodule
