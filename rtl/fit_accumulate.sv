// Fit sums per component

module fit_accumulate (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            rst,
  input  logic            stall,
  input  logic            clear,

  input  logic            pair_valid,
  input  logic [1:0]      pair_component,
  input  logic            pair_last,
  input  logic [3:0][9:0] pair_x,
  input  logic [3:0][9:0] pair_y,

  output logic [2:0][16:0] sum_x,
  output logic [2:0][16:0] sum_y,
  output logic [2:0][25:0] sum_xy,
  output logic [2:0][25:0] sum_xx,
  output logic [2:0]       final_sums
);

  // Pipeline tags
  logic [3:0] stage_valid;
  logic [3:0] stage_last;
  logic [1:0] stage_component [4];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_valid <= '0;
      final_sums <= '0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[2:0], pair_valid};
      for (int component = 0; component < 3; component++) begin
        if (stage_valid[3] && stage_last[3] && stage_component[3] == component[1:0])
          final_sums[component] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_last <= {stage_last[2:0], pair_last};
    stage_component[0] <= pair_component;
    stage_component[1] <= stage_component[0];
    stage_component[2] <= stage_component[1];
    stage_component[3] <= stage_component[2];
  end

  // Register the sample pairs
  logic [3:0][9:0] x;
  logic [3:0][9:0] y;

  always_ff @(posedge gated_clk) begin
    x <= pair_x;
    y <= pair_y;
  end

  // Products over two stages, with the plain sums carried alongside
  logic signed [3:0][20:0] product_xy;
  logic signed [3:0][20:0] product_xx;
  logic [11:0] group_x [2];
  logic [11:0] group_y [2];

  for (genvar sample = 0; sample < 4; sample++) begin : g_sample
    mult_pipe #(
      .A_WIDTH  (11),
      .B_WIDTH  (10),
      .SLICE    (5),
      .B_SIGNED (1'b0)
    ) u_mult_xy (
      .clk     (gated_clk),
      .a       ({1'b0, x[sample]}),
      .b       (y[sample]),
      .product (product_xy[sample])
    );

    mult_pipe #(
      .A_WIDTH  (11),
      .B_WIDTH  (10),
      .SLICE    (5),
      .B_SIGNED (1'b0)
    ) u_mult_xx (
      .clk     (gated_clk),
      .a       ({1'b0, x[sample]}),
      .b       (x[sample]),
      .product (product_xx[sample])
    );
  end

  always_ff @(posedge gated_clk) begin
    group_x[0] <= 12'(x[0]) + 12'(x[1]) + 12'(x[2]) + 12'(x[3]);
    group_y[0] <= 12'(y[0]) + 12'(y[1]) + 12'(y[2]) + 12'(y[3]);
    group_x[1] <= group_x[0];
    group_y[1] <= group_y[0];
  end

  // Add the four products of a word
  logic [11:0] word_x;
  logic [11:0] word_y;
  logic [21:0] word_xy;
  logic [21:0] word_xx;

  always_ff @(posedge gated_clk) begin
    word_x <= group_x[1];
    word_y <= group_y[1];
    word_xy <= 22'(product_xy[0][19:0]) + 22'(product_xy[1][19:0]) + 22'(product_xy[2][19:0]) + 22'(product_xy[3][19:0]);
    word_xx <= 22'(product_xx[0][19:0]) + 22'(product_xx[1][19:0]) + 22'(product_xx[2][19:0]) + 22'(product_xx[3][19:0]);
  end

  // Accumulate into the word's component
  always_ff @(posedge gated_clk) begin
    for (int component = 0; component < 3; component++) begin
      if (clear) begin
        sum_x[component] <= '0;
        sum_y[component] <= '0;
        sum_xy[component] <= '0;
        sum_xx[component] <= '0;
      end else if (stage_valid[3] && stage_component[3] == component[1:0]) begin
        sum_x[component] <= sum_x[component] + 17'(word_x);
        sum_y[component] <= sum_y[component] + 17'(word_y);
        sum_xy[component] <= sum_xy[component] + 26'(word_xy);
        sum_xx[component] <= sum_xx[component] + 26'(word_xx);
      end
    end
  end

endmodule
