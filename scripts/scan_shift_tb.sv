// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic        core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [MAX_CYCLES];
  string       pattern_file;
  int          cycles;

  // Shift at 200 MHz
  always #2.5 core_clk = ~core_clk;

  // Hold every functional input still
  aloe_lic dut (
    .core_clk       (core_clk),
    .rst_n          (1'b1),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       (64'd0),
    .nbr_valid      (1'b0),
    .nbr_ready      (),
    .nbr_data       (128'd0),
    .win_valid      (1'b0),
    .win_ready      (),
    .win_data       (128'd0),
    .pred_in_valid  (1'b0),
    .pred_in_ready  (),
    .pred_in_data   (128'd0),
    .pred_out_valid (),
    .pred_out_ready (1'b0),
    .pred_out_data  (),
    .mv_valid       (),
    .mv_ready       (1'b0),
    .mv_data        (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Load the pattern
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: give +pattern=FILE and +cycles=N");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern);
    $display("scan_shift: shifting %0d cycles from %s", cycles, pattern_file);
  end

  // Record what left and apply the next bit of every chain between edges
  int cycle = 0;

  always @(negedge core_clk) begin
    $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    if (cycle % 200 == 0) begin
      $display("scan_shift: cycle %0d", cycle);
    end
    if (cycle == cycles) begin
      $display("scan_shift: done");
      $finish;
    end
    scan_in <= pattern[cycle];
    cycle <= cycle + 1;
  end

endmodule
