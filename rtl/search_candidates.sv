// Search next round candidates

module search_candidates (
  input  logic                 clk,
  input  logic                 stall,
  input  logic signed [3:0]    centre_row,
  input  logic signed [3:0]    centre_column,
  input  logic [3:0]           step,
  input  logic [1:0]           width_code,
  input  logic [1:0]           height_code,
  output logic [2:0][2:0][5:0] above_base,
  output logic [2:0][2:0][1:0] above_select,
  output logic [2:0][1:0]      above_word,
  output logic [2:0][1:0]      above_phase,
  output logic [2:0][3:0]      above_words,
  output logic [2:0][2:0][5:0] left_base,
  output logic [2:0][2:0][1:0] left_select,
  output logic [2:0][1:0]      left_word,
  output logic [2:0][1:0]      left_phase,
  output logic [2:0][3:0]      left_words
);

  // Every output is indexed by the candidate, 0 for one step back, 1 for
  // the centre and 2 for one step on. A base is the word address of a bank's
  // line in units of four words, and a select names the bank of each slot.
  logic signed [6:0] step_value;
  logic signed [6:0] next_value;
  logic [5:0]        width;
  logic [5:0]        height;

  assign step_value = 7'(step);
  assign next_value = 7'(step >> 1);
  assign width = width_code[1] ? 6'd32 : (width_code[0] ? 6'd16 : 6'd8);
  assign height = height_code[1] ? 6'd32 : (height_code[0] ? 6'd16 : 6'd8);

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_candidate
    logic signed [6:0] above_centre;
    logic signed [6:0] left_centre;
    logic [2:0][5:0]   above_line;
    logic [2:0][5:0]   left_line;
    logic [3:0]        above_start;
    logic [3:0]        left_start;

    // Place the centre lines and first samples
    assign above_centre = 7'sd7 + 7'(centre_row) + 7'(candidate - 1) * step_value;
    assign left_centre = 7'sd25 + 7'(centre_column) + 7'(candidate - 1) * step_value;

    always_ff @(posedge clk) begin
      if (!stall) begin
        above_start <= 4'(7'sd7 + 7'(centre_column) + 7'(candidate - 1) * step_value - next_value);
        left_start <= 4'(7'sd7 + 7'(centre_row) + 7'(candidate - 1) * step_value - next_value);
      end
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_line
      always_ff @(posedge clk) begin
        if (!stall) begin
          above_line[slot] <= 6'(above_centre + 7'(slot - 1) * next_value);
          left_line[slot] <= 6'(left_centre + 7'(slot - 1) * next_value);
        end
      end
    end

    // Split the lines into bank and base
    search_bank_map u_above_map (
      .clk    (clk),
      .stall  (stall),
      .line   (above_line),
      .base   (above_base[candidate]),
      .select (above_select[candidate])
    );

    search_bank_map u_left_map (
      .clk    (clk),
      .stall  (stall),
      .line   (left_line),
      .base   (left_base[candidate]),
      .select (left_select[candidate])
    );

    // Count the words each line needs
    always_ff @(posedge clk) begin
      if (!stall) begin
        above_word[candidate] <= above_start[3:2];
        above_phase[candidate] <= above_start[1:0];
        above_words[candidate] <= 4'(((6'(above_start[1:0]) + 6'(next_value) + 6'(next_value) + width - 6'd1) >> 2) + 6'd1);
        left_word[candidate] <= left_start[3:2];
        left_phase[candidate] <= left_start[1:0];
        left_words[candidate] <= 4'(((6'(left_start[1:0]) + 6'(next_value) + 6'(next_value) + height - 6'd1) >> 2) + 6'd1);
      end
    end
  end

endmodule
