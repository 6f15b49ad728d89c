// Reset synchroniser and regional copies

module reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_rst,
  output logic [3:0] core_rst
);

  logic rst_n_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Port stage leads the core copies by one cycle
  always_ff @(posedge clk) begin
    port_rst <= ~rst_n_sync;
  end

  // One copy per placement region, kept apart through synthesis
  for (genvar region = 0; region < 4; region++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      core_rst[region] <= port_rst;
    end
  end

endmodule
