// Output stream checker

module stream_sink #(
  parameter       NAME  = "stream",
  parameter int   WIDTH = 128
) (
  input  logic             clk,
  input  logic [31:0]      cycle,
  input  logic             restart,
  input  logic             armed,
  input  logic [31:0]      seed,
  input  logic [1:0]       mode,
  input  logic [6:0]       low_percent,
  input  logic [15:0]      long_min,
  input  logic [15:0]      long_max,
  input  logic [15:0]      high_max,
  input  logic             allow,
  input  logic [31:0]      expected_count,
  input  logic [31:0]      packet_length,
  output logic [31:0]      expected_index,
  input  logic [WIDTH-1:0] expected_word,
  output logic [31:0]      packet,
  output logic [31:0]      word,
  output logic             packet_end,
  output logic [31:0]      errors,
  output logic             ready,
  input  logic             valid,
  input  logic [WIDTH-1:0] data
);

  localparam logic [1:0] ALWAYS = 2'd0;
  localparam logic [1:0] RANDOM = 2'd1;
  localparam logic [1:0] BURSTS = 2'd2;

  logic [31:0]      random = 32'h2545_f491;
  logic             pattern = 1'b1;
  logic [15:0]      phase_left = 0;
  logic             held = 1'b0;
  logic             overrun = 1'b0;
  logic [WIDTH-1:0] held_data;
  logic             taken;
  logic [31:0]      long_length;
  logic [31:0]      high_length;

  initial begin
    expected_index = 0;
    packet = 0;
    word = 0;
    errors = 0;
  end

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Drive ready from the pattern and the bench gate
  assign ready = allow && pattern;
  assign taken = valid && ready;
  assign packet_end = taken && (word + 1 >= packet_length);

  assign long_length = {16'd0, long_min} + {9'd0, random[30:8]} % ({16'd0, long_max} - {16'd0, long_min} + 1);
  assign high_length = 1 + {9'd0, random[30:8]} % {16'd0, high_max};

  // Draw the ready pattern
  always @(posedge clk) begin
    random <= restart ? scramble(seed ^ 32'h85eb_ca6b) : scramble(random);

    case (mode)
      RANDOM: pattern <= (random % 100) >= low_percent;
      BURSTS: begin
        if (phase_left == 0) begin
          pattern <= !pattern;
          if (pattern && random[31]) begin
            phase_left <= {13'd0, random[2:0]} + 1;
          end else if (pattern) begin
            phase_left <= long_length[15:0];
          end else begin
            phase_left <= high_length[15:0];
          end
        end else begin
          phase_left <= phase_left - 1;
        end
      end
      default: pattern <= 1'b1;
    endcase
  end

  // Check every beat in order
  always @(posedge clk) begin
    if (restart) begin
      expected_index <= 0;
      packet <= 0;
      word <= 0;
      held <= 1'b0;
      overrun <= 1'b0;
    end else if (armed) begin
      if ($isunknown(valid)) begin
        $display("ERROR cycle %0d: %0s_valid is unknown", cycle, NAME);
        errors <= errors + 1;
      end

      if (held && (valid !== 1'b1 || data !== held_data)) begin
        $display("ERROR cycle %0d: %0s beat of block %0d word %0d dropped or changed before it was taken",
                 cycle, NAME, packet, word);
        errors <= errors + 1;
      end

      if (valid === 1'b1 && expected_index >= expected_count) begin
        if (!overrun) begin
          $display("ERROR cycle %0d: %0s_valid high beyond the %0d expected words (got %h)",
                   cycle, NAME, expected_count, data);
        end
        overrun <= 1'b1;
        errors <= errors + 1;
      end else if (taken) begin
        if (data !== expected_word) begin
          $display("ERROR cycle %0d: %0s block %0d word %0d expected %h got %h",
                   cycle, NAME, packet, word, expected_word, data);
          errors <= errors + 1;
        end
      end

      held <= valid === 1'b1 && !ready;
      held_data <= data;

      if (taken) begin
        expected_index <= expected_index + 1;
        if (packet_end) begin
          packet <= packet + 1;
          word <= 0;
        end else begin
          word <= word + 1;
        end
      end
    end
  end

endmodule
