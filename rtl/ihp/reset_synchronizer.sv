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

  // The raw reset is sampled as data, so assertion waits for an edge and the port registers close before the logic behind them is reset.
  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (1'b1),
    .D       (reset_in_n),
    .Q       (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (1'b1),
    .D       (stage1),
    .Q       (stage2)
  );

  sg13g2_dfrbpq_1 u_stage3 (
    .CLK     (clk),
    .RESET_B (1'b1),
    .D       (stage2),
    .Q       (stage3)
  );

  // TEST MODE BYPASS
  assign port_rst_n = test_mode ? reset_in_n : stage2;
  assign logic_rst_n = test_mode ? reset_in_n : stage3;

endmodule
