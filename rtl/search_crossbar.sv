// Search bank crossbar

module search_crossbar #(
  parameter int LANE_SAMPLES = 2,
  localparam int WINDOW = 8 + LANE_SAMPLES
) (
  input  logic [2:0][WINDOW-1:0][9:0]       bank_window,
  input  logic [2:0][1:0]                   bank_select,
  input  logic [1:0]                        stride,
  input  logic                              left_band,
  output logic [8:0][LANE_SAMPLES-1:0][9:0] lane_reference
);

  logic [2:0][WINDOW-1:0][9:0] slot_window;

  // Route each bank to its slot
  // Slot 0 holds the line at minus one step, slot 2 the line at plus one.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign slot_window[slot] = bank_window[bank_select[slot]];
  end

  // Pick the samples at a lane position
  // Position 1 lies one step into the window and position 2 two steps. The
  // stride flags a step of 4 in bit 1 and a step of 2 in bit 0.
  function automatic logic [9:0] pick(input logic [WINDOW-1:0][9:0] window, input int position, input int sample, input logic [1:0] step_flags);
    logic [9:0] chosen;
    if (step_flags[1]) begin
      chosen = window[4*position+sample];
    end else if (step_flags[0]) begin
      chosen = window[2*position+sample];
    end else begin
      chosen = window[position+sample];
    end
    return chosen;
  endfunction

  // Select per lane
  // In the above band a lane row shares a line and a lane column a position.
  // The left band swaps the two.
  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      for (genvar sample = 0; sample < LANE_SAMPLES; sample++) begin : g_sample
        if (row == 0 && column == 0) begin : g_corner
          assign lane_reference[3*row+column][sample] = slot_window[0][sample];
        end else if (row == column) begin : g_diagonal
          assign lane_reference[3*row+column][sample] = pick(slot_window[row], column, sample, stride);
        end else begin : g_mixed
          logic [9:0] above_sample;
          logic [9:0] left_sample;

          if (column == 0) begin : g_above_first
            assign above_sample = slot_window[row][sample];
          end else begin : g_above_step
            assign above_sample = pick(slot_window[row], column, sample, stride);
          end

          if (row == 0) begin : g_left_first
            assign left_sample = slot_window[column][sample];
          end else begin : g_left_step
            assign left_sample = pick(slot_window[column], row, sample, stride);
          end

          assign lane_reference[3*row+column][sample] = left_band ? left_sample : above_sample;
        end
      end
    end
  end

endmodule
