// Search read data capture

module search_read_capture (
  input  logic            clk,
  input  logic            rst,
  input  logic            read_taken,
  input  logic [3:0][9:0] read_data,
  output logic [3:0][9:0] data
);

  // These registers run free of the stall, so a word that returns in a
  // stalled cycle is kept for the cycle in which the read stage resumes.
  logic            fresh;
  logic [3:0][9:0] captured;

  // Note a word returning this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else begin
      fresh <= read_taken;
    end
  end

  // Keep the returned word
  always_ff @(posedge clk) begin
    if (fresh) begin
      captured <= read_data;
    end
  end

  assign data = fresh ? read_data : captured;

endmodule
