// Aloe-LIC top level

module aloe_lic #(
  parameter int LANE_SAMPLES = 2
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [127:0] nbr_data,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,

  input  logic         pred_in_valid,
  output logic         pred_in_ready,
  input  logic [127:0] pred_in_data,

  output logic         pred_out_valid,
  input  logic         pred_out_ready,
  output logic [127:0] pred_out_data,

  output logic         mv_valid,
  input  logic         mv_ready,
  output logic [31:0]  mv_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int PARAM_WIDTH = 82;
  localparam int MV_DEPTH = 8;
  localparam int MV_THRESHOLD = 4;
  localparam int PRED_DEPTH = 4;
  localparam int PRED_THRESHOLD = 2;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset distribution
  logic       port_rst;
  logic [3:0] core_rst;

  reset_ctrl u_reset_ctrl (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .core_rst (core_rst)
  );

  // Stall distribution
  logic       pred_level;
  logic       mv_level;
  logic [3:0] stall;

  stall_ctrl u_stall_ctrl (
    .clk        (core_clk),
    .rst        (core_rst[3]),
    .pred_level (pred_level),
    .mv_level   (mv_level),
    .stall      (stall)
  );

  // Block bookkeeping
  logic        nbr_block_valid;
  logic [1:0]  nbr_block_wlog;
  logic [1:0]  nbr_block_hlog;
  logic        nbr_block_slot;
  logic        nbr_block_take;
  logic        nbr_block_done;

  logic        win_block_valid;
  logic [1:0]  win_block_wlog;
  logic [1:0]  win_block_hlog;
  logic        win_block_set;
  logic        win_block_take;
  logic        win_block_done;

  logic        fit_block_valid;
  logic [1:0]  fit_block_wlog;
  logic [1:0]  fit_block_hlog;
  logic        fit_block_above;
  logic        fit_block_left;
  logic        fit_block_lic;
  logic        fit_block_tm;
  logic [15:0] fit_block_mvy;
  logic [15:0] fit_block_mvx;
  logic        fit_block_slot;
  logic        fit_block_take;

  logic        search_done_valid;
  logic        search_slot;

  cmd_unit u_cmd_unit (
    .clk             (core_clk),
    .rst             (core_rst[0]),
    .port_rst        (port_rst),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .nbr_block_valid (nbr_block_valid),
    .nbr_block_wlog  (nbr_block_wlog),
    .nbr_block_hlog  (nbr_block_hlog),
    .nbr_block_slot  (nbr_block_slot),
    .nbr_block_take  (nbr_block_take),
    .nbr_block_done  (nbr_block_done),
    .win_block_valid (win_block_valid),
    .win_block_wlog  (win_block_wlog),
    .win_block_hlog  (win_block_hlog),
    .win_block_set   (win_block_set),
    .win_block_take  (win_block_take),
    .win_block_done  (win_block_done),
    .fit_block_valid (fit_block_valid),
    .fit_block_wlog  (fit_block_wlog),
    .fit_block_hlog  (fit_block_hlog),
    .fit_block_above (fit_block_above),
    .fit_block_left  (fit_block_left),
    .fit_block_lic   (fit_block_lic),
    .fit_block_tm    (fit_block_tm),
    .fit_block_mvy   (fit_block_mvy),
    .fit_block_mvx   (fit_block_mvx),
    .fit_block_slot  (fit_block_slot),
    .fit_block_take  (fit_block_take),
    .release_valid   (search_done_valid),
    .release_slot    (search_slot)
  );

  // Neighbor samples into the template slots
  logic        tmpl_write_en;
  logic        tmpl_write_slot;
  logic [6:0]  tmpl_write_addr;
  logic [63:0] tmpl_write_data;

  nbr_fetch u_nbr_fetch (
    .clk         (core_clk),
    .rst         (core_rst[0]),
    .port_rst    (port_rst),
    .nbr_valid   (nbr_valid),
    .nbr_ready   (nbr_ready),
    .nbr_data    (nbr_data),
    .block_valid (nbr_block_valid),
    .block_wlog  (nbr_block_wlog),
    .block_hlog  (nbr_block_hlog),
    .block_slot  (nbr_block_slot),
    .block_take  (nbr_block_take),
    .block_done  (nbr_block_done),
    .write_en    (tmpl_write_en),
    .write_slot  (tmpl_write_slot),
    .write_addr  (tmpl_write_addr),
    .write_data  (tmpl_write_data)
  );

  // Reference window into the bank sets
  logic [2:0]   bank_write_en;
  logic         bank_write_set;
  logic [23:0]  bank_write_addr;
  logic [191:0] bank_write_data;

  win_load u_win_load (
    .clk         (core_clk),
    .rst         (core_rst[0]),
    .port_rst    (port_rst),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_data    (win_data),
    .block_valid (win_block_valid),
    .block_wlog  (win_block_wlog),
    .block_hlog  (win_block_hlog),
    .block_set   (win_block_set),
    .block_take  (win_block_take),
    .block_done  (win_block_done),
    .write_en    (bank_write_en),
    .write_set   (bank_write_set),
    .write_addr  (bank_write_addr),
    .write_data  (bank_write_data)
  );

  // Fit
  logic        fit_tmpl_read_en;
  logic [6:0]  fit_tmpl_read_addr;
  logic [63:0] fit_tmpl_read_data;
  logic [2:0]  fit_win_read_en;
  logic [23:0] fit_win_read_addr;
  logic [191:0] fit_win_read_data;
  logic        fit_slot;

  logic                   param_room;
  logic                   param_push;
  logic [PARAM_WIDTH-1:0] param_push_data;

  logic        start_valid;
  logic        start_ready;
  logic [1:0]  start_wlog;
  logic [1:0]  start_hlog;
  logic        start_above;
  logic        start_left;
  logic        start_tm;
  logic        start_slot;
  logic [9:0]  start_scale;
  logic [15:0] start_offset;
  logic [15:0] start_mvy;
  logic [15:0] start_mvx;

  fit u_fit (
    .clk             (core_clk),
    .rst             (core_rst[2]),
    .stall           (stall[1]),
    .scan_en         (scan_en),
    .block_valid     (fit_block_valid),
    .block_wlog      (fit_block_wlog),
    .block_hlog      (fit_block_hlog),
    .block_above     (fit_block_above),
    .block_left      (fit_block_left),
    .block_lic       (fit_block_lic),
    .block_tm        (fit_block_tm),
    .block_mvy       (fit_block_mvy),
    .block_mvx       (fit_block_mvx),
    .block_slot      (fit_block_slot),
    .block_take      (fit_block_take),
    .param_room      (param_room),
    .tmpl_read_en    (fit_tmpl_read_en),
    .tmpl_read_addr  (fit_tmpl_read_addr),
    .tmpl_read_data  (fit_tmpl_read_data),
    .win_read_en     (fit_win_read_en),
    .win_read_addr   (fit_win_read_addr),
    .win_read_data   (fit_win_read_data),
    .read_slot       (fit_slot),
    .param_push      (param_push),
    .param_data      (param_push_data),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_wlog      (start_wlog),
    .start_hlog      (start_hlog),
    .start_above     (start_above),
    .start_left      (start_left),
    .start_tm        (start_tm),
    .start_slot      (start_slot),
    .start_scale     (start_scale),
    .start_offset    (start_offset),
    .start_mvy       (start_mvy),
    .start_mvx       (start_mvx)
  );

  // Block under search
  logic        search_take;
  logic [15:0] search_mvy;
  logic [15:0] search_mvx;

  assign search_take = start_valid & start_ready & ~stall[0];

  always_ff @(posedge core_clk) begin
    if (search_take) begin
      search_slot <= start_slot;
      search_mvy <= start_mvy;
      search_mvx <= start_mvx;
    end
  end

  // Search
  logic        search_tmpl_read_en;
  logic [6:0]  search_tmpl_read_addr;
  logic [63:0] search_tmpl_read_data;
  logic [2:0]  search_win_read_en;
  logic [23:0] search_win_read_addr;
  logic [191:0] search_win_read_data;
  logic [3:0]  search_done_dy;
  logic [3:0]  search_done_dx;

  search #(
    .LANE_SAMPLES (LANE_SAMPLES)
  ) u_search (
    .clk            (core_clk),
    .rst            (core_rst[1]),
    .stall          (stall[0]),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_wlog     (start_wlog),
    .start_hlog     (start_hlog),
    .start_above    (start_above),
    .start_left     (start_left),
    .start_tm       (start_tm),
    .start_slot     (start_slot),
    .start_set      (start_slot),
    .start_scale    (start_scale),
    .start_offset   (start_offset),
    .tmpl_rd_en     (search_tmpl_read_en),
    .tmpl_rd_addr   (search_tmpl_read_addr),
    .tmpl_rd_data   (search_tmpl_read_data),
    .win_rd_en      (search_win_read_en),
    .win_rd_addr    (search_win_read_addr),
    .win_rd_data    (search_win_read_data),
    .done_valid     (search_done_valid),
    .done_dy        (search_done_dy),
    .done_dx        (search_done_dx)
  );

  // Template slot ports
  logic [1:0]  tmpl_search_owns;
  logic [1:0]  tmpl_read_en;
  logic [6:0]  tmpl_read_addr [2];
  logic [1:0]  tmpl_slot_write_en;
  logic [63:0] tmpl_read_data [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      tmpl_search_owns[slot] = search_tmpl_read_en & (search_slot == slot[0]);
      tmpl_read_en[slot] = tmpl_search_owns[slot] | (fit_tmpl_read_en & (fit_slot == slot[0]));
      tmpl_read_addr[slot] = tmpl_search_owns[slot] ? search_tmpl_read_addr : fit_tmpl_read_addr;
      tmpl_slot_write_en[slot] = tmpl_write_en & (tmpl_write_slot == slot[0]);
    end
  end

  tmpl_ram u_tmpl_ram0 (
    .clk        (core_clk),
    .read_en    (tmpl_read_en[0]),
    .read_addr  (tmpl_read_addr[0]),
    .read_data  (tmpl_read_data[0]),
    .write_en   (tmpl_slot_write_en[0]),
    .write_addr (tmpl_write_addr),
    .write_data (tmpl_write_data)
  );

  tmpl_ram u_tmpl_ram1 (
    .clk        (core_clk),
    .read_en    (tmpl_read_en[1]),
    .read_addr  (tmpl_read_addr[1]),
    .read_data  (tmpl_read_data[1]),
    .write_en   (tmpl_slot_write_en[1]),
    .write_addr (tmpl_write_addr),
    .write_data (tmpl_write_data)
  );

  assign search_tmpl_read_data = tmpl_read_data[search_slot];
  assign fit_tmpl_read_data = tmpl_read_data[fit_slot];

  // Window bank ports, index set*3 + bank
  logic [5:0]  bank_write_sel;
  logic [5:0]  bank_search_sel;
  logic [5:0]  bank_enable;
  logic [7:0]  bank_addr [6];
  logic [63:0] bank_read_data [6];

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 3; bank++) begin
        bank_write_sel[3*set+bank] = bank_write_en[bank] & (bank_write_set == set[0]);
        bank_search_sel[3*set+bank] = search_win_read_en[bank] & (search_slot == set[0]);
        bank_enable[3*set+bank] = bank_write_sel[3*set+bank] | bank_search_sel[3*set+bank] | (fit_win_read_en[bank] & (fit_slot == set[0]));
        if (bank_write_sel[3*set+bank])
          bank_addr[3*set+bank] = bank_write_addr[8*bank +: 8];
        else if (bank_search_sel[3*set+bank])
          bank_addr[3*set+bank] = search_win_read_addr[8*bank +: 8];
        else
          bank_addr[3*set+bank] = fit_win_read_addr[8*bank +: 8];
      end
    end
  end

  win_ram u_win_ram_a0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write_en   (bank_write_sel[0]),
    .addr       (bank_addr[0]),
    .write_data (bank_write_data[63:0]),
    .read_data  (bank_read_data[0])
  );

  win_ram u_win_ram_a1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write_en   (bank_write_sel[1]),
    .addr       (bank_addr[1]),
    .write_data (bank_write_data[127:64]),
    .read_data  (bank_read_data[1])
  );

  win_ram u_win_ram_a2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write_en   (bank_write_sel[2]),
    .addr       (bank_addr[2]),
    .write_data (bank_write_data[191:128]),
    .read_data  (bank_read_data[2])
  );

  win_ram u_win_ram_b0 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write_en   (bank_write_sel[3]),
    .addr       (bank_addr[3]),
    .write_data (bank_write_data[63:0]),
    .read_data  (bank_read_data[3])
  );

  win_ram u_win_ram_b1 (
    .clk        (core_clk),
    .enable     (bank_enable[4]),
    .write_en   (bank_write_sel[4]),
    .addr       (bank_addr[4]),
    .write_data (bank_write_data[127:64]),
    .read_data  (bank_read_data[4])
  );

  win_ram u_win_ram_b2 (
    .clk        (core_clk),
    .enable     (bank_enable[5]),
    .write_en   (bank_write_sel[5]),
    .addr       (bank_addr[5]),
    .write_data (bank_write_data[191:128]),
    .read_data  (bank_read_data[5])
  );

  assign search_win_read_data = search_slot ? {bank_read_data[5], bank_read_data[4], bank_read_data[3]} : {bank_read_data[2], bank_read_data[1], bank_read_data[0]};
  assign fit_win_read_data = fit_slot ? {bank_read_data[5], bank_read_data[4], bank_read_data[3]} : {bank_read_data[2], bank_read_data[1], bank_read_data[0]};

  // Parameters waiting for their prediction
  logic                   param_valid;
  logic                   param_pop;
  logic [PARAM_WIDTH-1:0] param_data;

  param_queue #(
    .WIDTH (PARAM_WIDTH)
  ) u_param_queue (
    .clk       (core_clk),
    .rst       (core_rst[2]),
    .push      (param_push),
    .push_data (param_push_data),
    .room      (param_room),
    .valid     (param_valid),
    .pop       (param_pop),
    .data      (param_data)
  );

  // Apply
  logic         apply_out_valid;
  logic [127:0] apply_out_data;

  apply u_apply (
    .clk           (core_clk),
    .rst           (core_rst[3]),
    .port_rst      (port_rst),
    .stall         (stall[2]),
    .scan_en       (scan_en),
    .pred_in_valid (pred_in_valid),
    .pred_in_ready (pred_in_ready),
    .pred_in_data  (pred_in_data),
    .param_valid   (param_valid),
    .param_data    (param_data),
    .param_pop     (param_pop),
    .out_valid     (apply_out_valid),
    .out_data      (apply_out_data)
  );

  // Compensated prediction out
  out_fifo #(
    .WIDTH     (128),
    .DEPTH     (PRED_DEPTH),
    .THRESHOLD (PRED_THRESHOLD)
  ) u_pred_fifo (
    .clk        (core_clk),
    .rst        (core_rst[3]),
    .port_rst   (port_rst),
    .scan_en    (scan_en),
    .write_en   (apply_out_valid & ~stall[3]),
    .write_data (apply_out_data),
    .out_valid  (pred_out_valid),
    .out_ready  (pred_out_ready),
    .out_data   (pred_out_data),
    .level      (pred_level)
  );

  // Refined vector out
  logic [15:0] refined_mvy;
  logic [15:0] refined_mvx;

  assign refined_mvy = search_mvy + {{12{search_done_dy[3]}}, search_done_dy};
  assign refined_mvx = search_mvx + {{12{search_done_dx[3]}}, search_done_dx};

  out_fifo #(
    .WIDTH     (32),
    .DEPTH     (MV_DEPTH),
    .THRESHOLD (MV_THRESHOLD)
  ) u_mv_fifo (
    .clk        (core_clk),
    .rst        (core_rst[3]),
    .port_rst   (port_rst),
    .scan_en    (scan_en),
    .write_en   (search_done_valid),
    .write_data ({refined_mvy, refined_mvx}),
    .out_valid  (mv_valid),
    .out_ready  (mv_ready),
    .out_data   (mv_data),
    .level      (mv_level)
  );

endmodule
