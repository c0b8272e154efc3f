// Two-port 256x32 memory on the sky130 OpenRAM macro, with read data capture registers.
module memory_256x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          p0_enable,
  input  logic          p0_write,
  input  logic [3:0]    p0_mask,
  input  logic [8-1:0]  p0_address,
  input  logic [31:0]   p0_wdata,
  output logic [31:0]   p0_rdata,
  input  logic          p1_enable,
  input  logic [8-1:0]  p1_address,
  output logic [31:0]   p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_reading;
  logic        p1_reading;
  logic        p0_clk;
  logic        p1_clk;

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

  sky130_sram_1kbyte_1rw1r_32x256_8 #(
    .VERBOSE(0)
  ) u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_address),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (~p1_enable),
    .addr1  (p1_address),
    .dout1  (p1_dout)
  );

  // CAPTURE REGISTERS
  // Read data is valid only after the falling edge, so these registers are the macro's only loads.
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
        else $error("memory_256x32: write and read of address %0d in one cycle", p0_address);
    end
  end

endmodule
