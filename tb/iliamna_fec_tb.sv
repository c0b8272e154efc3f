module iliamna_fec_tb;
  import case_pkg::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_CODEWORDS = 8'h08;
  localparam logic [7:0] ADDRESS_FAILED = 8'h09;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h0A;
  localparam logic [7:0] ADDRESS_LOST = 8'h0B;
  localparam logic [7:0] ADDRESS_LAST_STATUS = 8'h0C;

  localparam logic [15:0] CONTROL_DEFAULT = 16'h0049;
  localparam logic [15:0] CONTROL_FIXED = 16'h0069;         // fixed_passes on
  localparam logic [15:0] CONTROL_FIXED_UNGATED = 16'h0029; // fixed_passes on, gate_enable off
  localparam int LATENCY_LIMIT = 45000;
  localparam int LOST_LIMIT = 255;                // the core's lost count saturates here

  // CLOCKS

  real period_ns;
  real ring_period_ns;
  logic clk;
  logic ring_clk;
  longint cycle;

  // Each generator reads its own period, so neither depends on the order in
  // which processes start.
  initial begin
    clk = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.5;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts a little later so that its edges never meet the core's.
  initial begin
    ring_clk = 0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 50.0;
    end
    #(3.1);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST

  logic        rst_n;
  logic        ring_rst_n;
  logic        sample_valid;
  logic [23:0] sample_data;
  logic        sample_ready;
  logic        descriptor_valid;
  logic [31:0] descriptor_data;
  logic        descriptor_ready;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_ready;
  logic        status_valid;
  logic [15:0] status_data;
  logic        status_ready;
  logic        ring_in;
  logic        ring_out;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  end

  iliamna_fec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ready (descriptor_ready),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_last        (byte_last),
    .byte_ready       (byte_ready),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (status_ready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH MODELS

  demodulator_driver demodulator (
    .clk              (clk),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ready (descriptor_ready)
  );

  mac_model mac (
    .clk          (clk),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_last    (byte_last),
    .byte_ready   (byte_ready),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_ready (status_ready)
  );

  ring_master ring (
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  port_checker port_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready),
    .descriptor_valid (descriptor_valid),
    .descriptor_data  (descriptor_data),
    .descriptor_ready (descriptor_ready),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_last        (byte_last),
    .byte_ready       (byte_ready),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (status_ready)
  );

  // WATCHDOG

  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 400000;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // RUN STATE

  fec_block sent_blocks[int];         // blocks by tag
  int block_number;                   // blocks since the core reset
  logic [15:0] ring_control;          // CONTROL as the ring should hold it
  bit follow_case_control;
  int base_codewords;                 // MAC counts when the ring last left reset
  int base_failed;
  int base_dropped;
  int base_statuses;
  int lost_expected;
  bit lost_overrun;                   // status words were taken faster than the crossing
  int ring_down_statuses;

  // CASES

  fec_block cache[string];

  function automatic fec_block block_of(string case_name, int index);
    string key;
    key = $sformatf("%s/%0d", case_name, index);
    if (!cache.exists(key)) begin
      cache[key] = load_block(case_name, index);
    end
    return cache[key];
  endfunction

  function automatic bit single_pass(fec_block block);
    if (!block.good()) begin
      return 0;
    end
    foreach (block.status[i]) begin
      if (block.status[i][2:1] != 2'd1 || block.status[i][0]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The smallest good block of the listed cases that meets the limits.
  function automatic fec_block find_block(string cases[$], int min_samples, int min_carriers, int min_pass_limit,
                                          bit need_single_pass, int min_bytes);
    fec_block best;
    fec_block block;
    best = null;
    foreach (cases[c]) begin
      for (int i = 0; i < case_blocks(cases[c]); i++) begin
        block = block_of(cases[c], i);
        if (!block.good() || block.control != CONTROL_DEFAULT) continue;
        if (block.samples.size() < min_samples || block.carriers < min_carriers) continue;
        if (block.pass_limit < min_pass_limit) continue;
        if (need_single_pass && !single_pass(block)) continue;
        if (block.bytes.size() < min_bytes) continue;
        if (best == null || block.samples.size() < best.samples.size()) begin
          best = block;
        end
      end
    end
    if (best == null) begin
      fail($sformatf("no case block with %0d samples, %0d carriers, pass limit %0d and %0d bytes", min_samples,
                     min_carriers, min_pass_limit, min_bytes));
    end
    return best;
  endfunction

  // WAITS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(int limit);
    longint start;
    start = cycle;
    while (!(demodulator.idle() && mac.done())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("outputs still owed after %0d cycles: %0d expected items left", limit, mac.owed.items.size()));
        return;
      end
    end
  endtask

  task automatic wait_started(int tag, int limit);
    longint start;
    start = cycle;
    while (!demodulator.words.started(tag)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("last sample of block tag %0d not taken after %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  // RING ACCESS

  localparam logic [5:0] OWN_NODE = 6'h05;

  // Every ring access goes through these tasks. Frames posted together
  // leave back to back. The checks stay in class methods, which keeps each
  // inlined call small.
  function automatic void ring_post(logic write, logic [7:0] address, logic [15:0] data);
    ring.requests.push_back(ring_frames::make(write, OWN_NODE, address, data, 1'b0));
  endfunction

  task automatic ring_collect(input logic [39:0] sent, input bit acted, input bit compare,
                              input logic [15:0] expected, output logic [15:0] value);
    logic [39:0] returned;
    while (ring.results.size() == 0) @(posedge clk);
    returned = ring.results.pop_front();
    ring_frames::check(sent, returned, acted);
    value = returned[23:8];
    if (compare) begin
      ring_frames::check_value(sent[31:24], value, expected);
    end
  endtask

  task automatic ring_transaction(input logic [39:0] sent, input bit acted, input bit compare,
                                  input logic [15:0] expected, output logic [15:0] value);
    ring.requests.push_back(sent);
    ring_collect(sent, acted, compare, expected, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    ring_transaction(ring_frames::make(1'b1, OWN_NODE, address, data, 1'b0), 1, 0, 16'd0, value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_transaction(ring_frames::make(1'b0, OWN_NODE, address, 16'd0, 1'b0), 1, 0, 16'd0, value);
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_transaction(ring_frames::make(1'b0, OWN_NODE, address, 16'd0, 1'b0), 1, 1, expected, value);
  endtask

  task automatic ring_pass_through(input logic [39:0] sent);
    logic [15:0] value;
    ring_transaction(sent, 0, 0, 16'd0, value);
  endtask

  // RESETS

  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(5);
    mac.enabled = 1;
    port_check.enabled = 1;
    // The pass-through register has no reset, so the first ring reset lasts 40 edges with ring_in idle.
    repeat (40) @(posedge ring_clk);
    #(ring_period_ns / 10.0);
    ring_rst_n = 1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    mac.core_reset_released();
    block_number = 0;
    ring_control = CONTROL_DEFAULT;
    mark_ring_reset(0);
    wait_cycles(8);
  endtask

  localparam int LAUNCH_NONE = 0;
  localparam int LAUNCH_BLOCK = 1;
  localparam int LAUNCH_LONE_SAMPLE = 2;

  // Hold the core in reset while the ring reads CONTROL, so the ring is seen
  // to work on its own. A block or a lone sample can be queued during the
  // reset, so that it meets the first edge after the release.
  task automatic core_reset(input int launch, input fec_block next, output int tag);
    @(negedge clk);
    rst_n = 0;
    tag = 0;
    wait_cycles(6);
    if (launch == LAUNCH_BLOCK) begin
      tag = demodulator.words.push_block(next);
    end else if (launch == LAUNCH_LONE_SAMPLE) begin
      tag = demodulator.words.push_lone_sample(24'h800000);
    end
    ring_check(ADDRESS_CONTROL, ring_control);
    @(negedge clk);
    rst_n = 1;
    mac.core_reset_released();
    block_number = 0;
    if (launch == LAUNCH_BLOCK) begin
      expect_sent(next, tag);
    end else if (launch == LAUNCH_LONE_SAMPLE) begin
      expect_dropped(REASON_NO_DESCRIPTOR, tag);
    end
  endtask

  // The release lands just after a rising edge, so the next frame starts on
  // the first rising edge after ring_rst_n rises.
  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(ring_period_ns / 10.0);
    ring_rst_n = 0;
    ring_down_statuses = mac.statuses;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(ring_period_ns / 10.0);
    ring_rst_n = 1;
    ring_control = CONTROL_DEFAULT;
    mark_ring_reset(mac.statuses - ring_down_statuses);
    mac.quiet_until = cycle + mac.settling;
  endtask

  task automatic ring_reset();
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
  endtask

  // Words taken while the ring is down all wait for one request, so their
  // count saturates.
  function automatic void mark_ring_reset(int lost);
    base_codewords = mac.codewords;
    base_failed = mac.failed;
    base_dropped = mac.dropped;
    base_statuses = mac.statuses;
    lost_expected = (lost > LOST_LIMIT) ? LOST_LIMIT : lost;
    lost_overrun = 0;
  endfunction

  // TRAFFIC

  task automatic write_control(logic [15:0] value);
    ring_write(ADDRESS_CONTROL, value);
    ring_control = value & 16'h007f;
  endtask

  function automatic void expect_sent(fec_block block, int tag);
    mac.owed.expect_block(block, tag, block_number);
    sent_blocks[tag] = block;
    block_number++;
  endfunction

  function automatic void expect_dropped(int reason, int tag);
    mac.owed.expect_status(numbered(dropped_status(reason), block_number), tag);
    block_number++;
  endfunction

  // A block whose expectations assume another CONTROL waits for the outputs
  // before it, so that no earlier block decodes with the new value. The
  // CONTROL runs drive fixed_passes themselves, which changes no output.
  task automatic send(fec_block block, output int tag);
    if (follow_case_control && block.control[15:0] != ring_control) begin
      wait_done(200000);
      write_control(block.control[15:0]);
      wait_cycles(100);
    end
    tag = demodulator.words.push_block(block);
    expect_sent(block, tag);
  endtask

  task automatic send_lone_sample(output int tag);
    tag = demodulator.words.push_lone_sample(24'h800000);
    expect_dropped(REASON_NO_DESCRIPTOR, tag);
  endtask

  task automatic send_case(string case_name);
    int count;
    int tag;
    count = case_blocks(case_name);
    if (count == 0) begin
      fail($sformatf("case %s has no blocks under %s", case_name, case_root()));
    end
    for (int i = 0; i < count; i++) begin
      send(block_of(case_name, i), tag);
    end
  endtask

  // FIGURES

  function automatic longint latency(int tag);
    if (!demodulator.words.last_sample_cycle.exists(tag) || !mac.last_byte_cycle.exists(tag)) begin
      return -1;
    end
    return mac.last_byte_cycle[tag] - demodulator.words.last_sample_cycle[tag];
  endfunction

  // Cycles from a block's last sample to the next block's last sample, which
  // is held off until the block ends, so long as the next block is queued.
  function automatic longint occupancy(int tag);
    if (!demodulator.words.last_sample_cycle.exists(tag) || !demodulator.words.last_sample_cycle.exists(tag + 1)) begin
      return -1;
    end
    return demodulator.words.last_sample_cycle[tag + 1] - demodulator.words.last_sample_cycle[tag];
  endfunction

  function automatic longint report_latencies(bit mac_always_ready);
    longint worst;
    longint value;
    worst = 0;
    foreach (sent_blocks[tag]) begin
      if (!sent_blocks[tag].good()) continue;
      value = latency(tag);
      if (value < 0) continue;
      $display("block tag %0d %s: latency %0d cycles, occupancy %0d cycles", tag, sent_blocks[tag].name, value,
               occupancy(tag));
      if (value > worst) begin
        worst = value;
      end
      if (mac_always_ready && value > LATENCY_LIMIT) begin
        fail($sformatf("block tag %0d latency %0d cycles exceeds %0d", tag, value, LATENCY_LIMIT));
      end
    end
    return worst;
  endfunction

  // A good block's last sample waits until the block before it has ended.
  function automatic void check_hold_off(bit full_rate);
    bit pair;
    foreach (sent_blocks[tag]) begin
      pair = sent_blocks.exists(tag + 1) && mac.last_byte_cycle.exists(tag) && demodulator.words.last_sample_cycle.exists(tag + 1);
      if (pair) begin
        pair = sent_blocks[tag].good() && sent_blocks[tag + 1].good();
      end
      if (!pair) continue;
      if (demodulator.words.last_sample_cycle[tag + 1] <= mac.last_byte_cycle[tag]) begin
        fail($sformatf("last sample of block tag %0d taken at cycle %0d, before block tag %0d ended at %0d", tag + 1,
                       demodulator.words.last_sample_cycle[tag + 1], tag, mac.last_byte_cycle[tag]));
      end
      if (demodulator.words.first_descriptor_cycle[tag + 1] <= demodulator.words.last_sample_cycle[tag]) begin
        fail($sformatf("descriptor of block tag %0d taken at cycle %0d while block tag %0d's descriptor was pending", tag + 1,
                       demodulator.words.first_descriptor_cycle[tag + 1], tag));
      end
      if (full_rate && demodulator.words.penultimate_sample_cycle[tag + 1] >= mac.last_byte_cycle[tag]) begin
        fail($sformatf("samples of block tag %0d were not taken while block tag %0d decoded", tag + 1, tag));
      end
    end
  endfunction

  // REGISTERS AGAINST THE OUTPUT

  task automatic check_counters();
    logic [15:0] value;
    logic [15:0] codewords;
    logic [15:0] failed;
    logic [15:0] dropped;
    logic [15:0] lost;
    logic [15:0] last_status;
    ring_post(1'b0, ADDRESS_ID, 16'd0);
    ring_post(1'b0, ADDRESS_CONTROL, 16'd0);
    ring_post(1'b0, ADDRESS_CODEWORDS, 16'd0);
    ring_post(1'b0, ADDRESS_FAILED, 16'd0);
    ring_post(1'b0, ADDRESS_DROPPED, 16'd0);
    ring_post(1'b0, ADDRESS_LOST, 16'd0);
    ring_post(1'b0, ADDRESS_LAST_STATUS, 16'd0);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_ID, 16'd0, 1'b0), 1, 1, 16'h1fec, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_CONTROL, 16'd0, 1'b0), 1, 1, ring_control, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_CODEWORDS, 16'd0, 1'b0), 1, 0, 16'd0, codewords);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_FAILED, 16'd0, 1'b0), 1, 0, 16'd0, failed);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_DROPPED, 16'd0, 1'b0), 1, 0, 16'd0, dropped);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_LOST, 16'd0, 1'b0), 1, 0, 16'd0, lost);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_LAST_STATUS, 16'd0, 1'b0), 1, 0, 16'd0, last_status);

    // Words taken faster than the crossing may be lost, so the counters can
    // then only be bounded by the words taken.
    if (lost_overrun) begin
      check_at_most(ADDRESS_CODEWORDS, codewords, mac.codewords - base_codewords);
      check_at_most(ADDRESS_FAILED, failed, mac.failed - base_failed);
      check_at_most(ADDRESS_DROPPED, dropped, mac.dropped - base_dropped);
    end else begin
      ring_frames::check_value(ADDRESS_CODEWORDS, codewords, 16'(mac.codewords - base_codewords));
      ring_frames::check_value(ADDRESS_FAILED, failed, 16'(mac.failed - base_failed));
      ring_frames::check_value(ADDRESS_DROPPED, dropped, 16'(mac.dropped - base_dropped));
    end

    // An abort word meets the crossing just after a core reset and may be
    // counted as lost, so LOST is only bounded from above by the aborts.
    if (lost_overrun) begin
      if (lost <= lost_expected) begin
        fail($sformatf("LOST reads %0d after status words faster than the crossing, expected more than %0d", lost,
                       lost_expected));
      end
    end else if (lost < lost_expected || lost > lost_expected + mac.aborts) begin
      fail($sformatf("LOST reads %0d, expected %0d to %0d", lost, lost_expected, lost_expected + mac.aborts));
    end
    check_balance(codewords, dropped, lost);
    // An abort word taken before the ring's reset may still wait in the crossing and arrive after it.
    if (mac.statuses == base_statuses) begin
      if (last_status != 0 && last_status[15:14] != KIND_ABORT) begin
        fail($sformatf("LAST_STATUS reads 0x%04h with no status word since the ring reset", last_status));
      end
    end else if (mac.last_status[15:14] != KIND_ABORT && last_status != mac.last_status) begin
      fail($sformatf("LAST_STATUS reads 0x%04h, expected 0x%04h", last_status, mac.last_status));
    end
    $display("counters: %0d codewords, %0d failed, %0d dropped, %0d lost since the ring reset, %0d aborts in all",
             codewords, failed, dropped, lost, mac.aborts);
  endtask

  function automatic void check_at_most(logic [7:0] address, logic [15:0] value, int limit);
    if (int'(value) > limit) begin
      fail($sformatf("ring register 0x%02h reads %0d, more than the %0d words taken", address, value, limit));
    end
  endfunction

  // Every word taken since the ring's reset is counted once, in CODEWORDS,
  // DROPPED or LOST, except an abort that reached the ring, which no counter
  // takes. An abort's count may also fall on either side of the reset.
  function automatic void check_balance(logic [15:0] codewords, logic [15:0] dropped, logic [15:0] lost);
    int taken;
    int counted;
    taken = mac.statuses - base_statuses;
    counted = int'(codewords) + int'(dropped) + int'(lost) - lost_expected;
    if (counted < taken - mac.aborts || counted > taken + mac.aborts) begin
      fail($sformatf("CODEWORDS, DROPPED and LOST count %0d status words against %0d taken since the ring reset (%0d aborts)",
                     counted, taken, mac.aborts));
    end
  endfunction

  // With fixed_passes a block that decodes in pass 1 still runs to its pass
  // limit, so its occupancy grows to about pass_limit times the baseline.
  function automatic void check_fixed(int tag, longint baseline, bit expected_fixed, string label);
    longint value;
    value = occupancy(tag);
    $display("%s: block tag %0d occupancy %0d cycles against %0d", label, tag, value, baseline);
    if (value < 0) begin
      fail($sformatf("%s: no occupancy for block tag %0d", label, tag));
    end else if (expected_fixed && value * 10 < baseline * 18) begin
      fail($sformatf("%s: block tag %0d took %0d cycles, fixed_passes not applied (baseline %0d)", label, tag, value,
                     baseline));
    end else if (!expected_fixed && value * 10 > baseline * 15) begin
      fail($sformatf("%s: block tag %0d took %0d cycles, fixed_passes still applied (baseline %0d)", label, tag, value,
                     baseline));
    end
  endfunction

  // RUNS

  task automatic run_workload();
    fec_block block;
    int tag;
    int count;
    longint worst;
    watchdog_cycles = cycle + 220000;
    power_on();
    write_control(CONTROL_FIXED);
    wait_cycles(100);
    demodulator.words.overlap = 1;
    count = case_blocks("workload");
    if (count < 4) begin
      fail($sformatf("workload case has %0d blocks, expected 4", count));
    end
    for (int i = 0; i < count; i++) begin
      block = block_of("workload", i);
      if (block.control[15:0] != CONTROL_FIXED) begin
        fail($sformatf("%s expects CONTROL 0x%04h", block.name, block.control));
      end
      tag = demodulator.words.push_block(block);
      expect_sent(block, tag);
    end
    wait_done(4 * 50000);
    worst = report_latencies(1);
    check_hold_off(1);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  task automatic run_cases(string cases[$]);
    watchdog_cycles = cycle + 380000;
    power_on();
    mac.ready_mode = READY_SPACED;
    demodulator.words.overlap = 1;
    foreach (cases[i]) begin
      send_case(cases[i]);
    end
    wait_done(300000);
    void'(report_latencies(0));
    check_hold_off(0);
    check_counters();
  endtask

  // A descriptor of 72 estimate words arrives while the re-estimator writes
  // its own set of EQ, so some of its words must wait for a write cycle. The
  // first block needs a second pass. Its first pass ends some 300 cycles
  // after 4 cycles a trellis step, and the estimates after it write EQ every
  // 14 cycles for about 1,000 cycles, so the descriptor goes in the middle.
  task automatic run_estimate_meeting();
    fec_block first;
    fec_block next;
    int tag;
    longint steps;
    first = block_of("psk8_full", 2);
    next = block_of("psk8_full", 0);
    if (first.passes < 2 || next.carriers != 72) begin
      fail($sformatf("%s and %s do not fit the descriptor test", first.name, next.name));
    end
    $display("descriptor of %s during the estimates of %s", next.name, first.name);
    wait_done(60000);
    send(first, tag);
    wait_started(tag, 60000);
    steps = first.carriers * first.symbols * first.modulation / 2;
    wait_cycles(4 * steps + 1200);
    send(next, tag);
    wait_done(100000);
    check_counters();
  endtask

  // Stray descriptor words come first: an estimate word, a lone header B, a
  // header A whose header B comes after an estimate word, and a header with
  // three of its estimate words. None of them makes a descriptor. Then a
  // descriptor of 0 carriers, complete after header B, takes a lone sample
  // and drops it as invalid.
  task automatic run_framing();
    fec_block first;
    fec_block empty;
    logic [31:0] stray[$];
    int tag;
    watchdog_cycles = cycle + 200000;
    power_on();
    mac.ready_mode = READY_SPACED;
    demodulator.words.overlap = 0;
    first = block_of("framing", 1);
    stray = '{32'h0000_1234, first.descriptor[1], first.descriptor[0], first.descriptor[2], first.descriptor[1],
              first.descriptor[3], first.descriptor[0], first.descriptor[1], first.descriptor[2], first.descriptor[3],
              first.descriptor[4]};
    tag = demodulator.words.push_stray_words(stray);
    empty = new("no carriers");
    empty.descriptor = '{{first.descriptor[0][31:9], 7'd0, first.descriptor[0][1:0]}, first.descriptor[1]};
    empty.samples = '{24'h800000};
    empty.status = '{dropped_status(REASON_INVALID)};
    send(empty, tag);
    send_case("framing");
    wait_done(150000);
    void'(report_latencies(0));
    check_counters();
  endtask

  task automatic run_backpressure();
    int seed;
    string cases[$];
    watchdog_cycles = cycle + 250000;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    demodulator.seed(seed);
    mac.seed(seed);
    power_on();
    mac.ready_mode = READY_RANDOM;
    demodulator.gap_percent = 30;
    demodulator.words.overlap = 1;
    cases = '{"qpsk", "rs247", "bpsk_small"};
    foreach (cases[i]) begin
      send_case(cases[i]);
    end
    wait_done(200000);
    void'(report_latencies(0));
    check_hold_off(0);
  endtask

  // Core resets in the middle of a descriptor, of a run of samples, of a
  // codeword on the byte port and while a status word waits. The bench then
  // carries on as a demodulator that missed the reset.
  task automatic run_core_reset();
    fec_block cheap;
    fec_block wide;
    fec_block long_run;
    int tag;
    int other;
    string cases[$];
    watchdog_cycles = cycle + 200000;
    cases = '{"bpsk_small", "qpsk", "rs247", "estimator", "psk8_full"};
    cheap = find_block(cases, 0, 0, 1, 0, 16);
    wide = find_block(cases, 0, 31, 1, 0, 0);
    long_run = find_block(cases, 1001, 0, 1, 0, 0);
    $display("blocks: %s, %s, %s", cheap.name, wide.name, long_run.name);
    power_on();
    mac.ready_mode = READY_SPACED;

    // After a header and 30 estimate words
    $display("core reset after a header and 30 estimate words");
    send(wide, tag);
    while (demodulator.words.descriptor_accepted[tag] < 32) @(posedge clk);
    core_reset(LAUNCH_NONE, null, other);
    expect_dropped(REASON_NO_DESCRIPTOR, tag);
    send(cheap, tag);
    send(cheap, tag);
    wait_done(60000);

    // After 1,000 samples
    $display("core reset after 1,000 samples");
    send(long_run, tag);
    while (demodulator.words.samples_accepted[tag] < 1000) @(posedge clk);
    core_reset(LAUNCH_NONE, null, other);
    expect_dropped(REASON_NO_DESCRIPTOR, tag);
    send(cheap, tag);
    send(cheap, tag);
    wait_done(60000);

    // In the middle of a codeword on the byte port, then a descriptor on the
    // first edge
    $display("core reset in the middle of a codeword");
    send(cheap, tag);
    while (mac.codeword_bytes < 3) @(posedge clk);
    mac.byte_hold = 1;
    wait_cycles(4);
    core_reset(LAUNCH_BLOCK, cheap, tag);
    mac.byte_hold = 0;
    send(cheap, tag);
    wait_done(60000);

    // While a status word waits, then a lone sample on the first edge
    $display("core reset while a status word waits");
    mac.status_hold = 1;
    send(cheap, tag);
    while (!(status_valid && mac.state == STATE_STATUS)) @(posedge clk);
    wait_cycles(8);
    core_reset(LAUNCH_LONE_SAMPLE, null, tag);
    mac.status_hold = 0;
    send(cheap, tag);
    send(cheap, tag);
    wait_done(60000);
    check_counters();
  endtask

  // Ring resets in the middle of a block after one and after two CONTROL
  // writes, and across a whole block. The core must keep its copy of CONTROL
  // throughout and take the next write.
  task automatic run_ring_reset();
    fec_block cheap;
    int tag;
    int first;
    longint baseline;
    string cases[$];
    watchdog_cycles = cycle + 250000;
    cases = '{"bpsk_small", "qpsk", "rs247"};
    cheap = find_block(cases, 0, 0, 3, 1, 0);
    $display("block: %s", cheap.name);
    follow_case_control = 0;
    power_on();
    mac.ready_mode = READY_SPACED;
    demodulator.words.overlap = 1;

    send(cheap, first);
    send(cheap, tag);
    wait_started(tag, 60000);
    baseline = occupancy(first);
    check_fixed(first, baseline, 0, "default CONTROL");

    // After one write
    write_control(CONTROL_FIXED);
    wait_cycles(100);
    send(cheap, first);
    send(cheap, tag);
    wait_started(first, 60000);
    wait_cycles(100);
    ring_reset();
    ring_check(ADDRESS_CONTROL, CONTROL_DEFAULT);
    wait_started(tag, 60000);
    write_control(CONTROL_DEFAULT);
    wait_cycles(100);
    send(cheap, tag);
    send(cheap, tag);
    wait_done(120000);
    check_fixed(first, baseline, 1, "one write, ring reset in the block");
    check_fixed(first + 1, baseline, 1, "one write, block after the ring reset");
    check_fixed(first + 2, baseline, 0, "write after the ring reset");
    check_counters();

    // After two writes
    write_control(CONTROL_FIXED_UNGATED);
    write_control(CONTROL_FIXED);
    wait_cycles(100);
    send(cheap, first);
    send(cheap, tag);
    wait_started(first, 60000);
    wait_cycles(100);
    ring_reset();
    ring_check(ADDRESS_CONTROL, CONTROL_DEFAULT);
    wait_started(tag, 60000);
    write_control(CONTROL_DEFAULT);
    wait_cycles(100);
    send(cheap, tag);
    send(cheap, tag);
    wait_done(120000);
    check_fixed(first, baseline, 1, "two writes, ring reset in the block");
    check_fixed(first + 1, baseline, 1, "two writes, block after the ring reset");
    check_fixed(first + 2, baseline, 0, "write after the second ring reset");
    check_counters();

    // Across a whole block, and more status words than the lost count holds
    ring_reset_assert();
    send(cheap, tag);
    wait_done(60000);
    mac.ready_mode = READY_ALWAYS;
    repeat (LOST_LIMIT + 45) send_lone_sample(tag);
    wait_done(60000);
    mac.ready_mode = READY_SPACED;
    wait_cycles(20);
    ring_reset_release();
    ring_check(ADDRESS_ID, 16'h1fec);
    send(cheap, tag);
    wait_done(60000);
    check_counters();
  endtask

  // Core resets in the middle of a block after one and after two CONTROL
  // writes since the ring's own reset. The core must fetch a fresh copy.
  task automatic run_control_reset();
    fec_block cheap;
    int tag;
    int first;
    longint baseline;
    string cases[$];
    watchdog_cycles = cycle + 250000;
    cases = '{"bpsk_small", "qpsk", "rs247"};
    cheap = find_block(cases, 0, 0, 3, 1, 0);
    $display("block: %s", cheap.name);
    follow_case_control = 0;
    power_on();
    mac.ready_mode = READY_SPACED;
    demodulator.words.overlap = 1;

    send(cheap, first);
    send(cheap, tag);
    wait_done(60000);
    baseline = occupancy(first);
    check_fixed(first, baseline, 0, "default CONTROL");

    // After one write; the write is the first frame after the ring reset and
    // the descriptor meets the first edge after the core reset
    ring_reset();
    write_control(CONTROL_FIXED);
    wait_cycles(100);
    send(cheap, tag);
    wait_started(tag, 60000);
    wait_cycles(200);
    core_reset(LAUNCH_BLOCK, cheap, first);
    send(cheap, tag);
    wait_started(tag, 60000);
    write_control(CONTROL_DEFAULT);
    wait_cycles(100);
    send(cheap, tag);
    send(cheap, tag);
    wait_done(120000);
    check_fixed(first, baseline, 1, "one write, first block after the core reset");
    check_fixed(first + 1, baseline, 1, "one write, second block after the core reset");
    check_fixed(first + 2, baseline, 0, "write after the core reset");

    // After two writes
    ring_reset();
    write_control(CONTROL_FIXED_UNGATED);
    write_control(CONTROL_FIXED);
    wait_cycles(100);
    send(cheap, tag);
    wait_started(tag, 60000);
    wait_cycles(200);
    core_reset(LAUNCH_BLOCK, cheap, first);
    send(cheap, tag);
    wait_started(tag, 60000);
    write_control(CONTROL_DEFAULT);
    wait_cycles(100);
    send(cheap, tag);
    send(cheap, tag);
    wait_done(120000);
    check_fixed(first, baseline, 1, "two writes, first block after the core reset");
    check_fixed(first + 1, baseline, 1, "two writes, second block after the core reset");
    check_fixed(first + 2, baseline, 0, "write after the second core reset");
    check_counters();
  endtask

  // Every register by ring, frames the block must pass on unchanged, and the
  // counters against a few blocks.
  task automatic run_registers();
    fec_block cheap;
    int tag;
    string cases[$];
    logic [15:0] value;
    logic [7:0] unlisted[6];
    watchdog_cycles = cycle + 150000;
    cases = '{"bpsk_small", "qpsk", "rs247"};
    cheap = find_block(cases, 0, 0, 1, 0, 0);
    $display("block: %s", cheap.name);
    power_on();
    mac.ready_mode = READY_SPACED;
    wait_cycles(200);

    // Reset values, the first frame on the first edge after the ring reset
    ring_reset();
    ring_check(ADDRESS_ID, 16'h1fec);
    check_counters();

    // Unlisted and read-only addresses
    unlisted = '{8'h02, 8'h07, 8'h0d, 8'h10, 8'h41, 8'hff};
    foreach (unlisted[i]) begin
      ring_post(1'b0, unlisted[i], 16'd0);
    end
    foreach (unlisted[i]) begin
      ring_collect(ring_frames::make(1'b0, OWN_NODE, unlisted[i], 16'd0, 1'b0), 1, 1, 16'h0000, value);
    end
    ring_post(1'b1, ADDRESS_ID, 16'h1234);
    ring_post(1'b1, ADDRESS_CODEWORDS, 16'h5555);
    ring_post(1'b1, ADDRESS_LAST_STATUS, 16'haaaa);
    ring_post(1'b1, 8'h20, 16'hffff);
    ring_post(1'b0, 8'h20, 16'd0);
    ring_post(1'b0, ADDRESS_ID, 16'd0);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, ADDRESS_ID, 16'h1234, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, ADDRESS_CODEWORDS, 16'h5555, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, ADDRESS_LAST_STATUS, 16'haaaa, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, 8'h20, 16'hffff, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, 8'h20, 16'd0, 1'b0), 1, 1, 16'h0000, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_ID, 16'd0, 1'b0), 1, 1, 16'h1fec, value);
    check_counters();

    // CONTROL fields and reserved bits, each read one idle bit after its write
    ring_post(1'b1, ADDRESS_CONTROL, 16'hffff);
    ring_post(1'b0, ADDRESS_CONTROL, 16'd0);
    ring_post(1'b1, ADDRESS_CONTROL, 16'h0012);
    ring_post(1'b0, ADDRESS_CONTROL, 16'd0);
    ring_post(1'b1, ADDRESS_CONTROL, CONTROL_DEFAULT);
    ring_post(1'b0, ADDRESS_CONTROL, 16'd0);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, ADDRESS_CONTROL, 16'hffff, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_CONTROL, 16'd0, 1'b0), 1, 1, 16'h007f, value);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, ADDRESS_CONTROL, 16'h0012, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_CONTROL, 16'd0, 1'b0), 1, 1, 16'h0012, value);
    ring_collect(ring_frames::make(1'b1, OWN_NODE, ADDRESS_CONTROL, CONTROL_DEFAULT, 1'b0), 1, 0, 16'd0, value);
    ring_collect(ring_frames::make(1'b0, OWN_NODE, ADDRESS_CONTROL, 16'd0, 1'b0), 1, 1, CONTROL_DEFAULT, value);
    ring_control = CONTROL_DEFAULT;

    // Frames for other nodes, and one already acknowledged
    ring_pass_through(ring_frames::make(1'b1, 6'h06, ADDRESS_CONTROL, 16'h0000, 1'b0));
    ring_pass_through(ring_frames::make(1'b0, 6'h04, ADDRESS_ID, 16'h0000, 1'b0));
    ring_pass_through(ring_frames::make(1'b1, 6'h25, ADDRESS_CONTROL, 16'h0020, 1'b0));
    ring_pass_through(ring_frames::make(1'b1, 6'h05, ADDRESS_CONTROL, 16'h0020, 1'b1));
    ring_pass_through(ring_frames::make(1'b0, 6'h05, ADDRESS_ID, 16'h0000, 1'b1));
    ring_check(ADDRESS_CONTROL, CONTROL_DEFAULT);

    // Counters against blocks, a lone sample making a dropped block
    send(cheap, tag);
    send_lone_sample(tag);
    send(cheap, tag);
    wait_done(60000);
    check_counters();
    ring_read(ADDRESS_CODEWORDS, value);
    if (value == 0) begin
      fail("CODEWORDS did not count");
    end

    // Status words faster than the crossing. The lone samples close while
    // the block decodes, so their dropped words fill the queue and leave
    // back to back behind its codewords. The spaced word after them carries
    // the lost count.
    $display("status words faster than the crossing");
    mac.ready_mode = READY_ALWAYS;
    send(cheap, tag);
    repeat (12) send_lone_sample(tag);
    wait_done(60000);
    mac.ready_mode = READY_SPACED;
    send_lone_sample(tag);
    wait_done(60000);
    lost_overrun = 1;
    check_counters();

    // Test mode, where each reset pin bypasses its synchronizer
    $display("resets in test mode");
    test_mode = 1;
    port_check.synchronized = 0;
    wait_cycles(4);
    core_reset(LAUNCH_NONE, null, tag);
    ring_reset();
    ring_check(ADDRESS_CONTROL, CONTROL_DEFAULT);
    send(cheap, tag);
    wait_done(60000);
    check_counters();
    test_mode = 0;
    port_check.synchronized = 1;
  endtask

  // TEST SELECTION

  string test;

  initial begin
    case_pkg::error_count = 0;
    block_number = 0;
    ring_control = CONTROL_DEFAULT;
    follow_case_control = 1;
    base_codewords = 0;
    base_failed = 0;
    base_dropped = 0;
    base_statuses = 0;
    lost_expected = 0;
    lost_overrun = 0;
    ring_down_statuses = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s", test);
    if (!(test inside {"workload", "qpsk", "psk8", "estimator", "failing", "erasures", "framing", "backpressure",
                       "core_reset", "ring_reset", "registers"})) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
  end

  // Anything output after the last expected word fails in the MAC model.
  task automatic finish_run();
    wait_cycles(200);
    $display("%0d core cycles of %0.3f ns, %0d ring frames, %0d bytes, %0d status words", cycle, period_ns,
             ring.frames, mac.bytes_taken, mac.statuses);
    if (case_pkg::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", case_pkg::error_count);
    end
    $finish;
  endtask

  // One process for each run keeps each simulator function small.
  initial begin
    #1;
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "qpsk") begin
      run_cases('{"bpsk_small", "qpsk", "rs247"});
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "psk8") begin
      run_cases('{"psk8_full"});
      run_estimate_meeting();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "estimator") begin
      run_cases('{"estimator"});
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "failing") begin
      run_cases('{"failing", "weak_bytes"});
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "erasures") begin
      run_cases('{"erasure_limit", "erasure_off"});
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "framing") begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "core_reset") begin
      run_core_reset();
      run_control_reset();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "ring_reset") begin
      run_ring_reset();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test == "registers") begin
      run_registers();
      finish_run();
    end
  end

endmodule
