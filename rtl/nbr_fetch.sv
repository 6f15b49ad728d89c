// Neighbor packet writer

module nbr_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [127:0] nbr_data,

  input  logic         block_valid,
  input  logic [1:0]   block_wlog,
  input  logic [1:0]   block_hlog,
  input  logic         block_slot,
  output logic         block_take,
  output logic         block_done,

  output logic         write_en,
  output logic         write_slot,
  output logic [6:0]   write_addr,
  output logic [63:0]  write_data
);

  logic       active;
  logic [1:0] wlog;
  logic [1:0] hlog;
  logic [5:0] beats_left;
  logic [1:0] buffered;
  logic [127:0] beat;
  logic [3:0] line;
  logic [2:0] word;

  logic accept;
  logic last_word;

  assign block_take = block_valid & ~active;
  assign accept = nbr_valid & nbr_ready;

  // Last word of each line: four rows, four columns, then the chroma lines
  logic [2:0] last_in_line;

  always_comb begin
    if (line < 4'd4)
      last_in_line = (3'd2 << wlog) - 3'd1;
    else if (line < 4'd8)
      last_in_line = (3'd2 << hlog) - 3'd1;
    else if (line[0] == 1'b0)
      last_in_line = (3'd1 << wlog) - 3'd1;
    else
      last_in_line = (3'd1 << hlog) - 3'd1;
  end

  // Slot word address of each line
  logic [6:0] line_base;

  always_comb begin
    if (line < 4'd8)
      line_base = {1'b0, line[2:0], 3'b000};
    else
      line_base = 7'd64 + {3'b0, line[1:0], 2'b00};
  end

  assign write_en = buffered != 2'd0;
  assign write_addr = line_base + {4'b0, word};
  assign write_data = (buffered == 2'd2) ? beat[63:0] : beat[127:64];
  assign last_word = (line == 4'd11) & (word == last_in_line) & (buffered == 2'd1) & (beats_left == 6'd0);

  // Packet length in beats is (W + H) * 5 / 8
  logic [5:0] packet_beats;

  always_comb begin
    case ({block_wlog, block_hlog})
      4'b0000: packet_beats = 6'd10;
      4'b0001: packet_beats = 6'd15;
      4'b0010: packet_beats = 6'd25;
      4'b0100: packet_beats = 6'd15;
      4'b0101: packet_beats = 6'd20;
      4'b0110: packet_beats = 6'd30;
      4'b1000: packet_beats = 6'd25;
      4'b1001: packet_beats = 6'd30;
      default: packet_beats = 6'd40;
    endcase
  end

  always_ff @(posedge clk) begin
    if (block_take) begin
      wlog <= block_wlog;
      hlog <= block_hlog;
      write_slot <= block_slot;
    end
  end

  // Packet progress
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beats_left <= '0;
      buffered <= '0;
      line <= '0;
      word <= '0;
      block_done <= 1'b0;
    end else begin
      block_done <= last_word;

      if (block_take) begin
        active <= 1'b1;
        beats_left <= packet_beats;
        line <= '0;
        word <= '0;
      end else if (last_word) begin
        active <= 1'b0;
      end

      if (accept) begin
        buffered <= 2'd2;
        beats_left <= beats_left - 1'b1;
      end else if (write_en) begin
        buffered <= buffered - 1'b1;
      end

      if (write_en) begin
        if (word == last_in_line) begin
          word <= '0;
          line <= line + 1'b1;
        end else begin
          word <= word + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      beat <= nbr_data;
  end

  // A beat is taken every second cycle, as the slot writes one word a cycle
  logic more_beats;

  always_comb begin
    if (block_take)
      more_beats = 1'b1;
    else if (accept)
      more_beats = beats_left != 6'd1;
    else
      more_beats = active & (beats_left != 6'd0);
  end

  always_ff @(posedge clk) begin
    if (port_rst | rst)
      nbr_ready <= 1'b0;
    else
      nbr_ready <= more_beats & ~accept;
  end

endmodule
