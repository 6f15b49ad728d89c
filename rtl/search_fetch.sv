// Search fetch and group issue

module search_fetch #(
  parameter int LANE_SAMPLES = 2,
  parameter int WINDOW_DEPTH = 4,
  parameter int TEMPLATE_DEPTH = 2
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
  output logic [2:0]              window_push_index,
  output logic                    window_pop,
  output logic                    template_push,
  output logic                    template_push_half,
  output logic [2:0]              template_push_index,
  output logic                    template_pop,
  output logic                    active_half,
  output logic [1:0]              window_phase,
  output logic [2:0][1:0]         bank_phase,
  output logic [1:0]              template_phase,
  output logic [2:0][1:0]         bank_select,
  output logic                    left_band,
  output logic                    group_valid,
  output logic                    group_first,
  output logic                    group_last,
  output logic [LANE_SAMPLES-1:0] group_mask,
  output logic                    round_data
);

  // Lines of a round are numbered from 0, the above rows first, and line n
  // uses cache half n mod 2.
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

  // Hand lines to the cache halves
  // A line goes to the half of its parity as soon as that half has emptied,
  // so its first words are read while the line before it is still in use.
  logic [3:0]      assigned_line;
  logic [2:0][5:0] assigned_base;
  logic [1:0]      assigned_start;
  logic [3:0]      assigned_words;
  logic [3:0]      line;
  logic            line_switch;
  logic            line_ready;
  logic            line_half;
  logic            line_left;
  logic [2:0][5:0] line_base;
  logic [1:0]      line_start;
  logic [3:0]      line_words;
  logic [2:0][5:0] rotated_base;

  assign line = assigned_line + 4'd1;
  assign line_half = line[0];
  assign line_left = !above_available || line[2];
  assign line_switch = above_available && left_available && (line == 4'd4);
  assign line_ready = round_run && (line < line_total) && (assigned_line <= group_line);

  // Step the bank bases down one row
  // The next row of bank 0 is the old row of bank 2 plus one, four bank rows
  // further on, and banks 1 and 2 take the old rows of banks 0 and 1.
  assign rotated_base[0] = assigned_base[2] + 6'd3;
  assign rotated_base[1] = assigned_base[0];
  assign rotated_base[2] = assigned_base[1];
  assign line_base = line_switch ? left_base_q : rotated_base;
  assign line_start = line_switch ? left_word_q : assigned_start;
  assign line_words = line_switch ? left_words_q : assigned_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      assigned_line <= '0;
    end else if (!stall) begin
      if (round_start) begin
        assigned_line <= '0;
      end else if (line_ready) begin
        assigned_line <= line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (round_start) begin
        assigned_base <= first_base;
        assigned_start <= first_word;
        assigned_words <= first_words;
      end else if (line_ready) begin
        assigned_base <= line_base;
        assigned_start <= line_start;
        assigned_words <= line_words;
      end
    end
  end

  // Load a line into a reader
  // The round start hands line 0 to half 0, and later lines come from the
  // sequencer.
  logic            load;
  logic            load_half;
  logic            load_left;
  logic [1:0]      load_index;
  logic [2:0][5:0] load_base;
  logic [1:0]      load_start;
  logic [3:0]      load_words;

  assign load = round_start || line_ready;
  assign load_half = round_start ? 1'b0 : line_half;
  assign load_left = round_start ? !above_available : line_left;
  assign load_index = round_start ? 2'd0 : line[1:0];
  assign load_base = round_start ? first_base : line_base;
  assign load_start = round_start ? first_word : line_start;
  assign load_words = round_start ? first_words : line_words;

  // Read per cache half
  // The half of the line in use reads first, the other half takes the
  // cycles it leaves.
  logic [1:0][3:0]      window_left;
  logic [1:0][2:0][7:0] window_pointer;
  logic [1:0]           window_ready;
  logic                 window_half;
  logic [1:0][3:0]      template_left;
  logic [1:0][6:0]      template_pointer;
  logic [1:0]           template_ready;
  logic                 template_half;

  for (genvar half = 0; half < 2; half++) begin : g_reader
    logic window_room;
    logic template_room;
    logic load_here;

    assign window_room = (window_count[half] + 3'(window_push && window_push_half == 1'(half))) < (3'(WINDOW_DEPTH) + 3'(window_pop && active_half == 1'(half)));
    assign template_room = (template_count[half] + 3'(template_push && template_push_half == 1'(half))) < (3'(TEMPLATE_DEPTH) + 3'(template_pop && active_half == 1'(half)));
    assign window_ready[half] = (window_left[half] != '0) && window_room;
    assign template_ready[half] = (template_left[half] != '0) && template_room;
    assign load_here = load && load_half == 1'(half);

    always_ff @(posedge clk) begin
      if (rst) begin
        window_left[half] <= '0;
        template_left[half] <= '0;
      end else if (!stall) begin
        if (load_here) begin
          window_left[half] <= load_words;
          template_left[half] <= load_left ? height[5:2] : width[5:2];
        end else begin
          window_left[half] <= window_left[half] - 4'(window_read && window_half == 1'(half));
          template_left[half] <= template_left[half] - 4'(template_read && template_half == 1'(half));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        if (load_here) begin
          template_pointer[half] <= {1'b0, load_left, load_index, 3'd0};
          for (int bank = 0; bank < 3; bank++) begin
            window_pointer[half][bank] <= {load_base[bank], load_start};
          end
        end else begin
          if (window_read && window_half == 1'(half)) begin
            for (int bank = 0; bank < 3; bank++) begin
              window_pointer[half][bank] <= window_pointer[half][bank] + 8'd1;
            end
          end
          if (template_read && template_half == 1'(half)) begin
            template_pointer[half] <= template_pointer[half] + 7'd1;
          end
        end
      end
    end
  end

  assign window_half = window_ready[active_half] ? active_half : !active_half;
  assign window_read = window_ready[0] || window_ready[1];
  assign window_address = window_pointer[window_half];
  assign template_half = template_ready[active_half] ? active_half : !active_half;
  assign template_read = template_ready[0] || template_ready[1];
  assign template_address = template_pointer[template_half];

  // Group issue
  logic [5:0] group_length;
  logic       group_end;
  logic       group_switch;
  logic [2:0] group_samples;
  logic [2:0] window_need;
  logic [2:0] template_need;
  logic [1:0] window_enough;
  logic [1:0] template_enough;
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
  assign window_enough[0] = window_count[0] >= window_need;
  assign window_enough[1] = window_count[1] >= window_need;
  assign template_enough[0] = template_count[0] >= template_need;
  assign template_enough[1] = template_count[1] >= template_need;
  assign group_valid = round_run && window_enough[active_half] && template_enough[active_half];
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

  // Copy the window phase once per bank
  // The phase selects the window in every bank's line cache, which feeds all nine lanes. One register per bank
  // keeps each copy's load to one bank's selects, and keep stops synthesis from merging the equal registers.
  logic [1:0] window_phase_next;

  always_comb begin
    window_phase_next = window_phase;
    if (round_start)
      window_phase_next = first_phase;
    else if (group_valid && group_end)
      window_phase_next = group_switch ? left_phase_q : start_phase;
    else if (group_valid)
      window_phase_next = window_phase + 2'(LANE_SAMPLES);
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank_phase
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        bank_phase[bank] <= '0;
      else if (!stall)
        bank_phase[bank] <= window_phase_next;
    end

    // Every copy holds the phase
    always_ff @(posedge clk) begin
      if (!rst)
        assert (bank_phase[bank] == window_phase);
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
      window_pending_half <= window_half;
      template_pending <= template_read;
      template_pending_half <= template_half;
    end
  end

  // Place returning words
  assign window_push = window_pending;
  assign window_push_half = window_pending_half;
  assign window_push_index = window_count[window_pending_half];
  assign template_push = template_pending;
  assign template_push_half = template_pending_half;
  assign template_push_index = template_count[template_pending_half];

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
