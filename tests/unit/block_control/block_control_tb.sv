// Unit testbench of block_control under a reset asserted in the cycle of a start pulse.
module block_control_tb;

  localparam int PERIOD = 10;
  localparam int RESET_CYCLES = 3;
  localparam int QUIET_CYCLES = 6;
  localparam int WAIT_LIMIT = 64;
  localparam int RESET_CASES = 3;
  localparam int PULSE_CHECKS = 4;
  localparam int WATCHDOG = PERIOD * 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        decoder_idle;
  logic        close_valid = 1'b0;
  logic        close_ready;
  logic        close_good = 1'b0;
  logic [3:0]  close_reason = 4'd0;
  logic        close_bank = 1'b0;
  logic [1:0]  close_modulation = 2'd0;
  logic [6:0]  close_carriers = 7'd0;
  logic [11:0] close_symbols = 12'd0;
  logic [12:0] close_columns = 13'd0;
  logic [11:0] close_steps = 12'd0;
  logic        close_rs_code = 1'b0;
  logic [1:0]  close_pass_limit = 2'd0;
  logic [7:0]  close_length0 = 8'd0;
  logic [7:0]  close_length1 = 8'd0;
  logic [6:0]  close_seed = 7'd0;
  logic        descriptor_set;

  logic        drop_valid;
  logic        drop_ready = 1'b1;
  logic [3:0]  drop_number;
  logic [3:0]  drop_reason;
  logic        block_active;
  logic        block_parity;

  logic [1:0]  control_threshold = 2'd1;
  logic [2:0]  control_diff_shift = 3'd2;
  logic        control_fixed_passes = 1'b0;
  logic        control_gate_enable = 1'b1;

  logic [1:0]  block_modulation;
  logic [6:0]  block_carriers;
  logic [11:0] block_symbols;
  logic [12:0] block_columns;
  logic [11:0] block_steps;
  logic        block_rs_code;
  logic [7:0]  block_length0;
  logic [7:0]  block_length1;
  logic [6:0]  block_seed;
  logic        block_bank;
  logic        block_set;
  logic [1:0]  block_pass;
  logic        block_last_pass;
  logic [3:0]  block_number;
  logic [1:0]  config_threshold;
  logic [2:0]  config_diff_shift;

  logic        pass_start;
  logic        block_start;
  logic        equalizer_done = 1'b0;
  logic        sova_done = 1'b0;
  logic        rs_pass_done = 1'b0;
  logic        rs_block_complete = 1'b0;
  logic        output_idle = 1'b1;
  logic        estimate_select;
  logic        estimate_start;
  logic        estimate_done = 1'b0;

  logic        enable_estimate;

  int errors;
  int checks;
  int differences;
  int cases;
  int hits;
  int pass_starts;
  int block_starts;
  int estimate_starts;

  always #(PERIOD / 2) clk = ~clk;

  block_control u_dut (.*);

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $error("block_control_tb: watchdog");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH %0t: %s", $time, text);
    end
  endtask

  // Inputs change one time unit after the rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // START PULSE COUNTS
  always @(posedge clk) begin
    if (rst_n) begin
      pass_starts += int'(pass_start);
      block_starts += int'(block_start);
      estimate_starts += int'(estimate_start);
    end
  end

  // RESET VALUES
  // With enforce low the differences are only counted, to show that a case left the outputs away from reset.
  task automatic compare(input string phase, input string name, input logic [15:0] actual,
                         input logic [15:0] expected, input bit enforce);
    if (actual !== expected) begin
      differences++;
    end
    if (enforce) begin
      checks++;
      if (actual !== expected) begin
        fail($sformatf("%s: %s is %0h, expected %0h", phase, name, actual, expected));
      end
    end
  endtask

  // From the first edge after release the configuration copy follows the control inputs again, because decoder_idle
  // is high. With copied set, config_* and enable_estimate are expected to hold the control values.
  task automatic check_reset(input string phase, input bit copied, input bit enforce);
    differences = 0;
    compare(phase, "pass_start", 16'(pass_start), 16'd0, enforce);
    compare(phase, "block_start", 16'(block_start), 16'd0, enforce);
    compare(phase, "estimate_start", 16'(estimate_start), 16'd0, enforce);
    compare(phase, "estimate_select", 16'(estimate_select), 16'd0, enforce);
    compare(phase, "decoder_idle", 16'(decoder_idle), 16'd1, enforce);
    compare(phase, "block_active", 16'(block_active), 16'd0, enforce);
    compare(phase, "close_ready", 16'(close_ready), 16'd1, enforce);
    compare(phase, "descriptor_set", 16'(descriptor_set), 16'd0, enforce);
    compare(phase, "drop_valid", 16'(drop_valid), 16'd0, enforce);
    compare(phase, "drop_number", 16'(drop_number), 16'd0, enforce);
    compare(phase, "drop_reason", 16'(drop_reason), 16'd0, enforce);
    compare(phase, "block_parity", 16'(block_parity), 16'd0, enforce);
    compare(phase, "block_modulation", 16'(block_modulation), 16'd0, enforce);
    compare(phase, "block_carriers", 16'(block_carriers), 16'd0, enforce);
    compare(phase, "block_symbols", 16'(block_symbols), 16'd0, enforce);
    compare(phase, "block_columns", 16'(block_columns), 16'd0, enforce);
    compare(phase, "block_steps", 16'(block_steps), 16'd0, enforce);
    compare(phase, "block_rs_code", 16'(block_rs_code), 16'd0, enforce);
    compare(phase, "block_length0", 16'(block_length0), 16'd0, enforce);
    compare(phase, "block_length1", 16'(block_length1), 16'd0, enforce);
    compare(phase, "block_seed", 16'(block_seed), 16'd0, enforce);
    compare(phase, "block_bank", 16'(block_bank), 16'd0, enforce);
    compare(phase, "block_set", 16'(block_set), 16'd0, enforce);
    compare(phase, "block_pass", 16'(block_pass), 16'd0, enforce);
    compare(phase, "block_last_pass", 16'(block_last_pass), 16'd0, enforce);
    compare(phase, "block_number", 16'(block_number), 16'd0, enforce);
    compare(phase, "config_threshold", 16'(config_threshold), copied ? 16'(control_threshold) : 16'd1, enforce);
    compare(phase, "config_diff_shift", 16'(config_diff_shift), copied ? 16'(control_diff_shift) : 16'd2, enforce);
    compare(phase, "enable_estimate", 16'(enable_estimate), copied ? 16'(!control_gate_enable) : 16'd0, enforce);
  endtask

  // FRAME STORE STAND-IN
  task automatic offer(input bit good, input logic [3:0] reason, input logic [1:0] limit);
    int waited;
    close_valid = 1'b1;
    close_good = good;
    close_reason = reason;
    close_pass_limit = limit;
    close_bank = 1'b1;
    close_modulation = 2'd2;
    close_carriers = 7'd96;
    close_symbols = 12'd300;
    close_columns = 13'd4095;
    close_steps = 12'd77;
    close_rs_code = 1'b1;
    close_length0 = 8'd255;
    close_length1 = 8'd128;
    close_seed = 7'd85;
    waited = 0;
    forever begin
      @(negedge clk);
      if (close_ready) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("close never taken");
        break;
      end
    end
    next_cycle();
    close_valid = 1'b0;
  endtask

  task automatic offer_drop(input logic [3:0] reason, input logic [3:0] number);
    offer(1'b0, reason, 2'd1);
    if (drop_valid !== 1'b1 || drop_number !== number || drop_reason !== reason) begin
      fail($sformatf("dropped close gave drop_valid %b number %0d reason %0d, expected number %0d reason %0d",
                     drop_valid, drop_number, drop_reason, number, reason));
    end
  endtask

  // UNIT STAND-INS
  task automatic wait_pulse(input string name, input int which);
    int waited;
    waited = 0;
    forever begin
      next_cycle();
      if ((which == 0 && pass_start) || (which == 1 && estimate_start)) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no %s pulse", name));
        break;
      end
    end
  endtask

  task automatic finish_pass(input bit complete);
    output_idle = 1'b0;
    repeat (2) next_cycle();
    equalizer_done = 1'b1;
    next_cycle();
    equalizer_done = 1'b0;
    repeat (3) next_cycle();
    sova_done = 1'b1;
    rs_pass_done = 1'b1;
    rs_block_complete = complete;
    next_cycle();
    sova_done = 1'b0;
    rs_pass_done = 1'b0;
    repeat (2) next_cycle();
    output_idle = 1'b1;
  endtask

  task automatic finish_estimate();
    repeat (3) next_cycle();
    estimate_done = 1'b1;
    next_cycle();
    estimate_done = 1'b0;
  endtask

  task automatic expect_pulse(input string name, input bit pass, input bit block, input bit estimate,
                              input logic [1:0] number);
    if (pass_start !== pass || block_start !== block || estimate_start !== estimate || block_pass !== number) begin
      fail($sformatf("%s: pass_start %b block_start %b estimate_start %b block_pass %0d", name, pass_start,
                     block_start, estimate_start, block_pass));
    end else begin
      hits++;
    end
  endtask

  // RESET IN THE PULSE CYCLE
  // Entered one time unit after the edge that raised the pulse. The reset falls two units later, well before the
  // next edge, and is released in the middle of a cycle as well.
  task automatic reset_in_pulse(input string name);
    cases++;
    check_reset({name, ", before the reset"}, 1'b0, 1'b0);
    $display("CASE %s: %0d outputs away from their reset values before the reset", name, differences);
    #2;
    rst_n = 1'b0;
    close_valid = 1'b0;
    equalizer_done = 1'b0;
    sova_done = 1'b0;
    rs_pass_done = 1'b0;
    rs_block_complete = 1'b0;
    estimate_done = 1'b0;
    output_idle = 1'b1;
    drop_ready = 1'b0;
    #1;
    check_reset({name, ", reset asserted"}, 1'b0, 1'b1);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      #1;
      check_reset($sformatf("%s, falling edge %0d in reset", name, cycle), 1'b0, 1'b1);
      @(posedge clk);
      #1;
      check_reset($sformatf("%s, rising edge %0d in reset", name, cycle), 1'b0, 1'b1);
    end
    #2;
    rst_n = 1'b1;
    #1;
    check_reset({name, ", reset released"}, 1'b0, 1'b1);
    #5;
    check_reset({name, ", just before the first edge after release"}, 1'b0, 1'b1);
    #2;
    check_reset({name, ", after the first edge after release"}, 1'b1, 1'b1);
    drop_ready = 1'b1;

    // No start after the reset
    pass_starts = 0;
    block_starts = 0;
    estimate_starts = 0;
    repeat (QUIET_CYCLES) begin
      next_cycle();
      checks++;
      if (decoder_idle !== 1'b1 || block_active !== 1'b0 || pass_start !== 1'b0 || block_start !== 1'b0
          || estimate_start !== 1'b0) begin
        fail($sformatf("%s, after the reset: decoder_idle %b block_active %b, pass, block, estimate start %b%b%b",
                       name, decoder_idle, block_active, pass_start, block_start, estimate_start));
      end
    end
    if (pass_starts || block_starts || estimate_starts) begin
      fail($sformatf("%s: %0d pass_start, %0d block_start, %0d estimate_start after the reset", name, pass_starts,
                     block_starts, estimate_starts));
    end
  endtask

  task automatic set_control(input logic [1:0] threshold, input logic [2:0] diff_shift, input bit fixed_passes,
                             input bit gate_enable);
    control_threshold = threshold;
    control_diff_shift = diff_shift;
    control_fixed_passes = fixed_passes;
    control_gate_enable = gate_enable;
    repeat (2) next_cycle();
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    checks = 0;
    cases = 0;
    hits = 0;

    // Power-on reset
    repeat (2) next_cycle();
    check_reset("power-on reset", 1'b0, 1'b1);
    #2;
    rst_n = 1'b1;
    next_cycle();
    check_reset("after the power-on reset", 1'b1, 1'b1);

    // Reset with block_start and pass_start in pass 1
    set_control(2'd3, 3'd5, 1'b1, 1'b1);
    offer_drop(4'd5, 4'd0);
    offer_drop(4'd9, 4'd1);
    offer(1'b1, 4'd0, 2'd2);
    wait_pulse("pass_start", 0);
    expect_pulse("pass 1 start", 1'b1, 1'b1, 1'b0, 2'd1);
    reset_in_pulse("block_start and pass_start of pass 1");

    // Reset with pass_start alone in the last pass, a dropped block waiting and the gate enable off
    set_control(2'd0, 3'd7, 1'b0, 1'b0);
    offer_drop(4'd3, 4'd0);
    offer(1'b1, 4'd0, 2'd2);
    wait_pulse("pass_start", 0);
    expect_pulse("pass 1 start", 1'b1, 1'b1, 1'b0, 2'd1);
    drop_ready = 1'b0;
    offer_drop(4'd12, 4'd2);
    finish_pass(1'b0);
    wait_pulse("estimate_start", 1);
    finish_estimate();
    wait_pulse("pass_start", 0);
    expect_pulse("last pass start", 1'b1, 1'b0, 1'b0, 2'd2);
    reset_in_pulse("pass_start of the last pass");

    // Reset with estimate_start in the second good block, so that block_set is high, and a dropped block waiting
    set_control(2'd2, 3'd1, 1'b1, 1'b1);
    offer_drop(4'd7, 4'd0);
    offer(1'b1, 4'd0, 2'd1);
    wait_pulse("pass_start", 0);
    finish_pass(1'b0);
    offer(1'b1, 4'd0, 2'd2);
    wait_pulse("pass_start", 0);
    drop_ready = 1'b0;
    offer_drop(4'd14, 4'd3);
    finish_pass(1'b0);
    wait_pulse("estimate_start", 1);
    expect_pulse("estimate start", 1'b0, 1'b0, 1'b1, 2'd1);
    reset_in_pulse("estimate_start of the second block");

    // Whole block after the resets, ended by rs_block_complete in pass 2 of 3
    set_control(2'd1, 3'd2, 1'b0, 1'b1);
    pass_starts = 0;
    block_starts = 0;
    estimate_starts = 0;
    offer(1'b1, 4'd0, 2'd3);
    wait_pulse("pass_start", 0);
    if (block_number !== 4'd0 || block_parity !== 1'b1 || block_set !== 1'b0 || descriptor_set !== 1'b1) begin
      fail($sformatf("first block after the reset: block_number %0d block_parity %b block_set %b descriptor_set %b",
                     block_number, block_parity, block_set, descriptor_set));
    end
    finish_pass(1'b0);
    wait_pulse("estimate_start", 1);
    finish_estimate();
    wait_pulse("pass_start", 0);
    finish_pass(1'b1);
    repeat (2) next_cycle();
    rs_block_complete = 1'b0;
    checks++;
    if (decoder_idle !== 1'b1 || block_active !== 1'b0 || pass_starts != 2 || block_starts != 1
        || estimate_starts != 1) begin
      fail($sformatf("whole block: decoder_idle %b block_active %b, pass, block, estimate starts %0d %0d %0d",
                     decoder_idle, block_active, pass_starts, block_starts, estimate_starts));
    end

    // VERDICT
    $display("RESULT cases %0d hits %0d checks %0d errors %0d", cases, hits, checks, errors);
    if (errors == 0 && cases == RESET_CASES && hits == PULSE_CHECKS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("block_control_tb: %0d errors, %0d of %0d reset cases", errors, cases, RESET_CASES);
    end
    $finish;
  end

endmodule
