// Search line to bank map

module search_bank_map (
  input  logic            clk,
  input  logic            stall,
  input  logic [2:0][5:0] line,
  output logic [2:0][5:0] base,
  output logic [2:0][1:0] select
);

  // The three lines of a candidate are one step apart, and no step is a
  // multiple of three, so they always fall in three different banks.
  logic [2:0][1:0] residue;
  logic [2:0][5:0] rounded;

  // Split each line by three
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign residue[slot] = 2'(line[slot] % 6'd3);
    assign rounded[slot] = line[slot] - 6'(residue[slot]);

    always_ff @(posedge clk) begin
      if (!stall) begin
        select[slot] <= residue[slot];
      end
    end
  end

  // Give each bank its line
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!stall) begin
        if (residue[0] == 2'(bank)) begin
          base[bank] <= rounded[0];
        end else if (residue[1] == 2'(bank)) begin
          base[bank] <= rounded[1];
        end else begin
          base[bank] <= rounded[2];
        end
      end
    end
  end

endmodule
