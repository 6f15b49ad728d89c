// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  // The reset is held for six edges, so r is 6 and the ports open at edge 10.
  localparam int RESET_EDGES = 6;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int RUN_EDGES = 600;
  localparam int DEPTH = 4096;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         nbr_valid = 1'b0;
  logic         nbr_ready;
  logic [127:0] nbr_data = '0;
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [127:0] win_data = '0;
  logic         pred_in_valid = 1'b0;
  logic         pred_in_ready;
  logic [127:0] pred_in_data = '0;
  logic         pred_out_valid;
  logic         pred_out_ready = 1'b1;
  logic [127:0] pred_out_data;
  logic         mv_valid;
  logic         mv_ready = 1'b1;
  logic [31:0]  mv_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #0.5 core_clk = ~core_clk;

  aloe_lic dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .nbr_data       (nbr_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .pred_in_valid  (pred_in_valid),
    .pred_in_ready  (pred_in_ready),
    .pred_in_data   (pred_in_data),
    .pred_out_valid (pred_out_valid),
    .pred_out_ready (pred_out_ready),
    .pred_out_data  (pred_out_data),
    .mv_valid       (mv_valid),
    .mv_ready       (mv_ready),
    .mv_data        (mv_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Load the traffic case
  string        case_dir;
  logic [31:0]  meta [7];
  logic [63:0]  cmd_words [DEPTH];
  logic [127:0] nbr_beats [DEPTH];
  logic [127:0] win_beats [DEPTH];
  logic [127:0] pred_beats [DEPTH];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/reset";
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/cmd.hex"}, cmd_words);
    $readmemh({case_dir, "/nbr.hex"}, nbr_beats);
    $readmemh({case_dir, "/win.hex"}, win_beats);
    $readmemh({case_dir, "/pred_in.hex"}, pred_beats);
    if ((^{meta[0], meta[2], meta[3], meta[4]}) === 1'bx) begin
      $display("four_state: cannot read %s", case_dir);
      $finish;
    end
    $display("four_state: %s holds %0d commands, %0d neighbor, %0d window and %0d prediction beats",
             case_dir, meta[0], meta[2], meta[3], meta[4]);
  end

  // Count edges from power-up
  int edge_count = -1;
  logic traffic = 1'b0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // Release reset and start traffic between edges
  always @(negedge core_clk) begin
    if (edge_count == RESET_EDGES - 1) begin
      rst_n <= 1'b1;
      $display("four_state: rst_n released after edge %0d", edge_count);
    end
    if (edge_count == RESET_EDGES + 1) begin
      traffic <= 1'b1;
    end
  end

  // Offer the input streams in order
  int cmd_index = 0;
  int nbr_index = 0;
  int win_index = 0;
  int pred_index = 0;

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) cmd_index <= cmd_index + 1;
    if (nbr_valid && nbr_ready) nbr_index <= nbr_index + 1;
    if (win_valid && win_ready) win_index <= win_index + 1;
    if (pred_in_valid && pred_in_ready) pred_index <= pred_index + 1;
  end

  // Keep idle data at zero rather than at the unknown words past each stream's end.
  always @(negedge core_clk) begin
    cmd_valid <= traffic && cmd_index < meta[0];
    cmd_data <= cmd_index < meta[0] ? cmd_words[cmd_index] : '0;
    nbr_valid <= traffic && nbr_index < meta[2];
    nbr_data <= nbr_index < meta[2] ? nbr_beats[nbr_index] : '0;
    win_valid <= traffic && win_index < meta[3];
    win_data <= win_index < meta[3] ? win_beats[win_index] : '0;
    pred_in_valid <= traffic && pred_index < meta[4];
    pred_in_data <= pred_index < meta[4] ? pred_beats[pred_index] : '0;
  end

  // Drop the output readies on about a third of the cycles
  logic [15:0] random = 16'hace1;
  int pred_out_count = 0;
  int mv_count = 0;

  always @(posedge core_clk) begin
    if (pred_out_valid === 1'b1 && pred_out_ready) pred_out_count <= pred_out_count + 1;
    if (mv_valid === 1'b1 && mv_ready) mv_count <= mv_count + 1;
  end

  always @(negedge core_clk) begin
    random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
    pred_out_ready <= !traffic || random[1:0] != 2'd0;
    mv_ready <= !traffic || random[3:2] != 2'd0;
  end

  // Gather the control outputs
  logic [21:0] control;
  int          unknown_count = 0;
  int          checked_count = 0;

  assign control = {cmd_ready, nbr_ready, win_ready, pred_in_ready, pred_out_valid, mv_valid, scan_out};

  // Sample them in the middle of every cycle
  // The test is a reduction XOR, because the $isunknown of Icarus 13 reports a concatenation of known nets as unknown.
  always @(negedge core_clk) begin
    if (edge_count >= FIRST_CHECKED_EDGE) begin
      checked_count <= checked_count + 1;
      if ((^control) === 1'bx) begin
        unknown_count <= unknown_count + 1;
        if (unknown_count < 20) begin
          $display("four_state: unknown after edge %0d: cmd_ready %b nbr_ready %b win_ready %b pred_in_ready %b pred_out_valid %b mv_valid %b scan_out %h",
                   edge_count, cmd_ready, nbr_ready, win_ready, pred_in_ready, pred_out_valid, mv_valid, scan_out);
        end
      end
    end
  end

  // Report progress and finish
  always @(negedge core_clk) begin
    if (edge_count > 0 && edge_count % 100 == 0) begin
      $display("four_state: edge %0d, taken %0d commands, %0d neighbor, %0d window, %0d prediction beats, out %0d beats and %0d vectors",
               edge_count, cmd_index, nbr_index, win_index, pred_index, pred_out_count, mv_count);
    end
    if (edge_count == RUN_EDGES) begin
      $display("four_state: %0d cycles checked from edge %0d, %0d with an unknown control output",
               checked_count, FIRST_CHECKED_EDGE, unknown_count);
      $display("FOUR_STATE checked=%0d unknown=%0d commands=%0d outputs=%0d", checked_count, unknown_count,
               cmd_index, pred_out_count + mv_count);
      $finish;
    end
  end

endmodule
