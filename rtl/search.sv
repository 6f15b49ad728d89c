// Template search

module search #(
  parameter int LANE_SAMPLES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [1:0]   start_wlog,
  input  logic [1:0]   start_hlog,
  input  logic         start_above,
  input  logic         start_left,
  input  logic         start_tm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         start_slot,
  input  logic         start_set,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   start_scale,
  input  logic [15:0]  start_offset,
  output logic         tmpl_rd_en,
  output logic [6:0]   tmpl_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tmpl_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   win_rd_en,
  output logic [23:0]  win_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] win_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done_valid,
  output logic [3:0]   done_dy,
  output logic [3:0]   done_dx
);

  // The top routes the reads to the slot and set of the block in search, so
  // start_slot and start_set are not used here. Bits 15:10 of every sample
  // container are zero and are not stored.
  localparam int WINDOW = 8 + LANE_SAMPLES;

  // Size the cache halves
  // A group spans at most four window words. It spans at most two template
  // words, but with three samples a group can pop one word and need the next
  // two in the following cycle, so that width keeps a third.
  localparam int WINDOW_DEPTH = 4;
  localparam int TEMPLATE_DEPTH = (LANE_SAMPLES == 3) ? 3 : 2;

  // Scheduler
  logic            block_take;
  logic            above_available;
  logic            left_available;
  logic [1:0]      width_code;
  logic [1:0]      height_code;
  logic [3:0]      step;
  logic            round_start;
  logic [2:0][5:0] first_base;
  logic [2:0][1:0] first_select;
  logic [1:0]      first_word;
  logic [1:0]      first_phase;
  logic [3:0]      first_words;
  logic [2:0][5:0] left_base;
  logic [2:0][1:0] left_select;
  logic [1:0]      left_word;
  logic [1:0]      left_phase;
  logic [3:0]      left_words;
  logic            winner_valid;
  logic [1:0]      winner_row;
  logic [1:0]      winner_column;

  search_scheduler u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_wlog      (start_wlog),
    .start_hlog      (start_hlog),
    .start_above     (start_above),
    .start_left      (start_left),
    .start_tm        (start_tm),
    .winner_valid    (winner_valid),
    .winner_row      (winner_row),
    .winner_column   (winner_column),
    .block_take      (block_take),
    .above_available (above_available),
    .left_available  (left_available),
    .width_code      (width_code),
    .height_code     (height_code),
    .step            (step),
    .round_start     (round_start),
    .first_base      (first_base),
    .first_select    (first_select),
    .first_word      (first_word),
    .first_phase     (first_phase),
    .first_words     (first_words),
    .left_base       (left_base),
    .left_select     (left_select),
    .left_word       (left_word),
    .left_phase      (left_phase),
    .left_words      (left_words),
    .done_valid      (done_valid),
    .done_dy         (done_dy),
    .done_dx         (done_dx)
  );

  // Fetch and group issue
  logic                    window_read;
  logic [2:0][7:0]         window_address;
  logic                    template_read;
  logic                    window_push;
  logic                    window_push_half;
  logic [2:0]              window_push_index;
  logic                    window_pop;
  logic                    template_push;
  logic                    template_push_half;
  logic [2:0]              template_push_index;
  logic                    template_pop;
  logic                    active_half;
  logic [1:0]              window_phase;
  logic [2:0][1:0]         bank_phase;
  logic [1:0]              template_phase;
  logic [2:0][1:0]         bank_select;
  logic                    left_band;
  logic                    group_valid;
  logic                    group_first;
  logic                    group_last;
  logic [LANE_SAMPLES-1:0] group_mask;
  logic                    round_data;

  search_fetch #(
    .LANE_SAMPLES   (LANE_SAMPLES),
    .WINDOW_DEPTH   (WINDOW_DEPTH),
    .TEMPLATE_DEPTH (TEMPLATE_DEPTH)
  ) u_fetch (
    .clk                 (clk),
    .rst                 (rst),
    .stall               (stall),
    .above_available     (above_available),
    .left_available      (left_available),
    .width_code          (width_code),
    .height_code         (height_code),
    .step                (step),
    .round_start         (round_start),
    .first_base          (first_base),
    .first_select        (first_select),
    .first_word          (first_word),
    .first_phase         (first_phase),
    .first_words         (first_words),
    .left_base           (left_base),
    .left_select         (left_select),
    .left_word           (left_word),
    .left_phase          (left_phase),
    .left_words          (left_words),
    .window_read         (window_read),
    .window_address      (window_address),
    .template_read       (template_read),
    .template_address    (tmpl_rd_addr),
    .window_push         (window_push),
    .window_push_half    (window_push_half),
    .window_push_index   (window_push_index),
    .window_pop          (window_pop),
    .template_push       (template_push),
    .template_push_half  (template_push_half),
    .template_push_index (template_push_index),
    .template_pop        (template_pop),
    .active_half         (active_half),
    .window_phase        (window_phase),
    .bank_phase          (bank_phase),
    .template_phase      (template_phase),
    .bank_select         (bank_select),
    .left_band           (left_band),
    .group_valid         (group_valid),
    .group_first         (group_first),
    .group_last          (group_last),
    .group_mask          (group_mask),
    .round_data          (round_data)
  );

  // Gate the reads with the stall
  assign tmpl_rd_en = template_read && !stall;
  assign win_rd_en = {3{window_read && !stall}};
  assign win_rd_addr = window_address;

  // Window banks
  logic [2:0][WINDOW-1:0][9:0] bank_window;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    logic [3:0][9:0] read_samples;
    logic [3:0][9:0] word;

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      assign read_samples[sample] = win_rd_data[64*bank+16*sample +: 10];
    end

    search_read_capture u_capture (
      .clk        (clk),
      .rst        (rst),
      .read_taken (win_rd_en[bank]),
      .read_data  (read_samples),
      .data       (word)
    );

    line_cache #(
      .DEPTH  (WINDOW_DEPTH),
      .WINDOW (WINDOW)
    ) u_cache (
      .clk         (clk),
      .stall       (stall),
      .push        (window_push),
      .push_half   (window_push_half),
      .push_index  (window_push_index),
      .push_data   (word),
      .pop         (window_pop),
      .active_half (active_half),
      .offset      (bank_phase[bank]),
      .window      (bank_window[bank])
    );
  end

  // Template slot
  logic [3:0][9:0]              template_samples;
  logic [3:0][9:0]              template_word;
  logic [LANE_SAMPLES-1:0][9:0] template_window;

  for (genvar sample = 0; sample < 4; sample++) begin : g_template_sample
    assign template_samples[sample] = tmpl_rd_data[16*sample +: 10];
  end

  search_read_capture u_template_capture (
    .clk        (clk),
    .rst        (rst),
    .read_taken (tmpl_rd_en),
    .read_data  (template_samples),
    .data       (template_word)
  );

  line_cache #(
    .DEPTH  (TEMPLATE_DEPTH),
    .WINDOW (LANE_SAMPLES)
  ) u_template_cache (
    .clk         (clk),
    .stall       (stall),
    .push        (template_push),
    .push_half   (template_push_half),
    .push_index  (template_push_index),
    .push_data   (template_word),
    .pop         (template_pop),
    .active_half (active_half),
    .offset      (template_phase),
    .window      (template_window)
  );

  // Crossbar
  logic [8:0][LANE_SAMPLES-1:0][9:0] lane_reference;

  search_crossbar #(
    .LANE_SAMPLES (LANE_SAMPLES)
  ) u_crossbar (
    .bank_window    (bank_window),
    .bank_select    (bank_select),
    .stride         (step[2:1]),
    .left_band      (left_band),
    .lane_reference (lane_reference)
  );

  // Lane control pipeline
  // Stage 0 holds the group in the lane input registers, stage 3 the
  // differences that the SAD adds.
  logic [3:0]                         stage_valid;
  logic [3:0]                         stage_first;
  logic [3:0]                         stage_last;
  logic [3:0][LANE_SAMPLES-1:0]       stage_mask;
  logic                               sad_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      sad_done <= 1'b0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[2:0], group_valid};
      sad_done <= stage_valid[3] && stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage_first <= {stage_first[2:0], group_first};
      stage_last <= {stage_last[2:0], group_last};
      stage_mask <= {stage_mask[2:0], group_mask};
    end
  end

  // Broadcast registers per lane row
  // Scale, offset and the current template samples reach eighteen sample
  // units, so each lane row takes its own copy.
  logic [LANE_SAMPLES-1:0][9:0]      current_first;
  logic [LANE_SAMPLES-1:0][9:0]      current_second;
  logic [2:0][LANE_SAMPLES-1:0][9:0] current_row;
  logic [2:0][9:0]                   scale_row;
  logic [2:0][15:0]                  offset_row;

  always_ff @(posedge clk) begin
    if (!stall) begin
      current_first <= template_window;
      current_second <= current_first;
    end
  end

  // keep stops synthesis from merging the equal copies back into one register.
  for (genvar row = 0; row < 3; row++) begin : g_broadcast
    (* keep *)
    always_ff @(posedge clk) begin
      if (!stall) begin
        current_row[row] <= current_second;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (block_take) begin
        scale_row[row] <= start_scale;
        offset_row[row] <= start_offset;
      end
    end
  end

  // Lanes
  logic [8:0][17:0] lane_sad;

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    search_lane #(
      .LANE_SAMPLES (LANE_SAMPLES)
    ) u_lane (
      .clk               (clk),
      .stall             (stall),
      .reference_samples (lane_reference[lane]),
      .current_samples   (current_row[lane/3]),
      .scale             ($signed(scale_row[lane/3])),
      .offset            ($signed(offset_row[lane/3])),
      .accumulate        (stage_valid[3]),
      .clear             (stage_first[3]),
      .sample_mask       (stage_mask[3]),
      .sad               (lane_sad[lane])
    );
  end

  // Compare
  search_compare u_compare (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .start         (sad_done),
    .sad           (lane_sad),
    .winner_valid  (winner_valid),
    .winner_row    (winner_row),
    .winner_column (winner_column)
  );

  // Check the round turnaround
  // Cycles are counted from the last group in the lane inputs to the first
  // window word of the next round, stalled cycles not counted.
  logic       turn_active;
  logic [3:0] turn_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_active <= 1'b0;
      turn_count <= '0;
    end else if (!stall) begin
      if (stage_valid[0] && stage_last[0]) begin
        turn_active <= 1'b1;
        turn_count <= 4'd1;
      end else if (round_data || done_valid) begin
        turn_active <= 1'b0;
      end else begin
        turn_count <= turn_count + 4'd1;
      end
      assert (!turn_active || turn_count <= 4'd9) else $error("search round turnaround above 9 cycles");
    end
  end

endmodule
