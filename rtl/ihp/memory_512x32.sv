// Two-port 512x32 memory on the IHP two-port macro, with read data capture registers.
module memory_512x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          p0_enable,
  input  logic          p0_write,
  input  logic [3:0]    p0_mask,
  input  logic [9-1:0]  p0_address,
  input  logic [31:0]   p0_wdata,
  output logic [31:0]   p0_rdata,
  input  logic          p1_enable,
  input  logic [9-1:0]  p1_address,
  output logic [31:0]   p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic [31:0] p0_bit_mask;
  logic        p0_reading;
  logic        p1_reading;
  logic        p0_clk;
  logic        p1_clk;

  assign p0_bit_mask = {{8{p0_mask[3]}}, {8{p0_mask[2]}}, {8{p0_mask[1]}}, {8{p0_mask[0]}}};

  // PORT CLOCK GATES
  // Each port is clocked only in cycles where it is selected. The test enable is tied low, so in shift a port is clocked
  // exactly when its scrambled select is high, as an ungated port would access the macro, and its contents are not kept.
  clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (p0_enable),
    .test_enable (1'b0),
    .gated_clk   (p0_clk)
  );

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_enable),
    .test_enable (1'b0),
    .gated_clk   (p1_clk)
  );

  // Port A reads and writes, port B only reads. Both delay pins are tied high as the macro's datasheet asks.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (p0_clk),
    .A_MEN       (p0_enable),
    .A_WEN       (p0_enable & p0_write),
    .A_REN       (p0_enable & ~p0_write),
    .A_ADDR      (p0_address),
    .A_DIN       (p0_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (p0_dout),
    .A_BM        (p0_bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (p1_clk),
    .B_MEN       (p1_enable),
    .B_WEN       (1'b0),
    .B_REN       (p1_enable),
    .B_ADDR      (p1_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (p1_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // CAPTURE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_reading <= 1'b0;
      p1_reading <= 1'b0;
    end else begin
      p0_reading <= p0_enable & ~p0_write;
      p1_reading <= p1_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_reading) begin
      p0_rdata <= p0_dout;
    end
    if (p1_reading) begin
      p1_rdata <= p1_dout;
    end
  end

  // Neither port resolves a write and a read of one address in one cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(p0_enable && p0_write && p1_enable && p0_address == p1_address))
        else $error("memory_512x32: write and read of address %0d in one cycle", p0_address);
    end
  end

endmodule
