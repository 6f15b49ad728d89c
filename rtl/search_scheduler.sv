// Search round scheduler

module search_scheduler (
  input  logic            clk,
  input  logic            rst,
  input  logic            stall,
  input  logic            start_valid,
  output logic            start_ready,
  input  logic [1:0]      start_wlog,
  input  logic [1:0]      start_hlog,
  input  logic            start_above,
  input  logic            start_left,
  input  logic            start_tm,
  input  logic            winner_valid,
  input  logic [1:0]      winner_row,
  input  logic [1:0]      winner_column,
  output logic            block_take,
  output logic            above_available,
  output logic            left_available,
  output logic [1:0]      width_code,
  output logic [1:0]      height_code,
  output logic [3:0]      step,
  output logic            round_start,
  output logic [2:0][5:0] first_base,
  output logic [2:0][1:0] first_select,
  output logic [1:0]      first_word,
  output logic [1:0]      first_phase,
  output logic [3:0]      first_words,
  output logic [2:0][5:0] left_base,
  output logic [2:0][1:0] left_select,
  output logic [1:0]      left_word,
  output logic [1:0]      left_phase,
  output logic [3:0]      left_words,
  output logic            done_valid,
  output logic [3:0]      done_dy,
  output logic [3:0]      done_dx
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    SEARCH,
    DONE
  } state_t;

  state_t            state;
  logic [1:0]        prepare_count;
  logic signed [3:0] centre_row;
  logic signed [3:0] centre_column;
  logic              skip;
  logic              prepare_done;
  logic              next_go;
  logic [1:0]        choice_row;
  logic [1:0]        choice_column;
  logic signed [3:0] next_row;
  logic signed [3:0] next_column;

  // A block starts as a round of step 8 whose winner is the centre, so the
  // first round of step 4 is set up by the same path as the later ones.
  assign start_ready = (state == IDLE);
  assign block_take = start_valid && start_ready && !stall;
  assign skip = !start_tm || (!start_above && !start_left);
  assign prepare_done = (state == PREPARE) && (prepare_count == 2'd2);
  assign next_go = prepare_done || winner_valid;
  assign choice_row = winner_valid ? winner_row : 2'd1;
  assign choice_column = winner_valid ? winner_column : 2'd1;
  assign round_start = next_go && !step[0];
  assign done_valid = (state == DONE) && !stall;
  assign done_dy = centre_row;
  assign done_dx = centre_column;

  // Move the centre to the winner
  always_comb begin
    if (choice_row == 2'd0) begin
      next_row = centre_row - $signed(step);
    end else if (choice_row == 2'd2) begin
      next_row = centre_row + $signed(step);
    end else begin
      next_row = centre_row;
    end
  end

  always_comb begin
    if (choice_column == 2'd0) begin
      next_column = centre_column - $signed(step);
    end else if (choice_column == 2'd2) begin
      next_column = centre_column + $signed(step);
    end else begin
      next_column = centre_column;
    end
  end

  // Block and round state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      prepare_count <= '0;
      step <= 4'd8;
    end else if (!stall) begin
      case (state)
        IDLE: begin
          if (block_take && skip) begin
            state <= DONE;
          end else if (block_take) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (prepare_done) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (winner_valid && step[0]) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
      endcase

      if (block_take) begin
        prepare_count <= '0;
        step <= 4'd8;
      end else begin
        prepare_count <= prepare_count + 2'd1;
      end

      if (round_start) begin
        step <= step >> 1;
      end
    end
  end

  // Block settings and centre
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (block_take) begin
        above_available <= start_above;
        left_available <= start_left;
        width_code <= start_wlog;
        height_code <= start_hlog;
        centre_row <= '0;
        centre_column <= '0;
      end else if (next_go) begin
        centre_row <= next_row;
        centre_column <= next_column;
      end
    end
  end

  // Next round line candidates
  logic [2:0][2:0][5:0] above_base_candidate;
  logic [2:0][2:0][1:0] above_select_candidate;
  logic [2:0][1:0]      above_word_candidate;
  logic [2:0][1:0]      above_phase_candidate;
  logic [2:0][3:0]      above_words_candidate;
  logic [2:0][2:0][5:0] left_base_candidate;
  logic [2:0][2:0][1:0] left_select_candidate;
  logic [2:0][1:0]      left_word_candidate;
  logic [2:0][1:0]      left_phase_candidate;
  logic [2:0][3:0]      left_words_candidate;

  search_candidates u_candidates (
    .clk           (clk),
    .stall         (stall),
    .centre_row    (centre_row),
    .centre_column (centre_column),
    .step          (step),
    .width_code    (width_code),
    .height_code   (height_code),
    .above_base    (above_base_candidate),
    .above_select  (above_select_candidate),
    .above_word    (above_word_candidate),
    .above_phase   (above_phase_candidate),
    .above_words   (above_words_candidate),
    .left_base     (left_base_candidate),
    .left_select   (left_select_candidate),
    .left_word     (left_word_candidate),
    .left_phase    (left_phase_candidate),
    .left_words    (left_words_candidate)
  );

  // Choose the first lines of the next round
  // The above band takes its line from the winner row and its position from
  // the winner column. The left band takes them the other way round.
  assign left_base = left_base_candidate[choice_column];
  assign left_select = left_select_candidate[choice_column];
  assign left_word = left_word_candidate[choice_row];
  assign left_phase = left_phase_candidate[choice_row];
  assign left_words = left_words_candidate[choice_row];
  assign first_base = above_available ? above_base_candidate[choice_row] : left_base;
  assign first_select = above_available ? above_select_candidate[choice_row] : left_select;
  assign first_word = above_available ? above_word_candidate[choice_column] : left_word;
  assign first_phase = above_available ? above_phase_candidate[choice_column] : left_phase;
  assign first_words = above_available ? above_words_candidate[choice_column] : left_words;

endmodule
