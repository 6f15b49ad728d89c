// Search fetch and group issue

module search_fetch #(
  parameter int LANE_SAMPLES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stall,
  input  logic                    above_available,
  input  logic                    left_available,
  input  logic [1:0]              width_code,
  input  logic [1:0]              height_code,
  input  logic [3:0]              step,
  input  logic                    round_start,
  input  logic [2:0][5:0]         first_base,
  input  logic [2:0][1:0]         first_select,
  input  logic [1:0]              first_word,
  input  logic [1:0]              first_phase,
  input  logic [3:0]              first_words,
  input  logic [2:0][5:0]         left_base,
  input  logic [2:0][1:0]         left_select,
  input  logic [1:0]              left_word,
  input  logic [1:0]              left_phase,
  input  logic [3:0]              left_words,
  output logic                    window_read,
  output logic [2:0][7:0]         window_address,
  output logic                    template_read,
  output logic [6:0]              template_address,
  output logic                    window_push,
  output logic                    window_push_half,
  output logic [1:0]              window_push_index,
  output logic                    window_pop,
  output logic                    template_push,
  output logic                    template_push_half,
  output logic [1:0]              template_push_index,
  output logic                    template_pop,
  output logic                    active_half,
  output logic [1:0]              window_phase,
  output logic [1:0]              template_phase,
  output logic [2:0][1:0]         bank_select,
  output logic                    left_band,
  output logic                    group_valid,
  output logic                    group_first,
  output logic                    group_last,
  output logic [LANE_SAMPLES-1:0] group_mask,
  output logic                    round_data
);

  // Lines of a round are numbered from 0, the above rows first. Line n uses
  // cache half n mod 2, and the readers may run one line ahead of the lanes.
  logic [5:0] width;
  logic [5:0] height;
  logic [3:0] line_total;

  assign width = width_code[1] ? 6'd32 : (width_code[0] ? 6'd16 : 6'd8);
  assign height = height_code[1] ? 6'd32 : (height_code[0] ? 6'd16 : 6'd8);
  assign line_total = (above_available && left_available) ? 4'd8 : 4'd4;

  // Round state
  logic            round_run;
  logic            round_fresh;
  logic [3:0]      group_line;
  logic [5:0]      group_sample;
  logic [1:0]      start_phase;
  logic [1:0][2:0] window_count;
  logic [1:0][2:0] template_count;
  logic            window_pending;
  logic            window_pending_half;
  logic            template_pending;
  logic            template_pending_half;

  // Left band settings kept for the band change
  logic [2:0][5:0] left_base_q;
  logic [2:0][1:0] left_select_q;
  logic [1:0]      left_word_q;
  logic [1:0]      left_phase_q;
  logic [3:0]      left_words_q;

  always_ff @(posedge clk) begin
    if (!stall && round_start) begin
      left_base_q <= left_base;
      left_select_q <= left_select;
      left_word_q <= left_word;
      left_phase_q <= left_phase;
      left_words_q <= left_words;
    end
  end

  // Window reader
  logic [3:0]      read_line;
  logic [3:0]      read_word;
  logic [2:0][5:0] read_base;
  logic [1:0]      read_start;
  logic [3:0]      read_words;
  logic            read_half;
  logic            read_incoming;
  logic            read_leaving;
  logic            read_room;
  logic            read_last_word;
  logic            read_switch;
  logic [2:0][5:0] rotated_base;
  logic [2:0][5:0] next_base;
  logic [1:0]      next_start;

  assign read_half = read_line[0];
  assign read_incoming = window_pending && (window_pending_half == read_half);
  assign read_leaving = window_pop && (active_half == read_half);
  assign read_room = (window_count[read_half] + 3'(read_incoming)) < (3'd4 + 3'(read_leaving));
  assign window_read = round_run && (read_line < line_total) && (read_line <= group_line + 4'd1) && read_room;
  assign read_last_word = (read_word == read_words - 4'd1);
  assign read_switch = above_available && left_available && (read_line == 4'd3);

  // Step the bank bases down one row
  // The next row of bank 0 is the old row of bank 2 plus one, four bank rows
  // further on, and banks 1 and 2 take the old rows of banks 0 and 1.
  assign rotated_base[0] = read_base[2] + 6'd3;
  assign rotated_base[1] = read_base[0];
  assign rotated_base[2] = read_base[1];
  assign next_base = read_switch ? left_base_q : rotated_base;
  assign next_start = read_switch ? left_word_q : read_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_line <= '0;
      read_word <= '0;
    end else if (!stall) begin
      if (round_start) begin
        read_line <= '0;
        read_word <= '0;
      end else if (window_read && read_last_word) begin
        read_line <= read_line + 4'd1;
        read_word <= '0;
      end else if (window_read) begin
        read_word <= read_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (round_start) begin
        read_base <= first_base;
        read_start <= first_word;
        read_words <= first_words;
        for (int bank = 0; bank < 3; bank++) begin
          window_address[bank] <= {first_base[bank], first_word};
        end
      end else if (window_read && read_last_word) begin
        read_base <= next_base;
        read_start <= next_start;
        read_words <= read_switch ? left_words_q : read_words;
        for (int bank = 0; bank < 3; bank++) begin
          window_address[bank] <= {next_base[bank], next_start};
        end
      end else if (window_read) begin
        for (int bank = 0; bank < 3; bank++) begin
          window_address[bank] <= window_address[bank] + 8'd1;
        end
      end
    end
  end

  // Template reader
  logic [3:0] template_line;
  logic [2:0] template_word;
  logic       template_half;
  logic       template_incoming;
  logic       template_leaving;
  logic       template_room;
  logic       template_left;
  logic [3:0] template_words;
  logic       template_last_word;

  assign template_half = template_line[0];
  assign template_incoming = template_pending && (template_pending_half == template_half);
  assign template_leaving = template_pop && (active_half == template_half);
  assign template_room = (template_count[template_half] + 3'(template_incoming)) < (3'd4 + 3'(template_leaving));
  assign template_read = round_run && (template_line < line_total) && (template_line <= group_line + 4'd1) && template_room;
  assign template_left = !above_available || template_line[2];
  assign template_words = template_left ? height[5:2] : width[5:2];
  assign template_last_word = (4'(template_word) == template_words - 4'd1);
  assign template_address = {1'b0, template_left, template_line[1:0], template_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      template_line <= '0;
      template_word <= '0;
    end else if (!stall) begin
      if (round_start) begin
        template_line <= '0;
        template_word <= '0;
      end else if (template_read && template_last_word) begin
        template_line <= template_line + 4'd1;
        template_word <= '0;
      end else if (template_read) begin
        template_word <= template_word + 3'd1;
      end
    end
  end

  // Group issue
  logic [5:0] group_length;
  logic       group_end;
  logic       group_switch;
  logic [2:0] group_samples;
  logic [2:0] window_need;
  logic [2:0] template_need;
  logic       window_carry;
  logic       template_carry;

  assign active_half = group_line[0];
  assign left_band = !above_available || group_line[2];
  assign group_length = left_band ? height : width;
  assign group_end = (7'(group_sample) + 7'(LANE_SAMPLES)) >= 7'(group_length);
  assign group_switch = above_available && left_available && (group_line == 4'd3);

  // Trim the last group when the lane width does not divide the line
  if (LANE_SAMPLES == 3) begin : g_partial
    assign group_samples = group_end ? 3'(group_length - group_sample) : 3'd3;
    for (genvar sample = 0; sample < LANE_SAMPLES; sample++) begin : g_mask
      assign group_mask[sample] = (group_sample + 6'(sample)) < group_length;
    end
  end else begin : g_whole
    assign group_samples = 3'(LANE_SAMPLES);
    assign group_mask = '1;
  end

  // Count the words the group spans
  // The lanes of a line span two steps past the group, from the first
  // sample in use at the window phase.
  assign window_need = 3'(((5'(window_phase) + 5'(step) + 5'(step) + 5'(group_samples) - 5'd1) >> 2) + 5'd1);
  assign template_need = 3'(((4'(template_phase) + 4'(group_samples) - 4'd1) >> 2) + 4'd1);
  assign group_valid = round_run && (window_count[active_half] >= window_need) && (template_count[active_half] >= template_need);
  assign group_first = (group_line == 4'd0) && (group_sample == 6'd0);
  assign group_last = group_end && (group_line == line_total - 4'd1);
  assign window_carry = (3'(window_phase) + 3'(LANE_SAMPLES)) >= 3'd4;
  assign template_carry = (3'(template_phase) + 3'(LANE_SAMPLES)) >= 3'd4;
  assign window_pop = group_valid && !group_end && window_carry;
  assign template_pop = group_valid && !group_end && template_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_run <= 1'b0;
      group_line <= '0;
      group_sample <= '0;
      window_phase <= '0;
      template_phase <= '0;
    end else if (!stall) begin
      if (round_start) begin
        round_run <= 1'b1;
        group_line <= '0;
        group_sample <= '0;
        window_phase <= first_phase;
        template_phase <= '0;
      end else if (group_valid && group_end) begin
        round_run <= !group_last;
        group_line <= group_line + 4'd1;
        group_sample <= '0;
        window_phase <= group_switch ? left_phase_q : start_phase;
        template_phase <= '0;
      end else if (group_valid) begin
        group_sample <= group_sample + 6'(LANE_SAMPLES);
        window_phase <= window_phase + 2'(LANE_SAMPLES);
        template_phase <= template_phase + 2'(LANE_SAMPLES);
      end
    end
  end

  // Step the bank selects with the line
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (round_start) begin
        start_phase <= first_phase;
        bank_select <= first_select;
      end else if (group_valid && group_end && group_switch) begin
        start_phase <= left_phase_q;
        bank_select <= left_select_q;
      end else if (group_valid && group_end) begin
        for (int slot = 0; slot < 3; slot++) begin
          bank_select[slot] <= (bank_select[slot] == 2'd2) ? 2'd0 : bank_select[slot] + 2'd1;
        end
      end
    end
  end

  // Track cache occupancy
  // A half is emptied when its line ends. No word of that line can still be
  // in flight then, because the last group waits for the last word.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      template_count <= '0;
      window_pending <= 1'b0;
      window_pending_half <= 1'b0;
      template_pending <= 1'b0;
      template_pending_half <= 1'b0;
    end else if (!stall) begin
      for (int half = 0; half < 2; half++) begin
        if (group_valid && group_end && active_half == 1'(half)) begin
          window_count[half] <= '0;
          template_count[half] <= '0;
        end else begin
          window_count[half] <= window_count[half] + 3'(window_push && window_push_half == 1'(half)) - 3'(window_pop && active_half == 1'(half));
          template_count[half] <= template_count[half] + 3'(template_push && template_push_half == 1'(half)) - 3'(template_pop && active_half == 1'(half));
        end
      end
      window_pending <= window_read;
      window_pending_half <= read_half;
      template_pending <= template_read;
      template_pending_half <= template_half;
    end
  end

  // Place returning words
  assign window_push = window_pending;
  assign window_push_half = window_pending_half;
  assign window_push_index = 2'(window_count[window_pending_half] - 3'(window_pop && active_half == window_pending_half));
  assign template_push = template_pending;
  assign template_push_half = template_pending_half;
  assign template_push_index = 2'(template_count[template_pending_half] - 3'(template_pop && active_half == template_pending_half));

  // Flag the first word of a round
  always_ff @(posedge clk) begin
    if (rst) begin
      round_fresh <= 1'b0;
    end else if (!stall) begin
      if (round_start) begin
        round_fresh <= 1'b1;
      end else if (window_pending) begin
        round_fresh <= 1'b0;
      end
    end
  end

  assign round_data = window_pending && round_fresh;

endmodule
