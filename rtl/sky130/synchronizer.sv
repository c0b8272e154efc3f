// Two-flop synchronizer for one level signal from another clock domain.
module synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage1)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage1),
    .Q       (q)
  );

endmodule
