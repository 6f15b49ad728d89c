// Global stall

module stall_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       pred_level,
  input  logic       mv_level,
  output logic [3:0] stall
);

  logic pred_source;
  logic mv_source;

  // Register the FIFO levels
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_source <= 1'b0;
      mv_source <= 1'b0;
    end else begin
      pred_source <= pred_level;
      mv_source <= mv_level;
    end
  end

  // Copy each source into every region, kept apart through synthesis
  logic [3:0] pred_copy;
  logic [3:0] mv_copy;

  for (genvar region = 0; region < 4; region++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pred_copy[region] <= 1'b0;
        mv_copy[region] <= 1'b0;
      end else begin
        pred_copy[region] <= pred_source;
        mv_copy[region] <= mv_source;
      end
    end
  end

  assign stall = pred_copy | mv_copy;

endmodule
