// Window packet loader

module win_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,

  input  logic         block_valid,
  input  logic [1:0]   block_wlog,
  input  logic [1:0]   block_hlog,
  input  logic         block_set,
  output logic         block_take,
  output logic         block_done,

  output logic [2:0]   write_en,
  output logic         write_set,
  output logic [23:0]  write_addr,
  output logic [191:0] write_data
);

  typedef struct packed {
    logic [5:0] line;
    logic [3:0] word;
    logic [1:0] bank;
    logic [7:0] base;
  } position_t;

  logic       active;
  logic       draining;
  logic [1:0] wlog;
  logic [1:0] hlog;
  logic [7:0] beats_left;
  position_t  position;

  // Last word index of a window line
  function automatic logic [3:0] last_word(input logic [5:0] line, input logic [1:0] wlog_in, input logic [1:0] hlog_in);
    logic [1:0] size_log;
    if (line < 6'd18)
      size_log = wlog_in;
    else
      size_log = hlog_in;
    if (line >= 6'd36)
      last_word = (4'd1 << ((line[0] == 1'b0) ? wlog_in : hlog_in)) - 4'd1;
    else if (size_log == 2'd0)
      last_word = 4'd5;
    else if (size_log == 2'd1)
      last_word = 4'd7;
    else
      last_word = 4'd11;
  endfunction

  // Step to the next word, line by line across the banks
  function automatic position_t advance(input position_t current, input logic [1:0] wlog_in, input logic [1:0] hlog_in);
    advance = current;
    if (current.word == last_word(current.line, wlog_in, hlog_in)) begin
      advance.line = current.line + 1'b1;
      advance.word = '0;
      if (current.bank == 2'd2) begin
        advance.bank = 2'd0;
        advance.base = current.base + 8'd12;
      end else begin
        advance.bank = current.bank + 1'b1;
      end
    end else begin
      advance.word = current.word + 1'b1;
    end
  endfunction

  position_t second;
  position_t after_beat;

  assign second = advance(position, wlog, hlog);
  assign after_beat = advance(second, wlog, hlog);

  logic accept;

  assign accept = win_valid & win_ready;

  // Packet length in beats
  logic [7:0] packet_beats;
  logic [4:0] width_line_words;
  logic [4:0] height_line_words;

  always_comb begin
    case (block_wlog)
      2'd0: width_line_words = 5'd6;
      2'd1: width_line_words = 5'd8;
      default: width_line_words = 5'd12;
    endcase
    case (block_hlog)
      2'd0: height_line_words = 5'd6;
      2'd1: height_line_words = 5'd8;
      default: height_line_words = 5'd12;
    endcase
  end

  assign packet_beats = 8'd9 * {3'b0, width_line_words + height_line_words} + (8'd1 << block_wlog) + (8'd1 << block_hlog);

  // Write queues
  logic [3:0] occupancy [3];
  logic [2:0] queue_empty;

  for (genvar bank = 0; bank < 3; bank++) begin : g_queue
    win_queue u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .first_here   (position.bank == bank[1:0]),
      .second_here  (second.bank == bank[1:0]),
      .push_first   (accept & (position.bank == bank[1:0])),
      .push_second  (accept & (second.bank == bank[1:0])),
      .first_addr   (position.base + {4'b0, position.word}),
      .second_addr  (second.base + {4'b0, second.word}),
      .first_data   (win_data[63:0]),
      .second_data  (win_data[127:64]),
      .occupancy    (occupancy[bank]),
      .write_en     (write_en[bank]),
      .write_addr   (write_addr[8*bank +: 8]),
      .write_data   (write_data[64*bank +: 64])
    );

    assign queue_empty[bank] = occupancy[bank] == 4'd0;
  end

  assign block_take = block_valid & ~active;

  always_ff @(posedge clk) begin
    if (block_take) begin
      wlog <= block_wlog;
      hlog <= block_hlog;
      write_set <= block_set;
    end
  end

  // Packet progress
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      draining <= 1'b0;
      beats_left <= '0;
      position <= '0;
      block_done <= 1'b0;
    end else begin
      block_done <= draining & (&queue_empty);

      if (block_take) begin
        active <= 1'b1;
        beats_left <= packet_beats;
        position <= '0;
      end else if (accept) begin
        beats_left <= beats_left - 1'b1;
        position <= after_beat;
        draining <= beats_left == 8'd1;
      end else if (draining & (&queue_empty)) begin
        active <= 1'b0;
        draining <= 1'b0;
      end
    end
  end

  // Room for the next beat: two words in the current bank, one in the next
  logic [3:0] occupancy_idle [3];
  logic [3:0] occupancy_taken [3];
  logic       room_idle;
  logic       room_taken;
  logic [1:0] next_bank_idle;
  logic [1:0] next_bank_taken;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      occupancy_idle[bank] = occupancy[bank] - {3'b0, ~queue_empty[bank]};
      occupancy_taken[bank] = occupancy_idle[bank] + {3'b0, position.bank == bank[1:0]} + {3'b0, second.bank == bank[1:0]};
    end
    next_bank_idle = (position.bank == 2'd2) ? 2'd0 : position.bank + 1'b1;
    next_bank_taken = (after_beat.bank == 2'd2) ? 2'd0 : after_beat.bank + 1'b1;
    room_idle = (occupancy_idle[position.bank] <= 4'd6) & (occupancy_idle[next_bank_idle] <= 4'd7);
    room_taken = (occupancy_taken[after_beat.bank] <= 4'd6) & (occupancy_taken[next_bank_taken] <= 4'd7);
  end

  logic ready_idle;
  logic ready_taken;

  assign ready_idle = block_take | (active & ~draining & room_idle);
  assign ready_taken = (beats_left != 8'd1) & room_taken;

  always_ff @(posedge clk) begin
    if (port_rst | rst)
      win_ready <= 1'b0;
    else
      win_ready <= accept ? ready_taken : ready_idle;
  end

endmodule
