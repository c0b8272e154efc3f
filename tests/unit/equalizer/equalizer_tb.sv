// Unit testbench of the equalizer against model vectors, with a frame store stand-in.
module equalizer_tb;

  localparam int MaxCases = 32;
  localparam int MaxSteps = 3072;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gated_clk;

  always #6.25 clk = ~clk;

  assign gated_clk = clk;

  // DEVICE UNDER TEST
  logic        start = 1'b0;
  logic        done;
  logic [1:0]  block_modulation = 2'd1;
  logic [6:0]  block_carriers = 7'd1;
  logic [11:0] block_symbols = 12'd1;
  logic [12:0] block_columns = 13'd1;
  logic [11:0] block_steps = 12'd0;
  logic        block_set = 1'b0;
  logic        fs_read_enable;
  logic [9:0]  fs_read_address;
  logic [31:0] fs_read_data;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [5:0]  llr0;
  logic [5:0]  llr1;
  logic        descriptor_eq_write = 1'b0;
  logic [7:0]  descriptor_eq_address = 8'd0;
  logic [31:0] descriptor_eq_data = 32'd0;
  logic        descriptor_eq_grant;
  logic        estimate_select = 1'b0;
  logic        estimate_eq_p0_enable = 1'b0;
  logic        estimate_eq_p0_write = 1'b0;
  logic [3:0]  estimate_eq_p0_mask = 4'd0;
  logic [7:0]  estimate_eq_p0_address = 8'd0;
  logic [31:0] estimate_eq_p0_wdata = 32'd0;
  logic        estimate_eq_p1_enable = 1'b0;
  logic [7:0]  estimate_eq_p1_address = 8'd0;
  logic [31:0] eq_p0_rdata;
  logic [31:0] eq_p1_rdata;

  equalizer u_dut (.*);

  // FRAME STORE STAND-IN
  logic        fill_enable = 1'b0;
  logic [9:0]  fill_address = 10'd0;
  logic [31:0] fill_data = 32'd0;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        high_delayed1;
  logic        high_delayed2;

  memory_512x32 u_fs_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (fill_enable && !fill_address[9]),
    .p0_write   (1'b1),
    .p0_mask    (4'hF),
    .p0_address (fill_address[8:0]),
    .p0_wdata   (fill_data),
    .p0_rdata   (),
    .p1_enable  (fs_read_enable && !fs_read_address[9]),
    .p1_address (fs_read_address[8:0]),
    .p1_rdata   (low_data)
  );

  memory_512x32 u_fs_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (fill_enable && fill_address[9]),
    .p0_write   (1'b1),
    .p0_mask    (4'hF),
    .p0_address (fill_address[8:0]),
    .p0_wdata   (fill_data),
    .p0_rdata   (),
    .p1_enable  (fs_read_enable && fs_read_address[9]),
    .p1_address (fs_read_address[8:0]),
    .p1_rdata   (high_data)
  );

  always_ff @(posedge clk) begin
    high_delayed1 <= fs_read_address[9];
    high_delayed2 <= high_delayed1;
  end

  assign fs_read_data = high_delayed2 ? high_data : low_data;

  // VECTORS
  logic [31:0] case_table [8 * MaxCases];
  logic [31:0] sample_words [1024];
  logic [31:0] estimate_words [72];
  logic [11:0] expected_pairs [MaxSteps];
  string       vectors;
  int          case_count;
  int          ready_mode;

  // READY PATTERN
  logic [15:0] lfsr = 16'hACE1;
  int          cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      0:       llr_ready <= 1'b1;
      1:       llr_ready <= (cycle % 4) == 3;
      default: llr_ready <= lfsr[3] | lfsr[7];
    endcase
  end

  // LLR CHECK
  int  pairs_received;
  int  mismatches;
  int  starved;
  int  extra;
  int  start_cycle;
  int  done_cycle;
  int  done_count;
  int  readback_errors;
  bit  collecting;
  bit  first_seen;
  bit  clear_counts;

  always_ff @(posedge clk) begin
    if (clear_counts) begin
      pairs_received <= 0;
      mismatches <= readback_errors;
      starved <= 0;
      extra <= 0;
      done_count <= 0;
      first_seen <= 1'b0;
    end else if (collecting && llr_valid && llr_ready) begin
      if (done_count != 0 || pairs_received >= int'(block_steps)) begin
        extra <= extra + 1;
      end else if ({llr1, llr0} !== expected_pairs[pairs_received]) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) begin
          $display("MISMATCH pair %0d: got %0d %0d expected %0d %0d", pairs_received,
                   $signed(llr0), $signed(llr1),
                   $signed(expected_pairs[pairs_received][5:0]), $signed(expected_pairs[pairs_received][11:6]));
        end
      end
      pairs_received <= pairs_received + 1;
      first_seen <= 1'b1;
    end
    if (!clear_counts && collecting && first_seen && llr_ready && !llr_valid && done_count == 0) begin
      starved <= starved + 1;
    end
    if (!clear_counts && collecting && done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
  end

  // EQ LOAD AND READ-BACK
  // Stimulus changes on the falling edge so that it never races the flops that sample it.
  task automatic load_estimates(input int carriers, input bit set);
    int  descriptor_carrier = 0;
    int  estimate_carrier = 1;
    bit  taken = 1'b1;
    while (descriptor_carrier < carriers || estimate_carrier < carriers || !taken) begin
      @(negedge clk);
      if (taken) begin
        if (descriptor_carrier < carriers) begin
          descriptor_eq_write = 1'b1;
          descriptor_eq_address = {set, 7'(descriptor_carrier)};
          descriptor_eq_data = estimate_words[descriptor_carrier];
          descriptor_carrier += 2;
        end else begin
          descriptor_eq_write = 1'b0;
        end
      end
      estimate_select = 1'b1;
      if (estimate_carrier < carriers && lfsr[0]) begin
        estimate_eq_p0_enable = 1'b1;
        estimate_eq_p0_write = 1'b1;
        estimate_eq_p0_mask = 4'hF;
        estimate_eq_p0_address = {set, 7'(estimate_carrier)};
        estimate_eq_p0_wdata = estimate_words[estimate_carrier];
        estimate_carrier += 2;
      end else begin
        estimate_eq_p0_enable = 1'b0;
      end
      #1;
      taken = !descriptor_eq_write || descriptor_eq_grant;
      if (descriptor_eq_write && estimate_eq_p0_enable && descriptor_eq_grant) begin
        $display("FAIL descriptor write granted beside an estimator write");
      end
    end
    @(negedge clk);
    descriptor_eq_write = 1'b0;
    estimate_eq_p0_enable = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic read_back(input int carriers, input bit set, output int errors);
    errors = 0;
    for (int carrier = 0; carrier < carriers; carrier += 5) begin
      @(negedge clk);
      estimate_select = 1'b1;
      estimate_eq_p1_enable = 1'b1;
      estimate_eq_p1_address = {set, 7'(carrier)};
      estimate_eq_p0_enable = 1'b1;
      estimate_eq_p0_write = 1'b0;
      estimate_eq_p0_address = {set, 7'(carrier)};
      @(negedge clk);
      estimate_eq_p1_enable = 1'b0;
      estimate_eq_p0_enable = 1'b0;
      @(negedge clk);
      if (eq_p1_rdata !== estimate_words[carrier]) begin
        errors++;
        $display("READBACK port 1 carrier %0d: %08x", carrier, eq_p1_rdata);
      end
      @(negedge clk);
      if (eq_p0_rdata !== estimate_words[carrier]) begin
        errors++;
        $display("READBACK port 0 carrier %0d: %08x", carrier, eq_p0_rdata);
      end
    end
    @(negedge clk);
    estimate_select = 1'b0;
  endtask

  // CASE SEQUENCE
  task automatic run_case(input int index);
    int carriers;

    $readmemh($sformatf("%s/samples_%0d.hex", vectors, index), sample_words);
    $readmemh($sformatf("%s/estimates_%0d.hex", vectors, index), estimate_words);
    $readmemh($sformatf("%s/expected_%0d.hex", vectors, index), expected_pairs);
    carriers = int'(case_table[8 * index + 1]);

    @(negedge clk);
    block_modulation = 2'(case_table[8 * index]);
    block_carriers = 7'(carriers);
    block_symbols = 12'(case_table[8 * index + 2]);
    block_columns = 13'(case_table[8 * index + 3]);
    block_steps = 12'(case_table[8 * index + 4]);
    block_set = case_table[8 * index + 5][0];
    ready_mode = int'(case_table[8 * index + 6]);

    for (int address = 0; address < 1024; address++) begin
      @(negedge clk);
      fill_enable = 1'b1;
      fill_address = 10'(address);
      fill_data = sample_words[address];
    end
    @(negedge clk);
    fill_enable = 1'b0;

    load_estimates(carriers, case_table[8 * index + 5][0]);
    read_back(carriers, case_table[8 * index + 5][0], readback_errors);

    @(negedge clk);
    clear_counts = 1'b1;
    @(negedge clk);
    clear_counts = 1'b0;
    collecting = 1'b1;
    start = 1'b1;
    start_cycle = cycle + 1;
    @(negedge clk);
    start = 1'b0;
    while (done_count == 0 && cycle - start_cycle < 20000) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    collecting = 1'b0;
    @(negedge clk);
    if (done_count != 1) begin
      $display("FAIL case %0d: %0d done pulses", index, done_count);
    end
    $display("CASE %0d pairs %0d mismatches %0d cycles %0d starved %0d extra %0d",
             index, pairs_received, mismatches, done_cycle - start_cycle, starved, extra);
  endtask

  initial begin
    if (!$value$plusargs("cases=%d", case_count) || !$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "equalizer_tb: +cases and +vectors are required");
    end
    $readmemh({vectors, "/cases.hex"}, case_table);
    if ($test$plusargs("trace")) begin
      $dumpfile("equalizer_tb.vcd");
      $dumpvars(0, equalizer_tb);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int index = 0; index < case_count; index++) begin
      run_case(index);
    end
    $display("BENCH END");
    $finish;
  end

endmodule
