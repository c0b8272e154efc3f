// Unit testbench of the register ring and its core bridge across both resets.
module ring_tb;

  localparam logic [5:0]  Node = 6'h05;
  localparam logic [15:0] ControlDefault = 16'h0049;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #6.25 clk = ~clk;

  initial begin
    #3.3;
    forever #25 ring_clk = ~ring_clk;
  end

  // RESETS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_port_rst_n;
  logic core_logic_rst_n;
  logic ring_port_rst_n;
  logic ring_logic_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_logic_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (1'b0),
    .port_rst_n  (ring_port_rst_n),
    .logic_rst_n (ring_logic_rst_n)
  );

  // DEVICES UNDER TEST
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        config_toggle;
  logic [15:0] config_value;
  logic        ring_reset_level;
  logic        status_ack_toggle;
  logic        core_reset_ack;
  logic        status_request_toggle;
  logic [15:0] status_value;
  logic [7:0]  lost_count;
  logic        core_reset_level;
  logic        ring_reset_ack;
  logic        config_request;
  logic [1:0]  config_threshold;
  logic [2:0]  config_diff_shift;
  logic        config_fixed_passes;
  logic        config_gate_enable;
  logic        status_report_valid = 1'b0;
  logic [15:0] status_report_word = 16'd0;

  register_ring u_ring (
    .ring_clk              (ring_clk),
    .ring_port_rst_n       (ring_port_rst_n),
    .ring_logic_rst_n      (ring_logic_rst_n),
    .ring_in               (ring_in),
    .ring_out              (ring_out),
    .config_toggle         (config_toggle),
    .config_value          (config_value),
    .ring_reset_level      (ring_reset_level),
    .status_ack_toggle     (status_ack_toggle),
    .core_reset_ack        (core_reset_ack),
    .status_request_toggle (status_request_toggle),
    .status_value          (status_value),
    .lost_count            (lost_count),
    .core_reset_level      (core_reset_level),
    .ring_reset_ack        (ring_reset_ack),
    .config_request        (config_request)
  );

  ring_core_bridge u_bridge (
    .clk                   (clk),
    .rst_n                 (core_logic_rst_n),
    .config_toggle         (config_toggle),
    .config_value          (config_value),
    .ring_reset_level      (ring_reset_level),
    .status_ack_toggle     (status_ack_toggle),
    .core_reset_ack        (core_reset_ack),
    .status_request_toggle (status_request_toggle),
    .status_value          (status_value),
    .lost_count            (lost_count),
    .core_reset_level      (core_reset_level),
    .ring_reset_ack        (ring_reset_ack),
    .config_request        (config_request),
    .config_threshold      (config_threshold),
    .config_diff_shift     (config_diff_shift),
    .config_fixed_passes   (config_fixed_passes),
    .config_gate_enable    (config_gate_enable),
    .status_report_valid   (status_report_valid),
    .status_report_word    (status_report_word)
  );

  // CHECKS
  int  errors = 0;
  int  checks = 0;
  bit  corrupt;
  int  stale_release;

  task automatic expect_value(input string what, input logic [15:0] got, input logic [15:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got 0x%04h, expected 0x%04h", what, got, expected);
    end
  endtask

  // The core copy may change only to an allowed value.
  logic [6:0] core_copy;
  logic [6:0] allowed_copy = 7'h49;
  logic [6:0] other_allowed_copy = 7'h49;
  logic [6:0] last_copy = 7'h49;
  bit         monitor_on = 1'b0;

  assign core_copy = {config_gate_enable, config_fixed_passes, config_diff_shift, config_threshold};

  always @(posedge clk) begin
    if (monitor_on && core_copy !== last_copy) begin
      checks++;
      if (core_copy !== allowed_copy && core_copy !== other_allowed_copy) begin
        errors++;
        $display("FAIL core copy changed to 0x%02h, allowed 0x%02h or 0x%02h", core_copy, allowed_copy, other_allowed_copy);
      end
    end
    last_copy <= core_copy;
  end

  // RING MASTER
  // Bits change on the falling edge, so the node samples each in the middle of its bit time.
  task automatic frame(input logic [39:0] sent, output logic [39:0] returned, input int release_at = -1);
    returned = 40'd0;
    for (int index = 0; index < 80; index++) begin
      @(negedge ring_clk);
      if (index >= 40) begin
        returned[79 - index] = ring_out;
      end
      ring_in = index < 40 ? sent[39 - index] : 1'b0;
      if (index == release_at) begin
        ring_rst_n = 1'b1;
      end
    end
  endtask

  function automatic logic [39:0] make_frame(input logic write, input logic [5:0] node, input logic [7:0] address,
                                             input logic [15:0] data, input logic ack);
    return {1'b1, write, node, address, data, ack, 7'd0};
  endfunction

  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] value, input int release_at = -1);
    logic [39:0] sent;
    logic [39:0] returned;
    logic [39:0] expected;
    sent = make_frame(write, Node, address, data, 1'b0);
    frame(sent, returned, release_at);
    value = returned[23:8];
    expected = sent;
    expected[7] = 1'b1;
    if (!write) begin
      expected[23:8] = returned[23:8];
    end
    checks++;
    if (returned !== expected) begin
      errors++;
      $display("FAIL frame 0x%010h returned 0x%010h", sent, returned);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic check_register(input string what, input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    access(1'b0, address, 16'd0, value);
    expect_value(what, value, expected);
  endtask

  task automatic pass_through(input string what, input logic [39:0] sent, input int release_at = -1);
    logic [39:0] returned;
    frame(sent, returned, release_at);
    checks++;
    if (returned !== sent) begin
      errors++;
      $display("FAIL %s: frame 0x%010h came back as 0x%010h", what, sent, returned);
    end
  endtask

  // Writes CONTROL and lets the core take its copy.
  task automatic write_control(input logic [6:0] value);
    other_allowed_copy = allowed_copy;
    allowed_copy = value;
    write_register(8'h01, {9'd0, value});
    repeat (10) @(posedge ring_clk);
  endtask

  // STATUS SOURCE
  int codewords = 0;
  int failed = 0;
  int dropped = 0;
  logic [15:0] last_status = 16'd0;

  task automatic send_status(input logic [15:0] word);
    @(negedge clk);
    status_report_valid = 1'b1;
    status_report_word = word;
    @(negedge clk);
    status_report_valid = 1'b0;
  endtask

  // A spaced word always reaches the ring.
  task automatic spaced_status(input logic [15:0] word);
    send_status(word);
    last_status = word;
    if (word[15:14] == 2'd0) begin
      codewords++;
      failed += int'(word[0]);
    end
    if (word[15:14] == 2'd1) begin
      dropped++;
    end
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic check_counters(input string phase, input int lost);
    check_register({phase, " CODEWORDS"}, 8'h08, 16'(codewords));
    check_register({phase, " FAILED"}, 8'h09, 16'(failed));
    check_register({phase, " DROPPED"}, 8'h0A, 16'(dropped));
    check_register({phase, " LOST"}, 8'h0B, 16'(lost));
    check_register({phase, " LAST_STATUS"}, 8'h0C, last_status);
  endtask

  task automatic clear_expected_counters();
    codewords = 0;
    failed = 0;
    dropped = 0;
    last_status = 16'd0;
  endtask

  // RESETS
  task automatic ring_reset(input int edges);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (edges) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clear_expected_counters();
    repeat (60) @(posedge ring_clk);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_copy(input string what, input logic [6:0] expected);
    expect_value({what, " core copy"}, {9'd0, core_copy}, {9'd0, expected});
  endtask

  // BIT STREAMS
  typedef logic bit_stream[$];

  task automatic add_frame(inout bit_stream bits, input logic [39:0] value);
    for (int index = 39; index >= 0; index--) begin
      bits.push_back(value[index]);
    end
  endtask

  task automatic add_idle(inout bit_stream bits, input int count);
    for (int index = 0; index < count; index++) begin
      bits.push_back(1'b0);
    end
  endtask

  function automatic logic [39:0] stream_word(input bit_stream bits, input int start);
    logic [39:0] value;
    for (int index = 0; index < 40; index++) begin
      value[39 - index] = start + index < bits.size() ? bits[start + index] : 1'bx;
    end
    return value;
  endfunction

  // Bit j is driven on falling edge j, sampled on the next rising edge and read back from ring_out 40 edges later.
  // ring_rst_n changes together with bits fall_at and rise_at, so bit rise_at is sampled on edge 1.
  task automatic stream(input bit_stream sent, output bit_stream returned, input int fall_at = -1, input int rise_at = -1);
    returned = {};
    for (int index = 0; index < sent.size() + 40; index++) begin
      @(negedge ring_clk);
      if (index >= 40) begin
        returned.push_back(ring_out);
      end
      ring_in = index < sent.size() ? sent[index] : 1'b0;
      if (index == fall_at) begin
        ring_rst_n = 1'b0;
      end
      if (index == rise_at) begin
        ring_rst_n = 1'b1;
      end
    end
  endtask

  // Whole-stream compare
  task automatic check_stream(input string what, input bit_stream expected, input bit_stream returned, input int starts[$],
                              input int rise_at);
    int wrong_bits;
    bit in_frame;
    string frames;
    string idle;

    wrong_bits = 0;
    for (int index = 0; index < expected.size(); index++) begin
      if (index >= returned.size() || returned[index] !== expected[index]) begin
        wrong_bits++;
      end
    end
    if (returned.size() != expected.size()) begin
      wrong_bits++;
    end

    checks++;
    if (wrong_bits == 0) begin
      return;
    end
    errors++;

    frames = "";
    foreach (starts[i]) begin
      frames = {frames, $sformatf(", frame at edge %0d back as 0x%010h, expected 0x%010h", starts[i] - rise_at + 1,
                                  stream_word(returned, starts[i]), stream_word(expected, starts[i]))};
    end

    idle = "";
    for (int index = 0; index < expected.size(); index++) begin
      in_frame = 1'b0;
      foreach (starts[i]) begin
        if (index >= starts[i] && index < starts[i] + 40) begin
          in_frame = 1'b1;
        end
      end
      if (!in_frame && (index >= returned.size() || returned[index] !== expected[index])) begin
        idle = {idle, $sformatf(" %0d", index - rise_at + 1)};
      end
    end
    if (idle != "") begin
      idle = {", idle bits wrong at edges", idle};
    end

    $display("FAIL %s: %0d of %0d bits wrong%s%s", what, wrong_bits, expected.size(), frames, idle);
  endtask

  task automatic check_control(input string what);
    logic [15:0] value;
    access(1'b0, 8'h01, 16'd0, value);
    expect_value({what, " CONTROL"}, value, ControlDefault);
    if (value !== ControlDefault) begin
      write_control(ControlDefault[6:0]);
    end
  endtask

  // Ring reset over bits 0 to 34
  task automatic crossing_frames(input string what, input logic [39:0] first, input int first_edge, input bit second_sent,
                                 input logic [39:0] second, input logic [39:0] second_back);
    int rise_at;
    int first_at;
    int starts[$];
    bit_stream sent;
    bit_stream expected;
    bit_stream returned;

    rise_at = 35;
    first_at = rise_at + first_edge - 1;
    add_idle(sent, first_at);
    add_frame(sent, first);
    add_idle(expected, first_at);
    add_frame(expected, first);
    starts.push_back(first_at);

    if (second_sent) begin
      add_idle(sent, 1);
      add_frame(sent, second);
      add_idle(expected, 1);
      add_frame(expected, second_back);
      starts.push_back(first_at + 41);
    end

    add_idle(sent, 40);
    add_idle(expected, 40);
    stream(sent, returned, 0, rise_at);
    check_stream(what, expected, returned, starts, rise_at);

    repeat (20) @(posedge ring_clk);
    check_control(what);
  endtask

  // Node-9 frame, then an ID read
  task automatic short_reset_in_frame(input int edges, input int offset);
    int passing_at;
    int read_at;
    int fall_at;
    int rise_at;
    int starts[$];
    logic [39:0] passing;
    logic [39:0] read;
    logic [39:0] read_back;
    bit_stream sent;
    bit_stream expected;
    bit_stream returned;
    string what;

    passing = make_frame(1'b0, 6'h09, 8'h80, 16'h8500, 1'b0);
    read = make_frame(1'b0, Node, 8'h00, 16'h0000, 1'b0);
    passing_at = 2;
    read_at = passing_at + 41;
    fall_at = passing_at + offset;
    rise_at = fall_at + edges;

    // Read taken from edge 1
    read_back = read_at >= rise_at ? make_frame(1'b0, Node, 8'h00, 16'h1FEC, 1'b1) : read;

    add_idle(sent, passing_at);
    add_frame(sent, passing);
    add_idle(sent, 1);
    add_frame(sent, read);
    add_idle(sent, 40);
    add_idle(expected, passing_at);
    add_frame(expected, passing);
    add_idle(expected, 1);
    add_frame(expected, read_back);
    add_idle(expected, 40);
    starts.push_back(passing_at);
    starts.push_back(read_at);

    what = $sformatf("ring reset of %0d edges falling %0d edges after the node-9 start bit", edges, offset);
    stream(sent, returned, fall_at, rise_at);
    check_stream(what, expected, returned, starts, rise_at);

    repeat (60) @(posedge ring_clk);
    check_control(what);
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] value;
    int lost_words;
    int burst_codewords;
    int wait_cycles;

    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("stale_release=%d", stale_release)) begin
      stale_release = 1;
    end

    // Both domains leave reset, the ring after the power-up minimum of 40 edges. The first frame starts on the first edge after ring_rst_n rises.
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    monitor_on = 1'b1;
    repeat (40) @(negedge ring_clk);
    allowed_copy = 7'h35;
    other_allowed_copy = 7'h49;
    access(1'b1, 8'h01, 16'h0035, value, 0);
    repeat (10) @(posedge ring_clk);
    check_register("CONTROL after the first-edge frame", 8'h01, 16'h0035);
    expect_copy("first-edge write", 7'h35);

    // REGISTER MAP
    check_register("ID", 8'h00, corrupt ? 16'h1FED : 16'h1FEC);
    check_register("unlisted address", 8'h33, 16'h0000);
    write_register(8'h00, 16'hBEEF);
    check_register("ID after a write", 8'h00, 16'h1FEC);
    write_control(7'h7F);
    write_register(8'h01, 16'hFFFF);
    check_register("CONTROL reserved bits", 8'h01, 16'h007F);
    expect_copy("CONTROL 0x7F", 7'h7F);
    pass_through("other node", make_frame(1'b1, 6'h06, 8'h01, 16'h0000, 1'b0));
    pass_through("ack already set", make_frame(1'b1, Node, 8'h01, 16'h0000, 1'b1));
    check_register("CONTROL after foreign frames", 8'h01, 16'h007F);

    // STATUS WORDS
    spaced_status(16'h0000);
    spaced_status(16'h0001);
    spaced_status(16'h4002);
    spaced_status(16'h8000);
    spaced_status(16'h0AC4);
    check_counters("spaced words", 0);

    // Back-to-back words lose all but the first while its request is open.
    for (int index = 0; index < 10; index++) begin
      send_status(16'h0010);
    end
    repeat (12) @(posedge ring_clk);
    spaced_status(16'h0020);
    access(1'b0, 8'h08, 16'd0, value);
    burst_codewords = int'(value);
    access(1'b0, 8'h0B, 16'd0, value);
    lost_words = int'(value);
    expect_value("burst CODEWORDS plus LOST", 16'(burst_codewords + lost_words), 16'(codewords + 10));
    checks++;
    if (lost_words < 1 || lost_words > 9) begin
      errors++;
      $display("FAIL burst LOST %0d", lost_words);
    end
    codewords += 10 - lost_words;
    last_status = 16'h0020;
    check_counters("after the burst", lost_words);

    // RING RESET AFTER ONE WRITE
    write_control(7'h12);
    ring_reset(3);
    check_register("CONTROL after ring reset", 8'h01, ControlDefault);
    expect_copy("ring reset after one write", 7'h12);
    check_counters("after ring reset", 0);

    // RING RESET AFTER TWO WRITES, WITH WORDS WHILE THE RING IS DOWN
    write_control(7'h2B);
    write_control(7'h56);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clear_expected_counters();
    repeat (8) @(posedge ring_clk);
    send_status(16'h0000);
    repeat (3) @(negedge clk);
    send_status(16'h0000);
    repeat (60) @(posedge ring_clk);
    spaced_status(16'h0040);
    expect_copy("ring reset after two writes", 7'h56);
    check_counters("words during ring reset", 2);

    // CORE RESET AFTER ONE WRITE
    write_control(7'h1D);
    other_allowed_copy = 7'h49;
    core_reset(6);
    repeat (4) @(negedge clk);
    send_status(16'h8000);
    last_status = 16'h8000;
    repeat (40) @(posedge ring_clk);
    expect_copy("core reset after one write", 7'h1D);
    check_counters("after core reset", 2);

    // CORE RESET AFTER TWO WRITES
    write_control(7'h3E);
    write_control(7'h61);
    other_allowed_copy = 7'h49;
    core_reset(4);
    repeat (40) @(posedge ring_clk);
    expect_copy("core reset after two writes", 7'h61);
    spaced_status(16'h0001);
    check_counters("after the second core reset", 2);

    // TWO-CYCLE CORE RESET WHILE BOTH TOGGLES ARE 1
    if (!config_toggle) begin
      write_control(7'h61);
    end
    if (!status_request_toggle) begin
      spaced_status(16'h0000);
    end
    expect_value("config toggle before the short reset", {15'd0, config_toggle}, 16'd1);
    expect_value("request toggle before the short reset", {15'd0, status_request_toggle}, 16'd1);
    other_allowed_copy = 7'h49;
    core_reset(2);
    repeat (40) @(posedge ring_clk);
    expect_copy("two-cycle core reset", 7'h61);
    check_counters("after the two-cycle core reset", 2);
    spaced_status(16'h4001);
    check_counters("word after the two-cycle core reset", 2);

    // RING RESET WHILE THE CORE WAITS FOR ITS FRESH COPY
    // The ring's reset flips config_toggle back to 0 here. The core must not take that for a copy, and gets the ring's defaults once the ring is back.
    if (!config_toggle) begin
      write_control(7'h61);
    end
    expect_value("config toggle before the overlapping resets", {15'd0, config_toggle}, 16'd1);
    other_allowed_copy = 7'h49;
    core_reset(4);
    wait_cycles = 0;
    while (!config_request && wait_cycles < 2000) begin
      @(negedge clk);
      wait_cycles++;
    end
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clear_expected_counters();
    allowed_copy = 7'h49;
    repeat (120) @(posedge ring_clk);
    expect_copy("ring reset while the copy is requested", 7'h49);
    check_register("CONTROL after the overlapping resets", 8'h01, ControlDefault);

    // REQUEST OPEN WHEN THE RING RESETS
    fork
      send_status(16'h0000);
      ring_rst_n = 1'b0;
    join
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clear_expected_counters();
    repeat (60) @(posedge ring_clk);
    spaced_status(16'h0000);
    check_counters("request open at a ring reset", 1);

    // LOST COUNT LIMIT
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    for (int index = 0; index < 300; index++) begin
      send_status(16'h0000);
    end
    ring_rst_n = 1'b1;
    clear_expected_counters();
    repeat (60) @(posedge ring_clk);
    spaced_status(16'h0000);
    check_counters("300 words while the ring is down", 255);

    // STALE FRAME ACROSS THE RING RESET
    write_control(7'h0A);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    pass_through("frame straddling the reset release", make_frame(1'b1, Node, 8'h01, 16'h0077, 1'b0), stale_release);
    clear_expected_counters();
    repeat (20) @(posedge ring_clk);
    check_register("CONTROL after the stale frame", 8'h01, ControlDefault);
    expect_copy("stale frame", 7'h0A);

    // FRAME ON THE FIRST EDGE AFTER A LATER RING RESET
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    other_allowed_copy = allowed_copy;
    allowed_copy = 7'h24;
    access(1'b1, 8'h01, 16'h0024, value, 0);
    repeat (20) @(posedge ring_clk);
    check_register("CONTROL from the first-edge frame", 8'h01, 16'h0024);
    expect_copy("first-edge frame after a ring reset", 7'h24);
    spaced_status(16'h0000);
    check_counters("after the last ring reset", 0);

    // FRAMES ACROSS THE RING RESET
    write_control(ControlDefault[6:0]);
    check_control("before the crossing frames");

    // Stream alignment
    begin
      bit_stream sent;
      bit_stream expected;
      bit_stream returned;
      int starts[$];

      // Read without a reset
      add_frame(sent, make_frame(1'b0, Node, 8'h00, 16'h0000, 1'b0));
      add_idle(sent, 40);
      add_frame(expected, make_frame(1'b0, Node, 8'h00, 16'h1FEC, 1'b1));
      add_idle(expected, 40);
      starts.push_back(0);
      stream(sent, returned);
      check_stream("streamed ID read", expected, returned, starts, 0);

      // Write on edge 1
      sent = {};
      expected = {};
      add_idle(sent, 10);
      add_frame(sent, make_frame(1'b1, Node, 8'h01, 16'h0035, 1'b0));
      add_idle(sent, 40);
      add_idle(expected, 10);
      add_frame(expected, make_frame(1'b1, Node, 8'h01, 16'h0035, 1'b1));
      add_idle(expected, 40);
      starts = {};
      starts.push_back(10);
      other_allowed_copy = allowed_copy;
      allowed_copy = 7'h35;
      stream(sent, returned, 0, 10);
      check_stream("streamed write on edge 1", expected, returned, starts, 10);
      repeat (20) @(posedge ring_clk);
      check_register("CONTROL from the streamed edge-1 write", 8'h01, 16'h0035);
      write_control(ControlDefault[6:0]);
    end

    // Node-4 frame behind the crossing frame
    crossing_frames("node-4 read behind a frame from edge -9", make_frame(1'b0, 6'h09, 8'h80, 16'h8500, 1'b0), -9,
                    1'b1, make_frame(1'b0, 6'h04, 8'h00, 16'h0000, 1'b0), make_frame(1'b0, 6'h04, 8'h00, 16'h0000, 1'b0));

    // Node-5 read behind the crossing frame
    for (int lead = 1; lead <= 16; lead++) begin
      crossing_frames($sformatf("ID read behind a frame from edge %0d", 1 - lead),
                      make_frame(1'b0, 6'h09, 8'h80, 16'h8500, 1'b0), 1 - lead,
                      1'b1, make_frame(1'b0, Node, 8'h00, 16'h0000, 1'b0), make_frame(1'b0, Node, 8'h00, 16'h1FEC, 1'b1));
    end

    // CONTROL write pattern in the data field
    for (int lead = 1; lead <= 16; lead++) begin
      crossing_frames($sformatf("CONTROL write pattern in a frame from edge %0d", 1 - lead),
                      make_frame(1'b0, 6'h09, 8'h80, 16'hC501, 1'b0), 1 - lead, 1'b0, 40'd0, 40'd0);
    end

    // Short ring reset inside a passing frame
    for (int edges = 1; edges <= 4; edges++) begin
      for (int offset = 0; offset < 80; offset++) begin
        short_reset_in_frame(edges, offset);
      end
    end

    $display("RING BENCH END checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
