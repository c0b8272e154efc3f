// Checks from an all-unknown start that no control output is unknown once the resets have acted.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real ClockPeriod = 12.5;
  localparam real RingPeriod = 50.0;
  localparam real RingOffset = 3.1;     // keeps the two clocks' edges apart
  localparam int  CoreResetCycles = 64;
  localparam int  RingResetEdges = 40;  // the power-up minimum, with ring_in at 0
  localparam int  SettleEdges = 3;      // synchronizer and synchronous port reset
  localparam int  RunCycles = 400;
  localparam int  RingRunCycles = 100;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        sample_ready;
  logic        descriptor_ready;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        status_valid;
  logic [15:0] status_data;
  logic        ring_out;
  logic [7:0]  scan_out;

  iliamna_fec u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (1'b0),
    .sample_data      (24'd0),
    .sample_ready     (sample_ready),
    .descriptor_valid (1'b0),
    .descriptor_data  (32'd0),
    .descriptor_ready (descriptor_ready),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_last        (byte_last),
    .byte_ready       (1'b1),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (1'b0),
    .ring_out         (ring_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(ClockPeriod / 2) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RingOffset);
    forever begin
      #(RingPeriod / 2) ring_clk = ~ring_clk;
    end
  end

  // RESETS
  int  core_edges;
  int  ring_edges;
  bit  core_released;
  bit  ring_released;

  initial begin
    core_edges = 0;
    core_released = 1'b0;
    rst_n = 1'b0;
    repeat (CoreResetCycles) @(posedge clk);
    #(ClockPeriod / 4) rst_n = 1'b1;
    core_released = 1'b1;
  end

  int  ring_reset_edges;

  initial begin
    if (!$value$plusargs("ring_reset_edges=%d", ring_reset_edges)) begin
      ring_reset_edges = RingResetEdges;
    end
    ring_edges = 0;
    ring_released = 1'b0;
    ring_rst_n = 1'b0;
    repeat (ring_reset_edges) @(posedge ring_clk);
    #(RingPeriod / 4) ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // CHECKS
  // Core outputs are read at every falling edge from the first edge at which the synchronized reset has reached the port registers, ring_out from the ring's release.
  localparam int Outputs = 6;
  int    unknown [Outputs];
  int    checked [Outputs];
  real   first_unknown [Outputs];
  string names [Outputs] = '{"sample_ready", "descriptor_ready", "byte_valid", "status_valid", "byte_last", "ring_out"};
  bit    started_unknown;

  function automatic void sample(int index, logic value);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  initial begin
    for (int index = 0; index < Outputs; index++) begin
      unknown[index] = 0;
      checked[index] = 0;
    end
    #1;
    started_unknown = $isunknown({sample_ready, descriptor_ready, byte_valid, status_valid, byte_last, ring_out});
  end

  always @(negedge clk) begin
    if (core_edges > SettleEdges) begin
      sample(0, sample_ready);
      sample(1, descriptor_ready);
      sample(2, byte_valid);
      sample(3, status_valid);
      sample(4, byte_last);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      sample(5, ring_out);
    end
  end

  // REPORT
  initial begin
    int failed;
    wait (core_released && ring_released);
    fork
      repeat (RunCycles) @(posedge clk);
      repeat (RingRunCycles) @(posedge ring_clk);
    join
    #1;

    failed = 0;
    if (!started_unknown) begin
      $display("xcheck: the outputs were known before the first clock edge, so the run did not start from X");
      failed++;
    end
    for (int index = 0; index < Outputs; index++) begin
      if (checked[index] == 0) begin
        $display("xcheck: %s was never sampled", names[index]);
        failed++;
      end else if (unknown[index] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first at %0.1f ns", names[index], unknown[index], checked[index], first_unknown[index]);
        failed++;
      end else begin
        $display("xcheck: %s known in all %0d cycles", names[index], checked[index]);
      end
    end
    if (failed > 0) begin
      $error("xcheck: %0d findings", failed);
    end else begin
      $display("xcheck: all control outputs known after reset");
    end
    $finish;
  end

endmodule
