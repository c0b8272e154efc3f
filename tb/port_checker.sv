module port_checker
  import case_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic [23:0] sample_data,
  input logic        sample_ready,
  input logic        descriptor_valid,
  input logic [31:0] descriptor_data,
  input logic        descriptor_ready,
  input logic        byte_valid,
  input logic [7:0]  byte_data,
  input logic        byte_last,
  input logic        byte_ready,
  input logic        status_valid,
  input logic [15:0] status_data,
  input logic        status_ready
);

  bit enabled;                        // set once the first reset has acted
  bit synchronized;                   // resets pass the synchronizers, so ports stay closed after the release
  int reset_edges;                    // edges seen with rst_n low
  int release_edges;                  // edges seen with rst_n high since the last reset
  int quiet_edges;                    // edges since rst_n was last seen low

  // State at the previous edge
  bit byte_waiting;
  logic [8:0] byte_held;
  bit status_waiting;
  logic [15:0] status_held;
  bit sample_waiting;
  logic [23:0] sample_held;
  bit descriptor_waiting;
  logic [31:0] descriptor_held;

  initial begin
    enabled = 0;
    synchronized = 1;
    reset_edges = 0;
    release_edges = 0;
    quiet_edges = 0;
    byte_waiting = 0;
    status_waiting = 0;
    sample_waiting = 0;
    descriptor_waiting = 0;
    byte_held = 0;
    status_held = 0;
    sample_held = 0;
    descriptor_held = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      quiet_edges = 0;
    end else begin
      release_edges++;
      quiet_edges++;
      reset_edges = 0;
    end

    if (enabled) begin
      // PORTS CLOSED IN RESET
      // Two synchronizer stages and the port register give three edges of grace.
      if (reset_edges >= 4 || (synchronized && rst_n && release_edges <= 2)) begin
        if (sample_ready) fail("sample_ready high while the core is in reset");
        if (descriptor_ready) fail("descriptor_ready high while the core is in reset");
        if (byte_valid) fail("byte_valid high while the core is in reset");
        if (status_valid) fail("status_valid high while the core is in reset");
      end

      // OUTPUTS HELD UNTIL TAKEN
      if (quiet_edges > 1) begin
        if (byte_waiting && !(byte_valid && {byte_last, byte_data} == byte_held)) begin
          fail($sformatf("byte 0x%03h withdrawn or changed to valid %0b 0x%03h before it was taken", byte_held, byte_valid,
                         {byte_last, byte_data}));
        end
        if (status_waiting && !(status_valid && status_data == status_held)) begin
          fail($sformatf("status word 0x%04h withdrawn or changed to valid %0b 0x%04h before it was taken", status_held,
                         status_valid, status_data));
        end
      end

      // BENCH INPUTS HELD UNTIL TAKEN
      if (sample_waiting && !(sample_valid && sample_data == sample_held)) begin
        fail("bench withdrew a sample word before it was taken");
      end
      if (descriptor_waiting && !(descriptor_valid && descriptor_data == descriptor_held)) begin
        fail("bench withdrew a descriptor word before it was taken");
      end
    end

    byte_waiting = byte_valid && !byte_ready;
    byte_held = {byte_last, byte_data};
    status_waiting = status_valid && !status_ready;
    status_held = status_data;
    sample_waiting = sample_valid && !sample_ready;
    sample_held = sample_data;
    descriptor_waiting = descriptor_valid && !descriptor_ready;
    descriptor_held = descriptor_data;
  end

endmodule
