module tb_sova;

  localparam int MaxSteps = 3072;
  localparam int FlushLimit = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        done;
  logic [11:0] block_steps = '0;
  logic [2:0]  config_diff_shift = '0;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [5:0]  llr0 = '0;
  logic [5:0]  llr1 = '0;
  logic        bit_valid;
  logic        bit_value;
  logic [1:0]  bit_reliability;

  logic        estimate_select = 1'b0;
  logic        estimate_p0_enable [3];
  logic        estimate_p0_write [3];
  logic [3:0]  estimate_p0_mask [3];
  logic [7:0]  estimate_p0_address [3];
  logic [31:0] estimate_p0_wdata [3];
  logic        estimate_p1_enable [3];
  logic [7:0]  estimate_p1_address [3];
  logic [31:0] p0_rdata [3];
  logic [31:0] p1_rdata [3];

  always #6.25 clk = ~clk;

  sova_decoder #(
    .ACS_UNITS (16)
  ) dut (
    .clk                       (clk),
    .gated_clk                 (clk),
    .rst_n                     (rst_n),
    .start                     (start),
    .done                      (done),
    .block_steps               (block_steps),
    .config_diff_shift         (config_diff_shift),
    .llr_valid                 (llr_valid),
    .llr_ready                 (llr_ready),
    .llr0                      (llr0),
    .llr1                      (llr1),
    .bit_valid                 (bit_valid),
    .bit_value                 (bit_value),
    .bit_reliability           (bit_reliability),
    .estimate_select           (estimate_select),
    .estimate_surv_p0_enable   (estimate_p0_enable[0]),
    .estimate_surv_p0_write    (estimate_p0_write[0]),
    .estimate_surv_p0_mask     (estimate_p0_mask[0]),
    .estimate_surv_p0_address  (estimate_p0_address[0]),
    .estimate_surv_p0_wdata    (estimate_p0_wdata[0]),
    .estimate_surv_p1_enable   (estimate_p1_enable[0]),
    .estimate_surv_p1_address  (estimate_p1_address[0]),
    .estimate_diff0_p0_enable  (estimate_p0_enable[1]),
    .estimate_diff0_p0_write   (estimate_p0_write[1]),
    .estimate_diff0_p0_mask    (estimate_p0_mask[1]),
    .estimate_diff0_p0_address (estimate_p0_address[1]),
    .estimate_diff0_p0_wdata   (estimate_p0_wdata[1]),
    .estimate_diff0_p1_enable  (estimate_p1_enable[1]),
    .estimate_diff0_p1_address (estimate_p1_address[1]),
    .estimate_diff1_p0_enable  (estimate_p0_enable[2]),
    .estimate_diff1_p0_write   (estimate_p0_write[2]),
    .estimate_diff1_p0_mask    (estimate_p0_mask[2]),
    .estimate_diff1_p0_address (estimate_p0_address[2]),
    .estimate_diff1_p0_wdata   (estimate_p0_wdata[2]),
    .estimate_diff1_p1_enable  (estimate_p1_enable[2]),
    .estimate_diff1_p1_address (estimate_p1_address[2]),
    .surv_p0_rdata             (p0_rdata[0]),
    .surv_p1_rdata             (p1_rdata[0]),
    .diff0_p0_rdata            (p0_rdata[1]),
    .diff0_p1_rdata            (p1_rdata[1]),
    .diff1_p0_rdata            (p0_rdata[2]),
    .diff1_p1_rdata            (p1_rdata[2])
  );

  // VECTORS
  logic [5:0] vector_llr0 [MaxSteps];
  logic [5:0] vector_llr1 [MaxSteps];
  logic       vector_bit [MaxSteps];
  logic [1:0] vector_reliability [MaxSteps];
  int         case_steps;
  int         case_number;
  int         errors = 0;
  int         results;

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // OUTPUT CHECK
  int     received = 0;
  int     done_count = 0;
  logic   checking = 1'b0;
  longint done_cycle;

  always @(negedge clk) begin
    if (checking && bit_valid) begin
      if (received >= case_steps) begin
        $display("ERROR case %0d: extra bit after %0d", case_number, received);
        errors++;
      end else begin
        $fwrite(results, "bit %0d %0d %0d %0d\n", case_number, received, bit_value, bit_reliability);
        if (bit_value !== vector_bit[received] || bit_reliability !== vector_reliability[received]) begin
          if (errors < 20) begin
            $display("ERROR case %0d step %0d: got %0d/%0d expected %0d/%0d", case_number, received,
                     bit_value, bit_reliability, vector_bit[received], vector_reliability[received]);
          end
          errors++;
        end
      end
      received++;
    end
    if (checking && done) begin
      done_count++;
      done_cycle = cycle;
      if (received != case_steps) begin
        $display("ERROR case %0d: done after %0d of %0d bits", case_number, received, case_steps);
        errors++;
      end
    end
  end

  // WINDOW FAULT
  // With +window_fault=N the traceback read in cycle N is sent to step 0, which is long
  // overwritten in a full block, so the window assertion must fire.
  longint fault_cycle = 0;

  initial begin
    if ($value$plusargs("window_fault=%d", fault_cycle)) begin
      wait (cycle == fault_cycle);
      @(negedge clk);
      force dut.u_traceback.read_step = 12'd0;
      @(negedge clk);
      release dut.u_traceback.read_step;
    end
  end

  // MEMORY ACCESS BETWEEN PASSES
  task automatic check_estimate_ports();
    logic [31:0] pattern;
    estimate_select = 1'b1;
    for (int m = 0; m < 3; m++) begin
      pattern = 32'h5A00_00C3 ^ (m << 12);
      @(negedge clk);
      estimate_p0_enable[m] = 1'b1;
      estimate_p0_write[m] = 1'b1;
      estimate_p0_mask[m] = 4'b1111;
      estimate_p0_address[m] = 8'd77;
      estimate_p0_wdata[m] = pattern;
      @(negedge clk);
      estimate_p0_write[m] = 1'b0;
      estimate_p1_enable[m] = 1'b1;
      estimate_p1_address[m] = 8'd77;
      @(negedge clk);
      estimate_p0_enable[m] = 1'b0;
      estimate_p1_enable[m] = 1'b0;
      @(negedge clk);
      if (p0_rdata[m] !== pattern || p1_rdata[m] !== pattern) begin
        $display("ERROR memory %0d: estimate port read %h %h, wrote %h", m, p0_rdata[m], p1_rdata[m], pattern);
        errors++;
      end
    end
    estimate_select = 1'b0;
  endtask

  // STIMULUS
  initial begin
    string  vector_file;
    string  result_file;
    int     file;
    int     count;
    int     shift;
    int     gaps;
    int     value0;
    int     value1;
    int     value_bit;
    int     value_reliability;
    longint first_take;
    longint second_take;
    longint last_take;
    longint start_cycle;
    longint stall;

    for (int m = 0; m < 3; m++) begin
      estimate_p0_enable[m] = 1'b0;
      estimate_p0_write[m] = 1'b0;
      estimate_p0_mask[m] = '0;
      estimate_p0_address[m] = '0;
      estimate_p0_wdata[m] = '0;
      estimate_p1_enable[m] = 1'b0;
      estimate_p1_address[m] = '0;
    end

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file)) begin
      $fatal(1, "missing +vectors or +results");
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    results = $fopen(result_file, "w");
    if ($fscanf(file, "%d", count) != 1) begin
      $fatal(1, "bad vector header");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (case_number = 0; case_number < count; case_number++) begin
      if ($fscanf(file, "%d %d %d", case_steps, shift, gaps) != 3) begin
        $fatal(1, "bad case header");
      end
      for (int s = 0; s < case_steps; s++) begin
        if ($fscanf(file, "%h %h %d %d", value0, value1, value_bit, value_reliability) != 4) begin
          $fatal(1, "bad vector line");
        end
        vector_llr0[s] = 6'(value0);
        vector_llr1[s] = 6'(value1);
        vector_bit[s] = value_bit[0];
        vector_reliability[s] = 2'(value_reliability);
      end

      // Start the pass.
      block_steps = 12'(case_steps);
      config_diff_shift = 3'(shift);
      received = 0;
      done_count = 0;
      checking = 1'b1;
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;

      // Feed one LLR pair a step.
      first_take = 0;
      second_take = 0;
      last_take = 0;
      for (int s = 0; s < case_steps; s++) begin
        if (gaps != 0 && ($urandom_range(0, 3) == 0)) begin
          stall = $urandom_range(1, 12);
          llr_valid = 1'b0;
          repeat (stall) @(negedge clk);
        end
        llr_valid = 1'b1;
        llr0 = vector_llr0[s];
        llr1 = vector_llr1[s];
        while (!llr_ready) begin
          @(negedge clk);
        end
        if (s == 0) begin
          first_take = cycle;
        end
        if (s == 1) begin
          second_take = cycle;
        end
        last_take = cycle;
        @(negedge clk);
        llr_valid = 1'b0;
      end

      // Wait for the last bit.
      while (done_count == 0 && cycle - last_take < 2000) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
      checking = 1'b0;
      if (done_count != 1) begin
        $display("ERROR case %0d: %0d done pulses", case_number, done_count);
        errors++;
      end
      if (gaps == 0 && case_steps > 2 && (last_take - second_take) != 64'(4 * (case_steps - 2))) begin
        $display("ERROR case %0d: %0d cycles for %0d steps, expected 4 a step", case_number,
                 last_take - second_take, case_steps - 2);
        errors++;
      end
      if (done_cycle - last_take > FlushLimit) begin
        $display("ERROR case %0d: flush took %0d cycles", case_number, done_cycle - last_take);
        errors++;
      end
      $display("case %0d steps %0d: pass %0d cycles, first LLR to last %0d, last LLR to done %0d",
               case_number, case_steps, done_cycle - start_cycle, last_take - first_take, done_cycle - last_take);
      check_estimate_ports();
    end

    $fclose(results);
    if (errors == 0) begin
      $display("SOVA BENCH PASS");
    end else begin
      $display("SOVA BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
