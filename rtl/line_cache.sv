// Search line cache

module line_cache #(
  parameter int WINDOW = 10
) (
  input  logic                   clk,
  input  logic                   stall,
  input  logic                   push,
  input  logic                   push_half,
  input  logic [1:0]             push_index,
  input  logic [3:0][9:0]        push_data,
  input  logic                   pop,
  input  logic                   active_half,
  input  logic [1:0]             offset,
  output logic [WINDOW-1:0][9:0] window
);

  logic [1:0][3:0][3:0][9:0] words;
  logic [15:0][9:0]          active_samples;

  // Write or shift each word
  // A half works as a four-word queue. A popped word shifts out at index 0,
  // and a word pushed in the same cycle lands one index lower.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar index = 0; index < 4; index++) begin : g_word
      logic [3:0][9:0] stored;

      if (index < 3) begin : g_shift
        always_ff @(posedge clk) begin
          if (!stall) begin
            if (push && push_half == half && push_index == index) begin
              stored <= push_data;
            end else if (pop && active_half == half) begin
              stored <= words[half][index+1];
            end
          end
        end
      end else begin : g_last
        always_ff @(posedge clk) begin
          if (!stall && push && push_half == half && push_index == index) begin
            stored <= push_data;
          end
        end
      end

      assign words[half][index] = stored;
    end
  end

  // Align the window to the first sample in use
  assign active_samples = words[active_half];

  for (genvar sample = 0; sample < WINDOW; sample++) begin : g_window
    assign window[sample] = active_samples[4'(offset) + 4'(sample)];
  end

endmodule
