// Unit testbench of the frame store: plays a port script and logs every transfer, close, EQ write and bank read.
`timescale 1ns / 1ps

module frame_store_tb;

  localparam int MAX_ITEMS = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;

  logic        sample_valid = 1'b0;
  logic [23:0] sample_data = '0;
  logic        sample_ready;
  logic        descriptor_valid = 1'b0;
  logic [31:0] descriptor_data = '0;
  logic        descriptor_ready;

  logic        descriptor_set = 1'b0;
  logic        descriptor_eq_write;
  logic [7:0]  descriptor_eq_address;
  logic [31:0] descriptor_eq_data;
  logic        descriptor_eq_grant = 1'b0;

  logic        decoder_idle = 1'b1;
  logic        close_valid;
  logic        close_good;
  logic [3:0]  close_reason;
  logic        close_bank;
  logic [1:0]  close_modulation;
  logic [6:0]  close_carriers;
  logic [11:0] close_symbols;
  logic [12:0] close_columns;
  logic [11:0] close_steps;
  logic        close_rs_code;
  logic [1:0]  close_pass_limit;
  logic [7:0]  close_length0;
  logic [7:0]  close_length1;
  logic [6:0]  close_seed;

  logic        block_bank = 1'b0;
  logic        estimate_select = 1'b0;
  logic        fs_read_enable = 1'b0;
  logic [9:0]  fs_read_address = '0;
  logic [31:0] fs_read_data;
  logic        estimate_fs_p0_enable = 1'b0;
  logic [9:0]  estimate_fs_p0_address = '0;
  logic        estimate_fs_p1_enable = 1'b0;
  logic [9:0]  estimate_fs_p1_address = '0;
  logic [31:0] fs_p0_rdata;
  logic [31:0] fs_p1_rdata;

  frame_store dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .port_rst_n             (port_rst_n),
    .sample_valid           (sample_valid),
    .sample_data            (sample_data),
    .sample_ready           (sample_ready),
    .descriptor_valid       (descriptor_valid),
    .descriptor_data        (descriptor_data),
    .descriptor_ready       (descriptor_ready),
    .descriptor_set         (descriptor_set),
    .descriptor_eq_write    (descriptor_eq_write),
    .descriptor_eq_address  (descriptor_eq_address),
    .descriptor_eq_data     (descriptor_eq_data),
    .descriptor_eq_grant    (descriptor_eq_grant),
    .decoder_idle           (decoder_idle),
    .close_valid            (close_valid),
    .close_ready            (1'b1),
    .close_good             (close_good),
    .close_reason           (close_reason),
    .close_bank             (close_bank),
    .close_modulation       (close_modulation),
    .close_carriers         (close_carriers),
    .close_symbols          (close_symbols),
    .close_columns          (close_columns),
    .close_steps            (close_steps),
    .close_rs_code          (close_rs_code),
    .close_pass_limit       (close_pass_limit),
    .close_length0          (close_length0),
    .close_length1          (close_length1),
    .close_seed             (close_seed),
    .block_bank             (block_bank),
    .estimate_select        (estimate_select),
    .fs_read_enable         (fs_read_enable),
    .fs_read_address        (fs_read_address),
    .fs_read_data           (fs_read_data),
    .estimate_fs_p0_enable  (estimate_fs_p0_enable),
    .estimate_fs_p0_address (estimate_fs_p0_address),
    .estimate_fs_p1_enable  (estimate_fs_p1_enable),
    .estimate_fs_p1_address (estimate_fs_p1_address),
    .fs_p0_rdata            (fs_p0_rdata),
    .fs_p1_rdata            (fs_p1_rdata)
  );

  always #6.25 clk = ~clk;

  // SCRIPT
  // Each item is {barrier, kind, word}, kind 0 for a descriptor word and 1 for a sample.
  logic [33:0] script [MAX_ITEMS];
  int          items;
  int          cycle = 0;
  int          log_file;
  int          seed;
  int          busy_cycles;
  int          sample_done = 0;     // samples transferred, in script order
  int          descriptor_done = 0; // descriptor words transferred
  int          sample_position = 0;
  int          descriptor_position = 0;
  int          errors = 0;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("busy=%d", busy_cycles)) begin
      busy_cycles = 200;
    end
    if (!$value$plusargs("items=%d", items)) begin
      items = 0;
    end
    random_state = 32'h1234_5678 ^ 32'(seed);
    $readmemh("script.hex", script, 0, items - 1);
    log_file = $fopen("events.txt", "w");
  end

  // RESET
  initial begin
    repeat (3) @(negedge clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Descriptor words before each item, and samples before it.
  int descriptors_before [MAX_ITEMS];
  int samples_before [MAX_ITEMS];

  initial begin
    @(posedge clk);
    descriptors_before[0] = 0;
    samples_before[0] = 0;
    for (int item = 1; item < items; item++) begin
      descriptors_before[item] = descriptors_before[item - 1] + int'(!script[item - 1][32]);
      samples_before[item]     = samples_before[item - 1] + int'(script[item - 1][32]);
    end
  end

  // SAMPLE DRIVER
  // Every input changes and every output is read at the falling edge, half a cycle away from the registers.
  // A sample waits for every descriptor word before it.
  initial begin
    int          next_item;
    int          moved_at;
    int          offered_at;
    logic        accepted;
    logic [31:0] gap;
    @(posedge rst_n);
    @(negedge clk);
    next_item = 0;
    while (1) begin
      while (next_item < items && !script[next_item][32]) begin
        next_item++;
      end
      if (next_item >= items) begin
        break;
      end
      while (descriptor_done < descriptors_before[next_item]) begin
        @(negedge clk);
      end
      random_state = next_random(random_state);
      gap = random_state % 4;
      if (gap == 0) begin
        @(negedge clk);
      end
      sample_valid = 1'b1;
      sample_data  = script[next_item][23:0];
      offered_at   = cycle;
      do begin
        accepted = sample_ready;
        moved_at = cycle;
        @(negedge clk);
      end while (!accepted);
      $fdisplay(log_file, "S %0d %0d %0d", moved_at, next_item, moved_at - offered_at);
      sample_valid = 1'b0;
      sample_done++;
      next_item++;
    end
  end

  // DESCRIPTOR DRIVER
  // Descriptor words run ahead of the samples, except that a word marked as a barrier waits for every sample before it.
  initial begin
    int   next_item;
    int   moved_at;
    logic accepted;
    @(posedge rst_n);
    @(negedge clk);
    next_item = 0;
    while (1) begin
      while (next_item < items && script[next_item][32]) begin
        next_item++;
      end
      if (next_item >= items) begin
        break;
      end
      while (script[next_item][33] && sample_done < samples_before[next_item]) begin
        @(negedge clk);
      end
      descriptor_valid = 1'b1;
      descriptor_data  = script[next_item][31:0];
      do begin
        accepted = descriptor_ready;
        moved_at = cycle;
        @(negedge clk);
      end while (!accepted);
      $fdisplay(log_file, "D %0d %0d", moved_at, next_item);
      descriptor_valid = 1'b0;
      descriptor_done++;
      next_item++;
    end
  end

  // EQ GRANT
  // The grant drops at random, as when the re-estimator writes EQ.
  always @(negedge clk) begin
    random_state = next_random(random_state);
    descriptor_eq_grant = (random_state[2:0] != 3'd0);
    if (descriptor_eq_write && descriptor_eq_grant) begin
      $fdisplay(log_file, "W %0d %08h", descriptor_eq_address, descriptor_eq_data);
    end
  end

  // CLOSES AND DECODE
  // A close seen at a falling edge is taken at the next rising edge, and the block control state follows half a cycle later.
  int   good_blocks = 0;
  int   last_close = 0;
  logic take_good = 1'b0;
  logic take_bank;
  int   take_samples;

  always @(negedge clk) begin
    if (take_good) begin
      take_good      = 1'b0;
      decoder_idle   = 1'b0;
      descriptor_set = ~descriptor_set;
      block_bank     = take_bank;
      $fdisplay(log_file, "I %0d 0", cycle);
      fork
        decode(take_samples);
      join_none
    end
    if (close_valid) begin
      $fdisplay(log_file, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, close_good, close_reason,
                close_bank, close_modulation, close_carriers, close_symbols, close_columns, close_steps,
                close_rs_code, close_pass_limit, close_length0, close_length1, close_seed);
      last_close = cycle;
      if (close_good) begin
        assert (decoder_idle) else begin
          $error("good block closed while the decoder was busy");
          errors++;
        end
        take_good    = 1'b1;
        take_bank    = close_bank;
        take_samples = close_carriers * close_symbols;
      end
    end
  end

  // Reads the bank through the equalizer port, then through both re-estimator ports.
  // Outputs are read at the falling edge, where no register moves.
  task automatic decode(input int samples);
    int words;
    int extra;
    words = (samples + 1) / 2;
    repeat (2) @(negedge clk);
    for (int step = 0; step < words + 2; step++) begin
      if (step >= 2) begin
        $fdisplay(log_file, "R E %0d %0d %08h", good_blocks, step - 2, fs_read_data);
      end
      fs_read_enable  = (step < words);
      fs_read_address = 10'(step);
      @(negedge clk);
    end
    estimate_select = 1'b1;
    repeat (2) @(negedge clk);
    for (int step = 0; step < words + 2; step++) begin
      if (step >= 2) begin
        $fdisplay(log_file, "R 0 %0d %0d %08h", good_blocks, step - 2, fs_p0_rdata);
        $fdisplay(log_file, "R 1 %0d %0d %08h", good_blocks, words + 1 - step, fs_p1_rdata);
      end
      estimate_fs_p0_enable  = (step < words);
      estimate_fs_p0_address = 10'(step);
      estimate_fs_p1_enable  = (step < words);
      estimate_fs_p1_address = 10'(words - 1 - step);
      @(negedge clk);
    end
    estimate_select = 1'b0;
    random_state = next_random(random_state);
    extra = busy_cycles + int'(random_state % 64);
    repeat (extra) @(negedge clk);
    good_blocks++;
    decoder_idle = 1'b1;
    $fdisplay(log_file, "I %0d 1", cycle);
  endtask

  // END
  initial begin
    @(posedge rst_n);
    while (sample_done + descriptor_done < items || cycle - last_close < 4000 || !decoder_idle) begin
      @(posedge clk);
      if (cycle > 2000000) begin
        $error("time-out with %0d of %0d items moved", sample_done + descriptor_done, items);
        errors++;
        break;
      end
    end
    $fdisplay(log_file, "E %0d %0d", cycle, errors);
    $fclose(log_file);
    $finish;
  end

endmodule
