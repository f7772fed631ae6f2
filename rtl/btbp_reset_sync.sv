// Reset synchronizer

module btbp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst,
  output logic logic_rst
);

  logic reset_synced;
  logic reset_late;

  // synchronize the pin
  btbp_sync #(
    .WIDTH(1)
  ) u_sync_reset (
    .clk(clk),
    .d(~rst_n),
    .q(reset_synced)
  );

  // delay the logic reset one edge
  always_ff @(posedge clk) begin
    reset_late <= reset_synced;
  end

  // Ports close one edge before the logic behind them is reset and open
  // together with it. Test mode takes both straight from the pin.
  assign port_rst = test_mode ? ~rst_n : (reset_synced | reset_late);
  assign logic_rst = test_mode ? ~rst_n : reset_late;

endmodule
