// Search line cache

module line_cache #(
  parameter int DEPTH = 4,
  parameter int WINDOW = 10
) (
  input  logic                   clk,
  input  logic                   stall,
  input  logic                   push,
  input  logic                   push_half,
  input  logic [2:0]             push_index,
  input  logic [3:0][9:0]        push_data,
  input  logic                   pop,
  input  logic                   active_half,
  input  logic [1:0]             offset,
  output logic [WINDOW-1:0][9:0] window
);

  localparam int INDEX_BITS = $clog2(4 * DEPTH);

  logic [1:0][DEPTH-1:0][3:0][9:0] words;
  logic [4*DEPTH-1:0][9:0]          active_samples;

  // Write or shift each word
  // A half works as a queue of DEPTH words, and a pop shifts it down by one.
  // The push index is the word count before the pop, so the shift is the
  // last choice made for each word. The reader never fills a half past
  // DEPTH, so the top word takes a push only without a shift.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic shift;

    assign shift = pop && active_half == half;

    for (genvar index = 0; index < DEPTH; index++) begin : g_word
      logic [3:0][9:0] stored;
      logic            push_here;

      assign push_here = push && push_half == half && push_index == index;

      if (index < DEPTH - 1) begin : g_shift
        logic push_above;

        assign push_above = push && push_half == half && push_index == index + 1;

        always_ff @(posedge clk) begin
          if (!stall) begin
            if (shift) begin
              stored <= push_above ? push_data : words[half][index+1];
            end else if (push_here) begin
              stored <= push_data;
            end
          end
        end
      end else begin : g_top
        always_ff @(posedge clk) begin
          if (!stall && push_here) begin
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
    assign window[sample] = active_samples[INDEX_BITS'(offset) + INDEX_BITS'(sample)];
  end

endmodule
