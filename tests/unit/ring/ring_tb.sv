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

    // Both domains leave reset. The first frame starts on the first edge after ring_rst_n rises.
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    monitor_on = 1'b1;
    repeat (4) @(negedge ring_clk);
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

    $display("RING BENCH END checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
