// Command decode and block queue

module cmd_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        nbr_block_valid,
  output logic [1:0]  nbr_block_wlog,
  output logic [1:0]  nbr_block_hlog,
  output logic        nbr_block_slot,
  input  logic        nbr_block_take,
  input  logic        nbr_block_done,

  output logic        win_block_valid,
  output logic [1:0]  win_block_wlog,
  output logic [1:0]  win_block_hlog,
  output logic        win_block_set,
  input  logic        win_block_take,
  input  logic        win_block_done,

  output logic        fit_block_valid,
  output logic [1:0]  fit_block_wlog,
  output logic [1:0]  fit_block_hlog,
  output logic        fit_block_above,
  output logic        fit_block_left,
  output logic        fit_block_lic,
  output logic        fit_block_tm,
  output logic [15:0] fit_block_mvy,
  output logic [15:0] fit_block_mvx,
  output logic        fit_block_slot,
  input  logic        fit_block_take,

  input  logic        release_valid,
  input  logic        release_slot
);

  // Picture and slice settings
  logic        pic_lic_enable;
  logic        pic_tm_enable;
  logic [12:0] slice_y0;
  logic        lic_enable;
  logic        tm_enable;

  logic       accept;
  logic [1:0] cmd_type;

  assign accept = cmd_valid & cmd_ready;
  assign cmd_type = cmd_data[63:62];

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_lic_enable <= 1'b0;
      pic_tm_enable <= 1'b0;
      slice_y0 <= '0;
      lic_enable <= 1'b0;
      tm_enable <= 1'b0;
    end else if (accept && cmd_type == 2'd1) begin
      pic_lic_enable <= cmd_data[0];
      pic_tm_enable <= cmd_data[1];
    end else if (accept && cmd_type == 2'd2) begin
      slice_y0 <= cmd_data[12:0];
      lic_enable <= cmd_data[16];
      tm_enable <= cmd_data[17];
    end
  end

  // Decode a block command
  logic        push;
  logic [1:0]  new_wlog;
  logic [1:0]  new_hlog;
  logic        new_above;
  logic        new_left;

  assign push = accept & (cmd_type == 2'd0);
  // Take a size field of 3 as 32 samples
  assign new_wlog = {cmd_data[33], cmd_data[32] & ~cmd_data[33]};
  assign new_hlog = {cmd_data[35], cmd_data[34] & ~cmd_data[35]};
  assign new_above = cmd_data[61:49] > slice_y0;
  assign new_left = cmd_data[48:36] != '0;

  // Block queue, one read pointer per consumer
  logic [1:0]  entry_wlog [4];
  logic [1:0]  entry_hlog [4];
  logic        entry_above [4];
  logic        entry_left [4];
  logic        entry_lic [4];
  logic        entry_tm [4];
  logic [15:0] entry_mvy [4];
  logic [15:0] entry_mvx [4];

  logic [2:0] write_ptr;
  logic [2:0] nbr_ptr;
  logic [2:0] win_ptr;
  logic [2:0] fit_ptr;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_wlog[write_ptr[1:0]] <= new_wlog;
      entry_hlog[write_ptr[1:0]] <= new_hlog;
      entry_above[write_ptr[1:0]] <= new_above;
      entry_left[write_ptr[1:0]] <= new_left;
      entry_lic[write_ptr[1:0]] <= pic_lic_enable & lic_enable;
      entry_tm[write_ptr[1:0]] <= pic_tm_enable & tm_enable;
      entry_mvy[write_ptr[1:0]] <= cmd_data[31:16];
      entry_mvx[write_ptr[1:0]] <= cmd_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      nbr_ptr <= '0;
      win_ptr <= '0;
      fit_ptr <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (nbr_block_take)
        nbr_ptr <= nbr_ptr + 1'b1;
      if (win_block_take)
        win_ptr <= win_ptr + 1'b1;
      if (fit_block_take)
        fit_ptr <= fit_ptr + 1'b1;
    end
  end

  // Accept while the queue keeps a free entry after this cycle
  logic [2:0] count_next;

  assign count_next = write_ptr + {2'b0, push} - fit_ptr - {2'b0, fit_block_take};

  always_ff @(posedge clk) begin
    if (port_rst | rst)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= count_next < 3'd4;
  end

  // Slot and set state, index = block parity
  logic [1:0] slot_busy;
  logic [1:0] slot_filled;
  logic [1:0] set_busy;
  logic [1:0] set_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_filled <= '0;
      set_busy <= '0;
      set_loaded <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (nbr_block_take && nbr_ptr[0] == index[0])
          slot_busy[index] <= 1'b1;
        else if (release_valid && release_slot == index[0])
          slot_busy[index] <= 1'b0;

        if (nbr_block_done && nbr_ptr[0] != index[0])
          slot_filled[index] <= 1'b1;
        else if (fit_block_take && fit_ptr[0] == index[0])
          slot_filled[index] <= 1'b0;

        if (win_block_take && win_ptr[0] == index[0])
          set_busy[index] <= 1'b1;
        else if (release_valid && release_slot == index[0])
          set_busy[index] <= 1'b0;

        if (win_block_done && win_ptr[0] != index[0])
          set_loaded[index] <= 1'b1;
        else if (fit_block_take && fit_ptr[0] == index[0])
          set_loaded[index] <= 1'b0;
      end
    end
  end

  // Issue in order
  assign nbr_block_valid = (nbr_ptr != write_ptr) & ~slot_busy[nbr_ptr[0]];
  assign nbr_block_wlog = entry_wlog[nbr_ptr[1:0]];
  assign nbr_block_hlog = entry_hlog[nbr_ptr[1:0]];
  assign nbr_block_slot = nbr_ptr[0];

  assign win_block_valid = (win_ptr != write_ptr) & ~set_busy[win_ptr[0]];
  assign win_block_wlog = entry_wlog[win_ptr[1:0]];
  assign win_block_hlog = entry_hlog[win_ptr[1:0]];
  assign win_block_set = win_ptr[0];

  assign fit_block_valid = (fit_ptr != write_ptr) & slot_filled[fit_ptr[0]] & set_loaded[fit_ptr[0]];
  assign fit_block_wlog = entry_wlog[fit_ptr[1:0]];
  assign fit_block_hlog = entry_hlog[fit_ptr[1:0]];
  assign fit_block_above = entry_above[fit_ptr[1:0]];
  assign fit_block_left = entry_left[fit_ptr[1:0]];
  assign fit_block_lic = entry_lic[fit_ptr[1:0]];
  assign fit_block_tm = entry_tm[fit_ptr[1:0]];
  assign fit_block_mvy = entry_mvy[fit_ptr[1:0]];
  assign fit_block_mvx = entry_mvx[fit_ptr[1:0]];
  assign fit_block_slot = fit_ptr[0];

endmodule
