// Illumination fit

module fit (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         block_valid,
  input  logic [1:0]   block_wlog,
  input  logic [1:0]   block_hlog,
  input  logic         block_above,
  input  logic         block_left,
  input  logic         block_lic,
  input  logic         block_tm,
  input  logic [15:0]  block_mvy,
  input  logic [15:0]  block_mvx,
  input  logic         block_slot,
  output logic         block_take,
  input  logic         param_room,

  output logic         tmpl_read_en,
  output logic [6:0]   tmpl_read_addr,
  input  logic [63:0]  tmpl_read_data,
  output logic [2:0]   win_read_en,
  output logic [23:0]  win_read_addr,
  input  logic [191:0] win_read_data,
  output logic         read_slot,

  output logic         param_push,
  output logic [81:0]  param_data,

  output logic         start_valid,
  input  logic         start_ready,
  output logic [1:0]   start_wlog,
  output logic [1:0]   start_hlog,
  output logic         start_above,
  output logic         start_left,
  output logic         start_tm,
  output logic         start_slot,
  output logic [9:0]   start_scale,
  output logic [15:0]  start_offset,
  output logic [15:0]  start_mvy,
  output logic [15:0]  start_mvx
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SOLVE,
    FINISH
  } state_t;

  state_t state;

  // Datapath clock runs while a block is in the fit
  logic gated_clk;

  assign block_take = (state == IDLE) & block_valid & param_room & ~stall;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((~stall & (state != IDLE)) | block_take | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Block settings
  logic [1:0]  wlog;
  logic [1:0]  hlog;
  logic        above;
  logic        left;
  logic        tm;
  logic        unit_pair;
  logic [15:0] mvy;
  logic [15:0] mvx;
  logic [2:0]  luma_log;

  always_ff @(posedge gated_clk) begin
    if (block_take) begin
      wlog <= block_wlog;
      hlog <= block_hlog;
      above <= block_above;
      left <= block_left;
      tm <= block_tm;
      unit_pair <= ~(block_lic & (block_above | block_left));
      mvy <= block_mvy;
      mvx <= block_mvx;
      read_slot <= block_slot;
      luma_log <= 3'd3 + {1'b0, (block_wlog < block_hlog) ? block_wlog : block_hlog} + {2'b0, block_above & block_left};
    end
  end

  // Segments: luma row and column, then Cb, then Cr
  logic [2:0] segment;
  logic [3:0] read_index;
  logic [3:0] segment_words;
  logic [6:0] current_base;
  logic [7:0] reference_base;
  logic [1:0] reference_bank;
  logic [1:0] min_log;
  logic [1:0] step_log;
  logic       segment_end;
  logic       component_end;
  logic       read_end;

  assign min_log = (wlog < hlog) ? wlog : hlog;

  always_comb begin
    case (segment)
      3'd0: begin
        segment_words = 4'd2 << wlog;
        current_base = 7'd24;
        reference_base = 8'd37;
        reference_bank = 2'd1;
      end
      3'd1: begin
        segment_words = 4'd2 << hlog;
        current_base = 7'd56;
        reference_base = 8'd109;
        reference_bank = 2'd1;
      end
      3'd2: begin
        segment_words = 4'd1 << wlog;
        current_base = 7'd64;
        reference_base = 8'd144;
        reference_bank = 2'd0;
      end
      3'd3: begin
        segment_words = 4'd1 << hlog;
        current_base = 7'd68;
        reference_base = 8'd144;
        reference_bank = 2'd1;
      end
      3'd4: begin
        segment_words = 4'd1 << wlog;
        current_base = 7'd72;
        reference_base = 8'd144;
        reference_bank = 2'd2;
      end
      default: begin
        segment_words = 4'd1 << hlog;
        current_base = 7'd76;
        reference_base = 8'd156;
        reference_bank = 2'd0;
      end
    endcase
  end

  assign step_log = segment[0] ? hlog - min_log : wlog - min_log;
  assign segment_end = read_index == segment_words;
  assign component_end = segment_end & (segment[0] | ~left);
  assign read_end = component_end & segment[2];

  // Read the current word one step behind the reference word
  logic reading;

  assign reading = (state == READ) & ~stall;
  assign tmpl_read_en = reading;
  assign tmpl_read_addr = current_base + {3'b0, read_index} - 7'd1;
  assign win_read_en = {3{reading}} & (3'b001 << reference_bank);
  assign win_read_addr = {3{reference_base + {4'b0, read_index}}};

  // Solver results
  logic [2:0][9:0]  solve_scale;
  logic [2:0][15:0] solve_offset;
  logic             solved;
  logic             handoff_free;

  assign handoff_free = ~start_valid | start_ready;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      segment <= '0;
      read_index <= '0;
    end else if (!stall) begin
      case (state)
        IDLE: begin
          if (block_valid && param_room) begin
            segment <= {2'b0, ~block_above};
            read_index <= '0;
            if (block_lic && (block_above || block_left))
              state <= READ;
            else
              state <= FINISH;
          end
        end
        READ: begin
          if (read_end) begin
            state <= SOLVE;
          end else if (segment_end) begin
            segment <= segment + ((above & left) ? 3'd1 : 3'd2);
            read_index <= '0;
          end else begin
            read_index <= read_index + 1'b1;
          end
        end
        SOLVE: begin
          if (solved)
            state <= FINISH;
        end
        default: begin
          if (handoff_free)
            state <= IDLE;
        end
      endcase
    end
  end

  // Read tags, held with the pipeline
  logic       tag_valid;
  logic       tag_pair;
  logic       tag_luma;
  logic       tag_last;
  logic [1:0] tag_component;
  logic [1:0] tag_step_log;
  logic [1:0] tag_bank;

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= 1'b0;
    else if (!stall)
      tag_valid <= reading;
  end

  always_ff @(posedge gated_clk) begin
    tag_pair <= read_index != 4'd0;
    tag_luma <= segment[2:1] == 2'd0;
    tag_last <= component_end;
    tag_component <= segment[2:1];
    tag_step_log <= step_log;
    tag_bank <= reference_bank;
  end

  // Keep read data that returns during a stall
  logic        read_pending;
  logic        captured;
  logic [63:0] tmpl_capture;
  logic [63:0] win_capture;
  logic [63:0] win_word;

  assign win_word = win_read_data[64*tag_bank +: 64];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      captured <= 1'b0;
    end else begin
      read_pending <= reading;
      if (read_pending && stall)
        captured <= 1'b1;
      else if (!stall)
        captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && stall) begin
      tmpl_capture <= tmpl_read_data;
      win_capture <= win_word;
    end
  end

  // Align reference and current samples
  logic [63:0]     current_word;
  logic [63:0]     reference_word;
  logic [63:0]     previous_reference;
  logic [3:0][9:0] pair_x;
  logic [3:0][9:0] pair_y;

  assign current_word = captured ? tmpl_capture : tmpl_read_data;
  assign reference_word = captured ? win_capture : win_word;

  always_ff @(posedge gated_clk) begin
    if (tag_valid)
      previous_reference <= reference_word;
  end

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      if (tag_luma && sample == 0)
        pair_x[sample] = previous_reference[57:48];
      else if (tag_luma)
        pair_x[sample] = reference_word[16*(sample-1) +: 10];
      else
        pair_x[sample] = previous_reference[16*sample +: 10];
      pair_y[sample] = current_word[16*sample +: 10];
      if ((sample & ((1 << tag_step_log) - 1)) != 0) begin
        pair_x[sample] = '0;
        pair_y[sample] = '0;
      end
    end
  end

  // Sums and solver
  logic [2:0][16:0] sum_x;
  logic [2:0][16:0] sum_y;
  logic [2:0][25:0] sum_xy;
  logic [2:0][25:0] sum_xx;
  logic [2:0]       final_sums;

  fit_accumulate u_accumulate (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (rst),
    .stall          (stall),
    .clear          (block_take),
    .pair_valid     (tag_valid & tag_pair),
    .pair_component (tag_component),
    .pair_last      (tag_last),
    .pair_x         (pair_x),
    .pair_y         (pair_y),
    .sum_x          (sum_x),
    .sum_y          (sum_y),
    .sum_xy         (sum_xy),
    .sum_xx         (sum_xx),
    .final_sums     (final_sums)
  );

  fit_solve u_solve (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst        (rst),
    .stall      (stall),
    .clear      (block_take),
    .luma_log   (luma_log),
    .sum_x      (sum_x),
    .sum_y      (sum_y),
    .sum_xy     (sum_xy),
    .sum_xx     (sum_xx),
    .final_sums (final_sums),
    .scale      (solve_scale),
    .offset     (solve_offset),
    .solved     (solved)
  );

  // Pairs for the parameter queue and the search
  logic [2:0][9:0]  scale;
  logic [2:0][15:0] offset;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      scale[component] = unit_pair ? 10'sd64 : solve_scale[component];
      offset[component] = unit_pair ? 16'sd0 : solve_offset[component];
    end
  end

  logic finish;

  assign finish = (state == FINISH) & handoff_free;
  assign param_push = finish & ~stall;
  assign param_data = {hlog, wlog, offset[2], scale[2], offset[1], scale[1], offset[0], scale[0]};

  // One-entry hand-off to the search
  always_ff @(posedge clk) begin
    if (rst)
      start_valid <= 1'b0;
    else if (!stall)
      start_valid <= finish | (start_valid & ~start_ready);
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      start_wlog <= wlog;
      start_hlog <= hlog;
      start_above <= above;
      start_left <= left;
      start_tm <= tm;
      start_slot <= read_slot;
      start_scale <= scale[0];
      start_offset <= offset[0];
      start_mvy <= mvy;
      start_mvx <= mvx;
    end
  end

endmodule
