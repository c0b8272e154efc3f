// Reset synchronizer that asserts and releases on clock edges, port reset first.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The raw reset is sampled as data, so assertion waits for an edge and the port registers close one edge before the logic behind them is reset.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // TEST MODE BYPASS
  assign port_rst_n = test_mode ? reset_in_n : stage2;
  assign logic_rst_n = test_mode ? reset_in_n : stage3;

endmodule
