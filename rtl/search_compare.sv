// Search candidate compare

module search_compare (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             start,
  input  logic [8:0][17:0] sad,
  output logic             winner_valid,
  output logic [1:0]       winner_row,
  output logic [1:0]       winner_column
);

  // Lanes in tie order, the centre first, three to a group
  localparam logic [35:0] ORDER = {4'd8, 4'd7, 4'd6, 4'd5, 4'd3, 4'd2, 4'd1, 4'd0, 4'd4};

  logic             group_valid;
  logic [2:0][17:0] group_sad;
  logic [2:0][3:0]  group_lane;
  logic [1:0]       final_choice;

  // Pick the lowest of three, the earlier on a tie
  function automatic logic [1:0] lowest(input logic [17:0] first, input logic [17:0] second, input logic [17:0] third);
    logic [1:0] choice;
    if (first <= second && first <= third) begin
      choice = 2'd0;
    end else if (second <= third) begin
      choice = 2'd1;
    end else begin
      choice = 2'd2;
    end
    return choice;
  endfunction

  // Reduce each group to one lane
  for (genvar group = 0; group < 3; group++) begin : g_group
    logic [2:0][17:0] member_sad;
    logic [2:0][3:0]  member_lane;
    logic [1:0]       choice;

    for (genvar member = 0; member < 3; member++) begin : g_member
      assign member_sad[member] = sad[ORDER[4*(3*group+member) +: 4]];
      assign member_lane[member] = {2'(ORDER[4*(3*group+member) +: 4] / 3), 2'(ORDER[4*(3*group+member) +: 4] % 3)};
    end

    assign choice = lowest(member_sad[0], member_sad[1], member_sad[2]);

    always_ff @(posedge clk) begin
      if (!stall) begin
        group_sad[group] <= member_sad[choice];
        group_lane[group] <= member_lane[choice];
      end
    end
  end

  // Reduce the groups to the winner
  assign final_choice = lowest(group_sad[0], group_sad[1], group_sad[2]);

  always_ff @(posedge clk) begin
    if (!stall) begin
      {winner_row, winner_column} <= group_lane[final_choice];
    end
  end

  // Track the two stages
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      winner_valid <= 1'b0;
    end else if (!stall) begin
      group_valid <= start;
      winner_valid <= group_valid;
    end
  end

endmodule
