// Input stream driver

module stream_source #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             restart,
  input  logic             offer_spare,
  input  logic [31:0]      seed,
  input  logic [6:0]       gap_percent,
  input  logic [31:0]      limit,
  output logic [31:0]      fetch_index,
  input  logic [WIDTH-1:0] fetch_word,
  output logic [31:0]      taken,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  logic [31:0] next_index = 0;
  logic [31:0] random = 32'h1234_5678;
  logic        offer;
  logic        spare;

  initial begin
    taken = 0;
    valid = 0;
    data = '0;
  end

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Fetch the word for the output register
  assign spare = offer_spare && !restart && next_index >= limit;
  assign fetch_index = restart || spare ? 32'd0 : next_index;

  assign offer = (fetch_index < limit) && (restart || spare || (random % 100) >= gap_percent);

  // Offer beats in order, holding each until taken
  always @(posedge clk) begin
    random <= restart ? scramble(seed ^ 32'h9e37_79b9) : scramble(random);

    if (restart) begin
      taken <= 0;
    end else if (valid && ready) begin
      taken <= taken + 1;
    end

    if (restart || !valid || ready) begin
      if (spare) begin
        valid <= 1'b1;
        data <= fetch_word;
      end else if (offer) begin
        valid <= 1'b1;
        data <= fetch_word;
        next_index <= fetch_index + 1;
      end else begin
        valid <= 1'b0;
        next_index <= fetch_index;
      end
    end
  end

endmodule
