// Fit scale and offset per component

module fit_solve (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               clear,
  input  logic [2:0]         luma_log,

  input  logic [2:0][16:0]   sum_x,
  input  logic [2:0][16:0]   sum_y,
  input  logic [2:0][25:0]   sum_xy,
  input  logic [2:0][25:0]   sum_xx,
  input  logic [2:0]         final_sums,

  output logic [2:0][9:0]    scale,
  output logic [2:0][15:0]   offset,
  output logic               solved
);

  // Prepare num and den, one component after another
  logic [1:0] prep_component;
  logic [1:0] prep_phase;
  logic       prep_active;
  logic       prep_full;
  logic       prep_launch;
  logic [2:0] sample_log;

  assign prep_launch = ~prep_active & ~prep_full & (prep_component != 2'd3) & final_sums[prep_component];
  assign sample_log = (prep_component == 2'd0) ? luma_log : luma_log - 3'd1;

  logic signed [17:0] prep_a;
  logic [16:0]        prep_b;
  logic signed [34:0] prep_product;

  assign prep_a = {1'b0, sum_x[prep_component]};
  assign prep_b = (prep_phase == 2'd0) ? sum_y[prep_component] : sum_x[prep_component];

  mult_pipe #(
    .A_WIDTH  (18),
    .B_WIDTH  (17),
    .SLICE    (6),
    .B_SIGNED (1'b0)
  ) u_mult_prep (
    .clk     (gated_clk),
    .a       (prep_a),
    .b       (prep_b),
    .product (prep_product)
  );

  logic signed [34:0] num;
  logic [33:0]        den;
  logic [1:0]         divide_component;
  logic               divide_start;
  logic               divide_busy;

  assign divide_start = prep_full & ~divide_busy;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      prep_component <= '0;
      prep_phase <= '0;
      prep_active <= 1'b0;
      prep_full <= 1'b0;
    end else if (!stall) begin
      if (prep_launch) begin
        prep_active <= 1'b1;
        prep_phase <= 2'd1;
      end else if (prep_active) begin
        prep_phase <= prep_phase + 1'b1;
        if (prep_phase == 2'd3) begin
          prep_active <= 1'b0;
          prep_full <= 1'b1;
        end
      end else if (divide_start) begin
        prep_full <= 1'b0;
        prep_component <= prep_component + 1'b1;
      end
    end
  end

  // Products leave the multiplier two cycles after their operands
  always_ff @(posedge gated_clk) begin
    if (prep_active && prep_phase == 2'd2)
      num <= (35'(sum_xy[prep_component]) << sample_log) - prep_product;
    if (prep_active && prep_phase == 2'd3)
      den <= 34'((35'(sum_xx[prep_component]) << sample_log) - prep_product);
  end

  // Divide
  logic               divide_done;
  logic signed [9:0]  divide_scale;

  fit_divider u_divider (
    .clk       (clk),
    .gated_clk (gated_clk),
    .rst       (rst | clear),
    .stall     (stall),
    .start     (divide_start & ~stall),
    .num       (num),
    .den       (den),
    .busy      (divide_busy),
    .done      (divide_done),
    .scale     (divide_scale)
  );

  always_ff @(posedge gated_clk) begin
    if (divide_start)
      divide_component <= prep_component;
  end

  // Offset from the new scale
  logic [1:0] offset_component [2];
  logic [1:0] offset_valid;
  logic signed [27:0] offset_product;

  mult_pipe #(
    .A_WIDTH (18),
    .B_WIDTH (10),
    .SLICE   (5)
  ) u_mult_offset (
    .clk     (gated_clk),
    .a       ({1'b0, sum_x[divide_component]}),
    .b       (divide_scale),
    .product (offset_product)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      offset_valid <= '0;
      solved <= 1'b0;
    end else if (!stall) begin
      offset_valid <= {offset_valid[0], divide_done};
      if (offset_valid[1] && offset_component[1] == 2'd2)
        solved <= 1'b1;
    end
  end

  logic [2:0]         offset_log;
  logic signed [21:0] offset_difference;
  logic signed [15:0] offset_full;

  assign offset_log = (offset_component[1] == 2'd0) ? luma_log : luma_log - 3'd1;
  assign offset_difference = 22'($signed({1'b0, sum_y[offset_component[1]]})) - 22'(offset_product >>> 6);
  assign offset_full = 16'(offset_difference >>> offset_log);

  always_ff @(posedge gated_clk) begin
    offset_component[0] <= divide_component;
    offset_component[1] <= offset_component[0];
    if (divide_done)
      scale[divide_component] <= divide_scale;
    if (offset_valid[1])
      offset[offset_component[1]] <= offset_full;
  end

endmodule
