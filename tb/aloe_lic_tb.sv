// Aloe-LIC testbench

module aloe_lic_tb;

  localparam int CMD_BITS   = 12;
  localparam int BLOCK_BITS = 11;
  localparam int NBR_BITS   = 14;
  localparam int WIN_BITS   = 16;
  localparam int PRED_BITS  = 15;

  localparam int MC_LATENCY   = 600;
  localparam int IDLE_LIMIT   = 4000;
  localparam int DRAIN_CYCLES = 100;
  localparam int PROGRESS_BLOCKS = 8;
  localparam int TARGET_CYCLES_PER_BLOCK = 256;

  // The cycle figures use the first 19 blocks of the sizes case: every shape
  // at blocks k and k+9, then a 16x16 block with the above template alone.
  localparam int FIGURE_BLOCKS = 19;
  localparam int SHAPES        = 9;
  localparam int RATE_BLOCKS   = 16;

  // Hold a 16x16 neighbor packet back to the latest start that meets the deadline.
  // The search of block N takes 227 cycles from about the time vector N-1 leaves,
  // the fit 57 and the packet 40, so packet N+1 may start 130 cycles after it.
  localparam int NBR_DEADLINE_DELAY = 125;

  localparam int NBR_FREE      = 0;
  localparam int NBR_DEPENDENT = 1;
  localparam int NBR_DEADLINE  = 2;
  localparam int NBR_SERIAL    = 3;

  localparam int PRED_FREE     = 0;
  localparam int PRED_AFTER_MV = 1;
  localparam int PRED_MC       = 2;

  localparam int RESET_FIRST   = 0;
  localparam int RESET_MID     = 1;
  localparam int RESET_IDLE    = 2;
  localparam int RESET_STALLED = 3;

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_BURSTS = 2'd2;

  localparam int PASS_NONE      = 0;
  localparam int PASS_UNSTALLED = 1;
  localparam int PASS_STALLED   = 2;

  // The stalled pass holds each output's ready low on a third of its cycles,
  // and the measured share must come within three points of that third.
  localparam int  STALL_PERCENT   = 33;
  localparam real STALL_SHARE     = 1.0 / 3.0;
  localparam real STALL_TOLERANCE = 0.03;

  localparam logic [63:0] FNV_BASIS = 64'hcbf2_9ce4_8422_2325;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;

  // Clock

  real         period_ns = 1.0;
  logic        core_clk = 1'b1;
  logic [31:0] cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Design under test

  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic [127:0] nbr_data;
  logic         win_valid;
  logic         win_ready;
  logic [127:0] win_data;
  logic         pred_in_valid;
  logic         pred_in_ready;
  logic [127:0] pred_in_data;
  logic         pred_out_valid;
  logic         pred_out_ready;
  logic [127:0] pred_out_data;
  logic         mv_valid;
  logic         mv_ready;
  logic [31:0]  mv_data;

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

  // Case streams

  logic [63:0]  cmd_mem      [1 << CMD_BITS];
  logic [127:0] nbr_mem      [1 << NBR_BITS];
  logic [127:0] win_mem      [1 << WIN_BITS];
  logic [127:0] pred_in_mem  [1 << PRED_BITS];
  logic [31:0]  mv_mem       [1 << BLOCK_BITS];
  logic [127:0] pred_out_mem [1 << PRED_BITS];
  logic [63:0]  block_mem    [1 << BLOCK_BITS];
  logic [31:0]  meta         [7];

  logic [31:0]  nbr_prefix  [(1 << BLOCK_BITS) + 1];
  logic [31:0]  win_prefix  [(1 << BLOCK_BITS) + 1];
  logic [31:0]  pred_prefix [(1 << BLOCK_BITS) + 1];

  logic [31:0]  cmd_words = 0;
  logic [31:0]  blocks = 0;
  logic [31:0]  nbr_beats = 0;
  logic [31:0]  win_beats = 0;
  logic [31:0]  pred_in_beats = 0;
  logic [31:0]  mv_words = 0;
  logic [31:0]  pred_out_beats = 0;

  // Run settings

  string        test_name;
  string        case_name;
  logic [31:0]  seed = 1;
  logic [6:0]   input_gap = 0;
  int           nbr_rule = NBR_FREE;
  int           pred_rule = PRED_FREE;
  logic [1:0]   mv_mode = READY_ALWAYS;
  logic [6:0]   mv_low = 0;
  logic [15:0]  mv_long_min = 1;
  logic [15:0]  mv_long_max = 1;
  logic [15:0]  mv_high_max = 1;
  logic [1:0]   pred_mode = READY_ALWAYS;
  logic [6:0]   pred_low = 0;
  logic [15:0]  pred_long_min = 1;
  logic [15:0]  pred_long_max = 1;
  logic [15:0]  pred_high_max = 1;
  logic         mv_hold = 1'b0;
  logic         pred_hold = 1'b0;
  logic         restart = 1'b0;
  logic         spare_beats = 1'b0;
  logic         armed = 1'b0;
  logic         finished = 1'b0;
  logic [31:0]  watchdog_limit = 100000;
  logic [31:0]  block_count = 0;

  // Input drivers

  logic [31:0]  cmd_fetch;
  logic [31:0]  nbr_fetch;
  logic [31:0]  win_fetch;
  logic [31:0]  pred_in_fetch;
  logic [63:0]  cmd_word;
  logic [127:0] nbr_word;
  logic [127:0] win_word;
  logic [127:0] pred_in_word;
  logic [31:0]  cmd_taken;
  logic [31:0]  nbr_taken;
  logic [31:0]  win_taken;
  logic [31:0]  pred_in_taken;
  logic [31:0]  nbr_limit;
  logic [31:0]  win_limit;
  logic [31:0]  pred_in_limit;

  assign cmd_word     = cmd_mem[cmd_fetch[CMD_BITS-1:0]];
  assign nbr_word     = nbr_mem[nbr_fetch[NBR_BITS-1:0]];
  assign win_word     = win_mem[win_fetch[WIN_BITS-1:0]];
  assign pred_in_word = pred_in_mem[pred_in_fetch[PRED_BITS-1:0]];

  stream_source #(.WIDTH(64)) cmd_source (
    .clk         (core_clk),
    .restart     (restart),
    .offer_spare (spare_beats),
    .seed        (seed ^ 32'h0000_1001),
    .gap_percent (input_gap),
    .limit       (cmd_words),
    .fetch_index (cmd_fetch),
    .fetch_word  (cmd_word),
    .taken       (cmd_taken),
    .valid       (cmd_valid),
    .data        (cmd_data),
    .ready       (cmd_ready)
  );

  stream_source #(.WIDTH(128)) nbr_source (
    .clk         (core_clk),
    .restart     (restart),
    .offer_spare (spare_beats),
    .seed        (seed ^ 32'h0000_2002),
    .gap_percent (input_gap),
    .limit       (nbr_limit),
    .fetch_index (nbr_fetch),
    .fetch_word  (nbr_word),
    .taken       (nbr_taken),
    .valid       (nbr_valid),
    .data        (nbr_data),
    .ready       (nbr_ready)
  );

  stream_source #(.WIDTH(128)) win_source (
    .clk         (core_clk),
    .restart     (restart),
    .offer_spare (spare_beats),
    .seed        (seed ^ 32'h0000_3003),
    .gap_percent (input_gap),
    .limit       (win_limit),
    .fetch_index (win_fetch),
    .fetch_word  (win_word),
    .taken       (win_taken),
    .valid       (win_valid),
    .data        (win_data),
    .ready       (win_ready)
  );

  stream_source #(.WIDTH(128)) pred_in_source (
    .clk         (core_clk),
    .restart     (restart),
    .offer_spare (spare_beats),
    .seed        (seed ^ 32'h0000_4004),
    .gap_percent (input_gap),
    .limit       (pred_in_limit),
    .fetch_index (pred_in_fetch),
    .fetch_word  (pred_in_word),
    .taken       (pred_in_taken),
    .valid       (pred_in_valid),
    .data        (pred_in_data),
    .ready       (pred_in_ready)
  );

  // Output checkers

  logic [31:0]  mv_index;
  logic [31:0]  mv_packets;
  logic         mv_end;
  logic [31:0]  mv_errors;
  logic         mv_allow;
  logic [31:0]  pred_out_index;
  logic [31:0]  pred_out_packets;
  logic [31:0]  pred_out_word;
  logic         pred_out_end;
  logic [31:0]  pred_out_errors;
  logic         pred_out_allow;
  logic [31:0]  pred_out_length;
  logic [31:0]  mv_expected;
  logic [127:0] pred_out_expected;

  assign mv_expected       = mv_mem[mv_index[BLOCK_BITS-1:0]];
  assign pred_out_expected = pred_out_mem[pred_out_index[PRED_BITS-1:0]];
  assign pred_out_length   = {16'd0, block_mem[pred_out_packets[BLOCK_BITS-1:0]][31:16]};

  stream_sink #(.NAME("mv"), .WIDTH(32)) mv_sink (
    .clk            (core_clk),
    .cycle          (cycle),
    .restart        (restart),
    .armed          (armed),
    .seed           (seed ^ 32'h0000_5005),
    .mode           (mv_mode),
    .low_percent    (mv_low),
    .long_min       (mv_long_min),
    .long_max       (mv_long_max),
    .high_max       (mv_high_max),
    .allow          (mv_allow),
    .expected_count (mv_words),
    .packet_length  (32'd1),
    .expected_index (mv_index),
    .expected_word  (mv_expected),
    .packet         (mv_packets),
    .word           (),
    .packet_end     (mv_end),
    .errors         (mv_errors),
    .ready          (mv_ready),
    .valid          (mv_valid),
    .data           (mv_data)
  );

  stream_sink #(.NAME("pred_out"), .WIDTH(128)) pred_out_sink (
    .clk            (core_clk),
    .cycle          (cycle),
    .restart        (restart),
    .armed          (armed),
    .seed           (seed ^ 32'h0000_6006),
    .mode           (pred_mode),
    .low_percent    (pred_low),
    .long_min       (pred_long_min),
    .long_max       (pred_long_max),
    .high_max       (pred_high_max),
    .allow          (pred_out_allow),
    .expected_count (pred_out_beats),
    .packet_length  (pred_out_length),
    .expected_index (pred_out_index),
    .expected_word  (pred_out_expected),
    .packet         (pred_out_packets),
    .word           (pred_out_word),
    .packet_end     (pred_out_end),
    .errors         (pred_out_errors),
    .ready          (pred_out_ready),
    .valid          (pred_out_valid),
    .data           (pred_out_data)
  );

  // Neighbor release order

  logic [31:0] nbr_open;
  logic [31:0] mv_take_cycle = 0;
  logic [31:0] outputs_done;
  logic [BLOCK_BITS:0] nbr_open_blocks;

  // The serial rule sends a block's neighbor and window packets only after the block before it has left
  assign outputs_done = mv_packets < pred_out_packets ? mv_packets : pred_out_packets;
  assign nbr_open = nbr_rule == NBR_DEPENDENT ? pred_out_packets + 1 :
                    nbr_rule == NBR_DEADLINE  ? (mv_packets == 0 || cycle - mv_take_cycle >= NBR_DEADLINE_DELAY ? mv_packets + 2 : mv_packets + 1) :
                    nbr_rule == NBR_SERIAL    ? outputs_done + 1 :
                                                blocks;
  assign nbr_open_blocks = nbr_open > blocks ? blocks[BLOCK_BITS:0] : nbr_open[BLOCK_BITS:0];
  assign nbr_limit = nbr_prefix[nbr_open_blocks];
  assign win_limit = nbr_rule == NBR_SERIAL ? win_prefix[nbr_open_blocks] : win_beats;

  // Motion compensation model

  logic [31:0] pred_delivered = 0;
  logic [31:0] pred_open;
  logic        mc_waited;

  assign mc_waited = cycle - mv_take_cycle >= MC_LATENCY;
  assign pred_open = pred_rule == PRED_FREE     ? blocks :
                     pred_rule == PRED_AFTER_MV ? mv_packets :
                     mv_packets == 0            ? 32'd0 :
                     mc_waited                  ? mv_packets :
                                                  mv_packets - 1;
  assign pred_in_limit  = pred_prefix[pred_open[BLOCK_BITS:0]];
  assign mv_allow       = !mv_hold && (pred_rule != PRED_MC || mv_packets == pred_delivered);
  assign pred_out_allow = !pred_hold;

  always @(posedge core_clk) begin
    if (restart) begin
      pred_delivered <= 0;
    end else if (pred_delivered < blocks && pred_in_taken >= pred_prefix[pred_delivered[BLOCK_BITS:0] + 1]) begin
      pred_delivered <= pred_delivered + 1;
    end

    if (mv_valid === 1'b1 && mv_ready) begin
      mv_take_cycle <= cycle;
    end
  end

  // Count cycles with a beat waiting on each port

  logic [31:0] cmd_waits = 0;
  logic [31:0] nbr_waits = 0;
  logic [31:0] win_waits = 0;
  logic [31:0] pred_in_waits = 0;
  logic [31:0] mv_waits = 0;
  logic [31:0] pred_out_waits = 0;

  always @(posedge core_clk) begin
    if (armed) begin
      cmd_waits <= cmd_waits + {31'd0, cmd_valid && !cmd_ready};
      nbr_waits <= nbr_waits + {31'd0, nbr_valid && !nbr_ready};
      win_waits <= win_waits + {31'd0, win_valid && !win_ready};
      pred_in_waits <= pred_in_waits + {31'd0, pred_in_valid && !pred_in_ready};
      mv_waits <= mv_waits + {31'd0, mv_valid === 1'b1 && !mv_ready};
      pred_out_waits <= pred_out_waits + {31'd0, pred_out_valid === 1'b1 && !pred_out_ready};
    end
  end

  // Output digests and stall counts

  int          stall_pass = PASS_NONE;
  logic [6:0]  stall_percent = STALL_PERCENT;
  logic [31:0] fault_mv = 32'hffff_ffff;
  logic [31:0] fault_pred_out = 32'hffff_ffff;

  logic [63:0] mv_digest = FNV_BASIS;
  logic [63:0] pred_out_digest = FNV_BASIS;
  logic [63:0] mv_digest_next;
  logic [63:0] pred_out_digest_next;
  logic [31:0] mv_flip;
  logic [127:0] pred_out_flip;
  logic [63:0] mv_unstalled [1 << BLOCK_BITS];
  logic [63:0] pred_out_unstalled [1 << BLOCK_BITS];
  logic [31:0] mv_first_difference = 32'hffff_ffff;
  logic [31:0] pred_out_first_difference = 32'hffff_ffff;

  logic [31:0] mv_busy_cycles = 0;
  logic [31:0] mv_low_cycles = 0;
  logic [31:0] mv_offered = 0;
  logic [31:0] mv_refused = 0;
  logic [31:0] pred_out_busy_cycles = 0;
  logic [31:0] pred_out_low_cycles = 0;
  logic [31:0] pred_out_offered = 0;
  logic [31:0] pred_out_refused = 0;

  // Fold the bytes of one beat into an FNV-1a digest, lowest byte first
  function automatic logic [63:0] fold_beat(input logic [63:0] digest, input logic [127:0] data, input int bytes);
    logic [63:0] hash;
    hash = digest;
    for (int i = 0; i < bytes; i++) begin
      hash = (hash ^ {56'd0, data[i*8 +: 8]}) * FNV_PRIME;
    end
    return hash;
  endfunction

  // Invert bit 0 of the beat that +fault_mv or +fault_pred_out names, in the stalled pass.
  // Only the digest sees the inverted bit, so the model check still passes.
  assign mv_flip       = {31'd0, stall_pass == PASS_STALLED && mv_index == fault_mv};
  assign pred_out_flip = {127'd0, stall_pass == PASS_STALLED && pred_out_index == fault_pred_out};

  assign mv_digest_next       = fold_beat(mv_digest, {96'd0, mv_data ^ mv_flip}, 4);
  assign pred_out_digest_next = fold_beat(pred_out_digest, pred_out_data ^ pred_out_flip, 16);

  // Print the running digest and note the first block where the passes part
  task automatic track_digest(input string port, input logic [31:0] block, input logic [31:0] beats,
                              input logic [63:0] digest, input logic [63:0] unstalled,
                              input logic [31:0] first_difference);
    if (stall_pass == PASS_STALLED && digest != unstalled && first_difference == 32'hffff_ffff) begin
      $display("cycle %0d: stalled pass, %0s differs from the unstalled pass at block %0d (%0d beats): digest %h against %h",
               cycle, port, block, beats, digest, unstalled);
    end
    if ((block + 1) % PROGRESS_BLOCKS == 0 || block + 1 == blocks) begin
      $display("cycle %0d: %0s pass, %0s %0d blocks, %0d beats, digest %h", cycle,
               stall_pass == PASS_STALLED ? "stalled" : "unstalled", port, block + 1, beats, digest);
    end
  endtask

  always @(posedge core_clk) begin
    if (restart) begin
      mv_digest <= FNV_BASIS;
      pred_out_digest <= FNV_BASIS;
      mv_first_difference <= 32'hffff_ffff;
      pred_out_first_difference <= 32'hffff_ffff;
    end else if (armed) begin
      if (mv_valid === 1'b1 && mv_ready) begin
        mv_digest <= mv_digest_next;
      end
      if (pred_out_valid === 1'b1 && pred_out_ready) begin
        pred_out_digest <= pred_out_digest_next;
      end
    end

    // Keep the unstalled digest at each block end and compare the stalled one with it
    if (armed && !restart && stall_pass != PASS_NONE) begin
      if (mv_end) begin
        track_digest("mv", mv_packets, mv_index + 1, mv_digest_next, mv_unstalled[mv_packets[BLOCK_BITS-1:0]],
                     mv_first_difference);
        if (stall_pass == PASS_UNSTALLED) begin
          mv_unstalled[mv_packets[BLOCK_BITS-1:0]] <= mv_digest_next;
        end else if (mv_digest_next != mv_unstalled[mv_packets[BLOCK_BITS-1:0]] && mv_first_difference == 32'hffff_ffff) begin
          mv_first_difference <= mv_packets;
        end
      end
      if (pred_out_end) begin
        track_digest("pred_out", pred_out_packets, pred_out_index + 1, pred_out_digest_next,
                     pred_out_unstalled[pred_out_packets[BLOCK_BITS-1:0]], pred_out_first_difference);
        if (stall_pass == PASS_UNSTALLED) begin
          pred_out_unstalled[pred_out_packets[BLOCK_BITS-1:0]] <= pred_out_digest_next;
        end else if (pred_out_digest_next != pred_out_unstalled[pred_out_packets[BLOCK_BITS-1:0]] &&
                     pred_out_first_difference == 32'hffff_ffff) begin
          pred_out_first_difference <= pred_out_packets;
        end
      end
    end
  end

  // Count ready-low cycles while each output still owes beats
  always @(posedge core_clk) begin
    if (restart) begin
      mv_busy_cycles <= 0;
      mv_low_cycles <= 0;
      mv_offered <= 0;
      mv_refused <= 0;
      pred_out_busy_cycles <= 0;
      pred_out_low_cycles <= 0;
      pred_out_offered <= 0;
      pred_out_refused <= 0;
    end else if (armed) begin
      if (mv_index < mv_words) begin
        mv_busy_cycles <= mv_busy_cycles + 1;
        mv_low_cycles <= mv_low_cycles + {31'd0, !mv_ready};
        mv_offered <= mv_offered + {31'd0, mv_valid === 1'b1};
        mv_refused <= mv_refused + {31'd0, mv_valid === 1'b1 && !mv_ready};
      end
      if (pred_out_index < pred_out_beats) begin
        pred_out_busy_cycles <= pred_out_busy_cycles + 1;
        pred_out_low_cycles <= pred_out_low_cycles + {31'd0, !pred_out_ready};
        pred_out_offered <= pred_out_offered + {31'd0, pred_out_valid === 1'b1};
        pred_out_refused <= pred_out_refused + {31'd0, pred_out_valid === 1'b1 && !pred_out_ready};
      end
    end
  end

  // Block end times and progress

  logic [31:0] pred_end_cycle [1 << BLOCK_BITS];
  logic [31:0] last_activity = 0;

  always @(posedge core_clk) begin
    if (pred_out_end) begin
      pred_end_cycle[pred_out_packets[BLOCK_BITS-1:0]] <= cycle;
      if ((pred_out_packets + 1) % PROGRESS_BLOCKS == 0 || pred_out_packets + 1 == blocks) begin
        $display("cycle %0d: %0d of %0d blocks done", cycle, pred_out_packets + 1, blocks);
      end
    end

    if (restart || (cmd_valid && cmd_ready) || (nbr_valid && nbr_ready) || (win_valid && win_ready) ||
        (pred_in_valid && pred_in_ready) || (mv_valid && mv_ready) || (pred_out_valid && pred_out_ready)) begin
      last_activity <= cycle;
    end
  end

  // Vector latency from the last neighbor or window beat before it

  logic [31:0] last_input_cycle = 0;
  logic [31:0] mv_latency [1 << BLOCK_BITS];

  always @(posedge core_clk) begin
    if ((nbr_valid && nbr_ready) || (win_valid && win_ready)) begin
      last_input_cycle <= cycle;
    end
    if (mv_valid === 1'b1 && mv_ready) begin
      mv_latency[mv_packets[BLOCK_BITS-1:0]] <= cycle - last_input_cycle;
    end
  end

  // Errors and run end

  logic [5:0]  port_flags;

  assign port_flags = {cmd_ready, nbr_ready, win_ready, pred_in_ready, mv_valid, pred_out_valid};

  logic [31:0] bench_errors = 0;
  logic [31:0] total_errors;
  logic [31:0] first_error_cycle = 0;

  assign total_errors = bench_errors + mv_errors + pred_out_errors;

  // Count errors at the falling edge, after the checkers have updated
  task automatic finish_run();
    logic [31:0] errors;
    if (!finished) begin
      finished = 1'b1;
      @(negedge core_clk);
      errors = bench_errors + mv_errors + pred_out_errors;
      $display("cycle %0d: test %0s finished with %0d errors", cycle, test_name, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish(0);
    end

    // Hold the caller, which would otherwise run on to the end of the time step
    forever @(negedge core_clk);
  endtask

  task automatic fail_run(input string message);
    report_error(message);
    finish_run();
  endtask

  task automatic report_error(input string message);
    if (!finished) begin
      $display("ERROR cycle %0d: %0s", cycle, message);
      bench_errors = bench_errors + 1;
    end
  endtask

  // Watch for hangs and stop soon after the first error
  always @(posedge core_clk) begin
    if (cycle >= watchdog_limit) begin
      fail_run($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
    end

    if (armed && cycle - last_activity > IDLE_LIMIT) begin
      fail_run($sformatf("watchdog: no transfer on any port for %0d cycles", IDLE_LIMIT));
    end

    if (total_errors != 0 && first_error_cycle == 0) begin
      first_error_cycle = cycle;
    end

    if (first_error_cycle != 0 && cycle > first_error_cycle + 50) begin
      finish_run();
    end
  end

  // Check port handshake registers for unknowns
  always @(posedge core_clk) begin
    if (armed && $isunknown(port_flags)) begin
      report_error($sformatf("unknown handshake: cmd_ready %b nbr_ready %b win_ready %b pred_in_ready %b mv_valid %b pred_out_valid %b",
                             cmd_ready, nbr_ready, win_ready, pred_in_ready, mv_valid, pred_out_valid));
    end
  end

  // Case loading

  task automatic load_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail_run($sformatf("cannot open %0s", path));
    end
    $fclose(file);
  endtask

  task automatic check_capacity(input string name, input logic [31:0] count, input int bits);
    if (count > (1 << bits)) begin
      fail_run($sformatf("%0s holds %0d words, more than the bench's %0d", name, count, 1 << bits));
    end
  endtask

  task automatic check_block(input int index);
    logic [63:0] command;
    int          width;
    int          height;
    int          nbr_given;
    int          win_given;
    int          pred_given;
    int          nbr_needed;
    int          win_needed;
    int          pred_needed;

    command = cmd_mem[block_mem[index][CMD_BITS-1:0]];
    width = command[33:32] == 2'd0 ? 8 : command[33:32] == 2'd1 ? 16 : 32;
    height = command[35:34] == 2'd0 ? 8 : command[35:34] == 2'd1 ? 16 : 32;
    nbr_given = int'(block_mem[index][63:48]);
    win_given = int'(block_mem[index][47:32]);
    pred_given = int'(block_mem[index][31:16]);
    nbr_needed = (width + height + 2 * (width / 8) + 2 * (height / 8) + 1) / 2;
    win_needed = (18 * ((width + 17) / 4) + 18 * ((height + 17) / 4) + 2 * (width / 8) + 2 * (height / 8) + 1) / 2;
    pred_needed = 3 * width * height / 16;

    if (command[63:62] != 2'd0 || (index > 0 && block_mem[index][15:0] <= block_mem[index - 1][15:0]) ||
        nbr_given != nbr_needed || win_given != win_needed || pred_given != pred_needed) begin
      fail_run($sformatf("case block %0d (%0dx%0d, command %h) has packet beats %0d %0d %0d, the formats give %0d %0d %0d",
                         index, width, height, command, nbr_given, win_given, pred_given,
                         nbr_needed, win_needed, pred_needed));
    end
  endtask

  task automatic load_case(input string name);
    string       folder;
    logic [31:0] nbr_sum;
    logic [31:0] win_sum;
    logic [31:0] pred_sum;

    folder = {"tests/cases/", name, "/"};
    load_file({folder, "meta.hex"});
    $readmemh({folder, "meta.hex"}, meta);
    cmd_words      = meta[0];
    blocks         = meta[1];
    nbr_beats      = meta[2];
    win_beats      = meta[3];
    pred_in_beats  = meta[4];
    mv_words       = meta[5];
    pred_out_beats = meta[6];

    // Refuse cases that do not fit
    check_capacity("cmd.hex", cmd_words, CMD_BITS);
    check_capacity("blocks.hex", blocks, BLOCK_BITS);
    check_capacity("nbr.hex", nbr_beats, NBR_BITS);
    check_capacity("win.hex", win_beats, WIN_BITS);
    check_capacity("pred_in.hex", pred_in_beats, PRED_BITS);
    check_capacity("mv.hex", mv_words, BLOCK_BITS);
    check_capacity("pred_out.hex", pred_out_beats, PRED_BITS);

    // Read the streams
    load_file({folder, "cmd.hex"});
    load_file({folder, "nbr.hex"});
    load_file({folder, "win.hex"});
    load_file({folder, "pred_in.hex"});
    load_file({folder, "mv.hex"});
    load_file({folder, "pred_out.hex"});
    load_file({folder, "blocks.hex"});
    $readmemh({folder, "cmd.hex"}, cmd_mem);
    $readmemh({folder, "nbr.hex"}, nbr_mem);
    $readmemh({folder, "win.hex"}, win_mem);
    $readmemh({folder, "pred_in.hex"}, pred_in_mem);
    $readmemh({folder, "mv.hex"}, mv_mem);
    $readmemh({folder, "pred_out.hex"}, pred_out_mem);
    $readmemh({folder, "blocks.hex"}, block_mem);

    // Build packet offsets and cross-check the counts
    nbr_sum = 0;
    win_sum = 0;
    pred_sum = 0;
    for (int i = 0; i < blocks; i++) begin
      nbr_prefix[i] = nbr_sum;
      win_prefix[i] = win_sum;
      pred_prefix[i] = pred_sum;
      nbr_sum = nbr_sum + {16'd0, block_mem[i][63:48]};
      win_sum = win_sum + {16'd0, block_mem[i][47:32]};
      pred_sum = pred_sum + {16'd0, block_mem[i][31:16]};
    end
    nbr_prefix[blocks] = nbr_sum;
    win_prefix[blocks] = win_sum;
    pred_prefix[blocks] = pred_sum;

    // Check every packet length against its block command
    for (int i = 0; i < blocks; i++) begin
      check_block(i);
    end

    if (nbr_sum != nbr_beats || win_sum != win_beats || pred_sum != pred_in_beats ||
        pred_sum != pred_out_beats || mv_words != blocks || blocks == 0) begin
      fail_run($sformatf("case %0s: blocks.hex (nbr %0d win %0d pred %0d) disagrees with meta.hex",
                         name, nbr_sum, win_sum, pred_sum));
    end

    $display("case %0s: %0d command words, %0d blocks, beats nbr %0d win %0d pred_in %0d pred_out %0d",
             name, cmd_words, blocks, nbr_beats, win_beats, pred_in_beats, pred_out_beats);
  endtask

  // Cut the case after its first count blocks
  task automatic keep_blocks(input logic [31:0] count);
    if (count != 0 && count < blocks) begin
      cmd_words = {16'd0, block_mem[count][15:0]};
      nbr_beats = nbr_prefix[count];
      win_beats = win_prefix[count];
      pred_in_beats = pred_prefix[count];
      pred_out_beats = pred_prefix[count];
      mv_words = count;
      blocks = count;
      $display("playing the first %0d blocks: %0d command words", blocks, cmd_words);
    end
  endtask

  // Run settings per test

  task automatic configure();
    case_name = "workload";
    if (test_name == "workload" || test_name == "config") begin
      case_name = test_name;
    end else if (test_name == "stalls") begin
      input_gap = 25;
      stall_pass = PASS_UNSTALLED;
    end else if (test_name == "dependent") begin
      nbr_rule = NBR_DEPENDENT;
      pred_rule = PRED_AFTER_MV;
    end else if (test_name == "deadline") begin
      nbr_rule = NBR_DEADLINE;
    end else if (test_name == "mc_latency") begin
      pred_rule = PRED_MC;
      block_count = 12;
    end else if (test_name == "cycle_figures") begin
      case_name = "sizes";
      block_count = FIGURE_BLOCKS;
      nbr_rule = NBR_SERIAL;
    end else if (test_name == "reset") begin
      case_name = "reset";
    end else if (test_name == "sizes") begin
      case_name = "sizes";
      input_gap = 20;
      mv_mode = READY_RANDOM;
      mv_low = 20;
      pred_mode = READY_RANDOM;
      pred_low = 20;
    end else if (test_name == "mv_backpressure") begin
      mv_mode = READY_BURSTS;
      mv_long_min = 30;
      mv_long_max = 400;
      mv_high_max = 60;
    end else if (test_name == "pred_backpressure") begin
      pred_mode = READY_BURSTS;
      pred_long_min = 30;
      pred_long_max = 400;
      pred_high_max = 120;
    end else if (test_name == "long_stall") begin
      block_count = 16;
      mv_mode = READY_BURSTS;
      mv_long_min = 200;
      mv_long_max = 700;
      mv_high_max = 150;
      pred_mode = READY_BURSTS;
      pred_long_min = 200;
      pred_long_max = 700;
      pred_high_max = 150;
    end else begin
      fail_run($sformatf("unknown test %0s", test_name));
    end
  endtask

  // Reset with exact port cycles

  int         reset_count = 0;

  function automatic string flag_names(input logic [5:0] flags);
    string names;
    names = "";
    if (flags[5] !== 1'b0) names = {names, " cmd_ready"};
    if (flags[4] !== 1'b0) names = {names, " nbr_ready"};
    if (flags[3] !== 1'b0) names = {names, " win_ready"};
    if (flags[2] !== 1'b0) names = {names, " pred_in_ready"};
    if (flags[1] !== 1'b0) names = {names, " mv_valid"};
    if (flags[0] !== 1'b0) names = {names, " pred_out_valid"};
    return names;
  endfunction

  function automatic string port_names(input logic [5:0] flags);
    string names;
    names = "";
    if (flags[5] === 1'b1) names = {names, " cmd"};
    if (flags[4] === 1'b1) names = {names, " nbr"};
    if (flags[3] === 1'b1) names = {names, " win"};
    if (flags[2] === 1'b1) names = {names, " pred_in"};
    if (flags[1] === 1'b1) names = {names, " mv"};
    if (flags[0] === 1'b1) names = {names, " pred_out"};
    return names;
  endfunction

  // Edge 0 is the first rising edge that samples rst_n low and edge r the
  // first that samples it high again. The loop stands at the falling edge
  // before each rising edge e, so port_flags shows what edge e samples.
  task automatic pulse_reset(input int low_edges, input int kind);
    logic [5:0] idle_flags;
    logic [5:0] offered;
    logic [5:0] sample;

    // Offer a spare beat on every finished input stream, so that every
    // port has a transfer pending while the reset takes effect.
    @(negedge core_clk);
    if (kind == RESET_MID) begin
      spare_beats = 1'b1;
      repeat (2) @(negedge core_clk);
    end

    rst_n = 1'b0;
    reset_count = reset_count + 1;
    idle_flags = port_flags;
    offered = {cmd_valid, nbr_valid, win_valid, pred_in_valid, mv_ready, pred_out_ready};
    $display("cycle %0d: reset %0d, rst_n low for %0d edges, transfers offered on%0s", cycle, reset_count,
             low_edges, port_names(offered));
    if (kind == RESET_MID && offered !== 6'b111111) begin
      report_error($sformatf("reset %0d: bench offered no transfer on%0s", reset_count, port_names(~offered)));
    end

    for (int e = 0; e <= low_edges + 5; e++) begin
      if (e == low_edges) begin
        rst_n = 1'b1;
      end
      restart = e == 4;
      if (e == 4) begin
        spare_beats = 1'b0;
      end
      if (e == 4 && kind == RESET_FIRST) begin
        armed = 1'b1;
      end
      if (e == 5 && kind == RESET_STALLED) begin
        mv_hold = 1'b0;
        pred_hold = 1'b0;
      end

      sample = port_flags;
      if (e >= 4 && e <= low_edges + 4 && sample !== 6'b0) begin
        report_error($sformatf("reset %0d edge %0d: high or unknown during reset:%0s",
                               reset_count, e, flag_names(sample)));
      end
      if (kind == RESET_IDLE && e <= 3 && sample !== idle_flags) begin
        report_error($sformatf("reset %0d edge %0d: idle ports changed before edge 4:%0s",
                               reset_count, e, flag_names(sample ^ idle_flags)));
      end
      if (e == low_edges + 5) begin
        $display("cycle %0d: reset %0d, ready at edge r+5 on%0s", cycle, reset_count,
                 port_names({sample[5:2], 2'b00}));
        if (cmd_ready !== 1'b1) begin
          report_error($sformatf("reset %0d edge %0d: cmd_ready not high in the first cycle after reset",
                                 reset_count, e));
        end
        if (kind == RESET_IDLE && sample[5:2] !== idle_flags[5:2]) begin
          report_error($sformatf("reset %0d edge %0d: readies differ from their idle values:%0s",
                                 reset_count, e, flag_names({sample[5:2] ^ idle_flags[5:2], 2'b00})));
        end
      end

      @(negedge core_clk);
    end
    restart = 1'b0;
  endtask

  // Pass completion

  task automatic wait_pass();
    while (mv_index < mv_words || pred_out_index < pred_out_beats) begin
      @(posedge core_clk);
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    if (cmd_taken != cmd_words || nbr_taken != nbr_beats || win_taken != win_beats ||
        pred_in_taken != pred_in_beats) begin
      report_error($sformatf("inputs left untaken: cmd %0d of %0d, nbr %0d of %0d, win %0d of %0d, pred_in %0d of %0d",
                             cmd_taken, cmd_words, nbr_taken, nbr_beats, win_taken, win_beats,
                             pred_in_taken, pred_in_beats));
    end
    $display("cycle %0d: all %0d blocks checked", cycle, blocks);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Mean interval between block ends, rounded up
  function automatic int cycles_per_block(input int skip);
    int span;
    int count;
    span = pred_end_cycle[blocks - 1] - pred_end_cycle[skip];
    count = blocks - 1 - skip;
    return (span + count - 1) / count;
  endfunction

  // Reset sequence

  task automatic run_resets();
    // Reset in mid-traffic
    while (mv_packets < 2) @(posedge core_clk);
    wait_cycles(seed % 64);
    pulse_reset(6, RESET_MID);
    wait_pass();

    // Reset the idle unit
    pulse_reset(3, RESET_IDLE);

    // Apply the shortest reset while both outputs are held
    while (mv_packets < 1) @(posedge core_clk);
    mv_hold = 1'b1;
    pred_hold = 1'b1;
    while (pred_out_valid !== 1'b1) @(posedge core_clk);
    wait_cycles(200);
    $display("cycle %0d: outputs held, pred_out_valid %b pred_in_ready %b", cycle, pred_out_valid,
             pred_in_ready);
    pulse_reset(1, RESET_STALLED);
    wait_pass();

    // Reset as the first packets arrive
    pulse_reset(1, RESET_IDLE);
    while (win_taken < 5) @(posedge core_clk);
    pulse_reset(2, RESET_MID);
    wait_pass();

    // Reset during the last prediction
    pulse_reset(2, RESET_IDLE);
    while (pred_out_index + 20 < pred_out_beats) @(posedge core_clk);
    pulse_reset(4, RESET_MID);
    wait_pass();
  endtask

  // Cycle figures

  logic [63:0]  saved_cmd [6];
  logic [31:0]  saved_mv [6];
  logic [63:0]  saved_lengths [6];
  logic [127:0] saved_nbr [6][64];
  logic [127:0] saved_win [6][256];
  logic [127:0] saved_pred_in [6][256];
  logic [127:0] saved_pred_out [6][256];
  logic [63:0]  saved_settings [8];
  int           settings_words;

  function automatic string shape_name(input logic [63:0] command);
    return $sformatf("%0dx%0d", command[33:32] == 2'd0 ? 8 : command[33:32] == 2'd1 ? 16 : 32,
                     command[35:34] == 2'd0 ? 8 : command[35:34] == 2'd1 ? 16 : 32);
  endfunction

  function automatic logic [63:0] block_command(input int index);
    return cmd_mem[block_mem[index][CMD_BITS-1:0]];
  endfunction

  // Keep one block's packets for the rate streams
  task automatic save_block(input int slot, input int index);
    saved_cmd[slot] = block_command(index);
    saved_mv[slot] = mv_mem[index];
    saved_lengths[slot] = block_mem[index];
    for (int i = 0; i < int'(block_mem[index][63:48]); i++) begin
      saved_nbr[slot][i] = nbr_mem[nbr_prefix[index] + i];
    end
    for (int i = 0; i < int'(block_mem[index][47:32]); i++) begin
      saved_win[slot][i] = win_mem[win_prefix[index] + i];
    end
    for (int i = 0; i < int'(block_mem[index][31:16]); i++) begin
      saved_pred_in[slot][i] = pred_in_mem[pred_prefix[index] + i];
      saved_pred_out[slot][i] = pred_out_mem[pred_prefix[index] + i];
    end
  endtask

  // Play the case serially and keep each vector's latency
  task automatic play_serial(output int latency [FIGURE_BLOCKS]);
    logic [31:0] pass_start;
    pass_start = cycle;
    wait_pass();
    $display("cycle %0d: serial pass took %0d cycles", cycle, cycle - pass_start);
    for (int i = 0; i < FIGURE_BLOCKS; i++) begin
      latency[i] = int'(mv_latency[i]);
    end
  endtask

  // Play alternate blocks of two saved slots at full rate
  task automatic play_rate(input int first, input int second, output int rate);
    logic [31:0] command_count;
    logic [31:0] nbr_sum;
    logic [31:0] win_sum;
    logic [31:0] pred_sum;
    int          slot;

    // Close the inputs while the case is rewritten
    blocks = 0;
    cmd_words = 0;
    win_beats = 0;
    mv_words = 0;
    pred_out_beats = 0;

    command_count = settings_words;
    for (int i = 0; i < settings_words; i++) begin
      cmd_mem[i] = saved_settings[i];
    end
    nbr_sum = 0;
    win_sum = 0;
    pred_sum = 0;
    for (int block = 0; block < RATE_BLOCKS; block++) begin
      slot = block % 2 == 0 ? first : second;
      nbr_prefix[block] = nbr_sum;
      win_prefix[block] = win_sum;
      pred_prefix[block] = pred_sum;
      block_mem[block] = {saved_lengths[slot][63:16], command_count[15:0]};
      cmd_mem[command_count] = saved_cmd[slot];
      mv_mem[block] = saved_mv[slot];
      for (int i = 0; i < int'(saved_lengths[slot][63:48]); i++) begin
        nbr_mem[nbr_sum + i] = saved_nbr[slot][i];
      end
      for (int i = 0; i < int'(saved_lengths[slot][47:32]); i++) begin
        win_mem[win_sum + i] = saved_win[slot][i];
      end
      for (int i = 0; i < int'(saved_lengths[slot][31:16]); i++) begin
        pred_in_mem[pred_sum + i] = saved_pred_in[slot][i];
        pred_out_mem[pred_sum + i] = saved_pred_out[slot][i];
      end
      command_count = command_count + 1;
      nbr_sum = nbr_sum + {16'd0, saved_lengths[slot][63:48]};
      win_sum = win_sum + {16'd0, saved_lengths[slot][47:32]};
      pred_sum = pred_sum + {16'd0, saved_lengths[slot][31:16]};
    end
    nbr_prefix[RATE_BLOCKS] = nbr_sum;
    win_prefix[RATE_BLOCKS] = win_sum;
    pred_prefix[RATE_BLOCKS] = pred_sum;

    // Reset, then open the inputs
    pulse_reset(2, RESET_IDLE);
    cmd_words = command_count;
    nbr_beats = nbr_sum;
    win_beats = win_sum;
    pred_in_beats = pred_sum;
    pred_out_beats = pred_sum;
    mv_words = RATE_BLOCKS;
    blocks = RATE_BLOCKS;
    $display("playing %0d blocks of %0s at full rate", blocks, shape_name(saved_cmd[first]));
    wait_pass();
    rate = cycles_per_block(4);
  endtask

  // Search time per shape from the vector latency with and without the search,
  // then the full-rate block interval of three shapes
  task automatic run_cycle_figures();
    int          with_search [FIGURE_BLOCKS];
    int          without_search [FIGURE_BLOCKS];
    int          search [FIGURE_BLOCKS];
    int          longest;
    int          rate;
    logic [63:0] command;
    logic [63:0] copy;

    if (blocks != FIGURE_BLOCKS) begin
      fail_run($sformatf("case %0s has %0d blocks, the cycle figures need %0d", case_name, blocks, FIGURE_BLOCKS));
    end
    for (int k = 0; k < SHAPES; k++) begin
      command = block_command(k);
      copy = block_command(k + SHAPES);
      if (command[35:32] != copy[35:32]) begin
        fail_run($sformatf("blocks %0d and %0d differ in shape", k, k + SHAPES));
      end
    end
    command = block_command(FIGURE_BLOCKS - 1);
    if (shape_name(command) != "16x16" || command[48:36] != 13'd0) begin
      fail_run($sformatf("block %0d is not a 16x16 block at x = 0", FIGURE_BLOCKS - 1));
    end

    // Keep the settings and the blocks for the rate streams
    settings_words = int'(block_mem[0][15:0]);
    if (settings_words > 8) begin
      fail_run($sformatf("case %0s starts with %0d settings words", case_name, settings_words));
    end
    for (int i = 0; i < settings_words; i++) begin
      saved_settings[i] = cmd_mem[i];
    end
    save_block(0, 0);
    save_block(1, SHAPES);
    save_block(2, 4);
    save_block(3, 4 + SHAPES);
    save_block(4, 8);
    save_block(5, 8 + SHAPES);

    // Play serially with the search
    play_serial(with_search);

    // Play serially with tm_on cleared, so each vector is its start vector
    for (int i = 0; i < int'(cmd_words); i++) begin
      if (cmd_mem[i][63:62] == 2'd1) begin
        cmd_mem[i][1] = 1'b0;
      end else if (cmd_mem[i][63:62] == 2'd2) begin
        cmd_mem[i][17] = 1'b0;
      end
    end
    for (int i = 0; i < FIGURE_BLOCKS; i++) begin
      command = block_command(i);
      mv_mem[i] = command[31:0];
    end
    pulse_reset(2, RESET_IDLE);
    play_serial(without_search);

    // Report the search time of each block and shape
    for (int i = 0; i < FIGURE_BLOCKS; i++) begin
      search[i] = with_search[i] - without_search[i];
      $display("block %0d, %0s: vector latency %0d with the search, %0d without, search %0d cycles", i,
               shape_name(block_command(i)), with_search[i], without_search[i], search[i]);
      if (without_search[i] <= 0 || search[i] <= 0) begin
        report_error($sformatf("block %0d: no search time measured", i));
      end
    end
    for (int k = 0; k < SHAPES; k++) begin
      longest = search[k] > search[k + SHAPES] ? search[k] : search[k + SHAPES];
      $display("FIGURE search_cycles_%0s %0d", shape_name(block_command(k)), longest);
      if (search[k] != search[k + SHAPES]) begin
        $display("NOTE: %0s search takes %0d and %0d cycles in blocks %0d and %0d", shape_name(block_command(k)),
                 search[k], search[k + SHAPES], k, k + SHAPES);
      end
    end
    $display("FIGURE search_cycles_16x16_above %0d", search[FIGURE_BLOCKS - 1]);

    // Play each rate stream at full rate
    nbr_rule = NBR_FREE;
    for (int pair = 0; pair < 3; pair++) begin
      play_rate(2 * pair, 2 * pair + 1, rate);
      $display("FIGURE interval_cycles_%0s %0d", shape_name(saved_cmd[2 * pair]), rate);
    end
  endtask

  // Stall comparison

  function automatic logic [63:0] model_mv_digest();
    logic [63:0] digest;
    digest = FNV_BASIS;
    for (int i = 0; i < mv_words; i++) begin
      digest = fold_beat(digest, {96'd0, mv_mem[i]}, 4);
    end
    return digest;
  endfunction

  function automatic logic [63:0] model_pred_out_digest();
    logic [63:0] digest;
    digest = FNV_BASIS;
    for (int i = 0; i < pred_out_beats; i++) begin
      digest = fold_beat(digest, pred_out_mem[i], 16);
    end
    return digest;
  endfunction

  task automatic report_stall_share(input string port, input logic [31:0] busy, input logic [31:0] low,
                                    input logic [31:0] offered, input logic [31:0] refused);
    real share;
    share = busy == 0 ? 0.0 : real'(low) / real'(busy);
    $display("%0s: ready low on %0d of %0d cycles (%0.1f%%), %0d of %0d cycles with a beat offered were refused",
             port, low, busy, 100.0 * share, refused, offered);
    if (stall_pass == PASS_STALLED && (share < STALL_SHARE - STALL_TOLERANCE || share > STALL_SHARE + STALL_TOLERANCE)) begin
      report_error($sformatf("%0s was stalled on %0.1f%% of its cycles, outside %0.1f%% to %0.1f%%", port,
                             100.0 * share, 100.0 * (STALL_SHARE - STALL_TOLERANCE),
                             100.0 * (STALL_SHARE + STALL_TOLERANCE)));
    end
    if (stall_pass == PASS_STALLED && refused == 0) begin
      report_error($sformatf("%0s never refused an offered beat in the stalled pass", port));
    end
  endtask

  task automatic compare_stream(input string port, input logic [31:0] beats, input logic [63:0] digest,
                                input logic [31:0] unstalled_beats, input logic [63:0] unstalled_digest,
                                input logic [31:0] first_difference);
    string where;
    where = first_difference == 32'hffff_ffff ? "" : $sformatf(" from block %0d on", first_difference);
    if (beats != unstalled_beats || digest != unstalled_digest || first_difference != 32'hffff_ffff) begin
      report_error($sformatf("%0s stream of the stalled pass differs from the unstalled pass%0s: %0d beats, digest %h against %0d beats, digest %h",
                             port, where, beats, digest, unstalled_beats, unstalled_digest));
    end else begin
      $display("%0s: stalled pass identical to the unstalled pass, %0d beats, digest %h", port, beats, digest);
    end
  endtask

  // Play the case without output stalls, then again with them, and compare the digests
  task automatic run_stall_passes();
    logic [63:0] model_mv;
    logic [63:0] model_pred_out;
    logic [31:0] unstalled_mv_beats;
    logic [31:0] unstalled_pred_out_beats;
    logic [63:0] unstalled_mv;
    logic [63:0] unstalled_pred_out;
    logic [31:0] pass_start;

    model_mv = model_mv_digest();
    model_pred_out = model_pred_out_digest();
    $display("model streams: pred_out %0d beats, digest %h, mv %0d words, digest %h", pred_out_beats,
             model_pred_out, mv_words, model_mv);
    if (fault_mv != 32'hffff_ffff) begin
      $display("NOTE: fault planted, the stalled pass digests mv word %0d with bit 0 inverted", fault_mv);
    end
    if (fault_pred_out != 32'hffff_ffff) begin
      $display("NOTE: fault planted, the stalled pass digests pred_out beat %0d with bit 0 inverted", fault_pred_out);
    end

    // Run without stalls
    pass_start = cycle;
    wait_pass();
    unstalled_mv_beats = mv_index;
    unstalled_pred_out_beats = pred_out_index;
    unstalled_mv = mv_digest;
    unstalled_pred_out = pred_out_digest;
    $display("cycle %0d: unstalled pass took %0d cycles: pred_out %0d beats, digest %h, mv %0d words, digest %h",
             cycle, cycle - pass_start, unstalled_pred_out_beats, unstalled_pred_out, unstalled_mv_beats, unstalled_mv);
    report_stall_share("pred_out", pred_out_busy_cycles, pred_out_low_cycles, pred_out_offered, pred_out_refused);
    report_stall_share("mv", mv_busy_cycles, mv_low_cycles, mv_offered, mv_refused);

    // Reset and run again with both readies low on a random share of cycles
    mv_mode = READY_RANDOM;
    mv_low = stall_percent;
    pred_mode = READY_RANDOM;
    pred_low = stall_percent;
    stall_pass = PASS_STALLED;
    pulse_reset(2, RESET_IDLE);
    pass_start = cycle;
    wait_pass();
    $display("cycle %0d: stalled pass took %0d cycles: pred_out %0d beats, digest %h, mv %0d words, digest %h",
             cycle, cycle - pass_start, pred_out_index, pred_out_digest, mv_index, mv_digest);

    // Check the stall shares and compare each port with the unstalled pass
    report_stall_share("pred_out", pred_out_busy_cycles, pred_out_low_cycles, pred_out_offered, pred_out_refused);
    report_stall_share("mv", mv_busy_cycles, mv_low_cycles, mv_offered, mv_refused);
    compare_stream("pred_out", pred_out_index, pred_out_digest, unstalled_pred_out_beats, unstalled_pred_out,
                   pred_out_first_difference);
    compare_stream("mv", mv_index, mv_digest, unstalled_mv_beats, unstalled_mv, mv_first_difference);
  endtask

  // Main sequence

  initial begin
    int found;
    int rate;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    found = $value$plusargs("seed=%d", seed);
    configure();
    found = $value$plusargs("case=%s", case_name);
    found = $value$plusargs("blocks=%d", block_count);
    found = $value$plusargs("stall_percent=%d", stall_percent);
    found = $value$plusargs("fault_mv=%d", fault_mv);
    found = $value$plusargs("fault_pred_out=%d", fault_pred_out);
    $display("test %0s, case %0s, seed %0d, clock period %0.3f ns", test_name, case_name, seed, period_ns);

    load_case(case_name);
    keep_blocks(block_count);
    watchdog_limit = 20000 + blocks * (test_name == "reset" ? 24000 : test_name == "stalls" ? 6000 : 3000);
    found = $value$plusargs("watchdog=%d", watchdog_limit);

    pulse_reset(8, RESET_FIRST);
    if (test_name == "reset") begin
      run_resets();
    end else if (test_name == "stalls") begin
      run_stall_passes();
    end else if (test_name == "cycle_figures") begin
      run_cycle_figures();
    end else begin
      wait_pass();
    end

    $display("cycles with a beat waiting: cmd %0d nbr %0d win %0d pred_in %0d mv %0d pred_out %0d",
             cmd_waits, nbr_waits, win_waits, pred_in_waits, mv_waits, pred_out_waits);

    // Report the block rate
    if (test_name == "workload" || test_name == "dependent" || test_name == "deadline") begin
      if (blocks < 6) begin
        report_error($sformatf("case %0s has too few blocks for a rate", case_name));
      end else begin
        rate = cycles_per_block(4);
        if (test_name == "workload") begin
          $display("FIGURE cycles_per_block %0d", rate);
        end else begin
          $display("FIGURE %0s_cycles_per_block %0d", test_name, rate);
        end
        if (test_name == "workload" && rate > TARGET_CYCLES_PER_BLOCK) begin
          $display("NOTE: %0d cycles per block is above the %0d-cycle target", rate, TARGET_CYCLES_PER_BLOCK);
        end
      end
    end

    finish_run();
  end

endmodule
