// Unit testbench of the re-estimator against model vectors, with stand-ins for the borrowed memories.
module reestimator_tb;

  localparam int MaxCases = 64;
  localparam int MaxCoded = 256;
  localparam int MaxWrites = 72;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // DEVICE UNDER TEST
  logic        start = 1'b0;
  logic        done;
  logic [1:0]  block_modulation = 2'd1;
  logic [6:0]  block_carriers = 7'd1;
  logic [11:0] block_symbols = 12'd1;
  logic [12:0] block_columns = 13'd1;
  logic [11:0] block_steps = 12'd0;
  logic [7:0]  block_length0 = 8'd0;
  logic [7:0]  block_length1 = 8'd0;
  logic        block_set = 1'b0;
  logic [1:0]  codeword_failed = 2'd0;

  logic        estimate_fs_p0_enable;
  logic        estimate_fs_p0_write;
  logic [3:0]  estimate_fs_p0_mask;
  logic [9:0]  estimate_fs_p0_address;
  logic [31:0] estimate_fs_p0_wdata;
  logic        estimate_fs_p1_enable;
  logic [9:0]  estimate_fs_p1_address;
  logic [31:0] fs_p0_rdata;
  logic [31:0] fs_p1_rdata;

  logic        estimate_eq_p0_enable;
  logic        estimate_eq_p0_write;
  logic [3:0]  estimate_eq_p0_mask;
  logic [7:0]  estimate_eq_p0_address;
  logic [31:0] estimate_eq_p0_wdata;
  logic        estimate_eq_p1_enable;
  logic [7:0]  estimate_eq_p1_address;

  logic        estimate_surv_p0_enable;
  logic        estimate_surv_p0_write;
  logic [3:0]  estimate_surv_p0_mask;
  logic [7:0]  estimate_surv_p0_address;
  logic [31:0] estimate_surv_p0_wdata;
  logic        estimate_surv_p1_enable;
  logic [7:0]  estimate_surv_p1_address;
  logic [31:0] surv_p0_rdata;
  logic [31:0] surv_p1_rdata;

  logic        estimate_diff0_p0_enable;
  logic        estimate_diff0_p0_write;
  logic [3:0]  estimate_diff0_p0_mask;
  logic [7:0]  estimate_diff0_p0_address;
  logic [31:0] estimate_diff0_p0_wdata;
  logic        estimate_diff0_p1_enable;
  logic [7:0]  estimate_diff0_p1_address;
  logic [31:0] diff0_p0_rdata;
  logic [31:0] diff0_p1_rdata;

  logic        estimate_diff1_p0_enable;
  logic        estimate_diff1_p0_write;
  logic [3:0]  estimate_diff1_p0_mask;
  logic [7:0]  estimate_diff1_p0_address;
  logic [31:0] estimate_diff1_p0_wdata;
  logic        estimate_diff1_p1_enable;
  logic [7:0]  estimate_diff1_p1_address;
  logic [31:0] diff1_p0_rdata;
  logic [31:0] diff1_p1_rdata;

  logic        estimate_rsbuf_p0_enable;
  logic        estimate_rsbuf_p0_write;
  logic [3:0]  estimate_rsbuf_p0_mask;
  logic [7:0]  estimate_rsbuf_p0_address;
  logic [31:0] estimate_rsbuf_p0_wdata;
  logic        estimate_rsbuf_p1_enable;
  logic [7:0]  estimate_rsbuf_p1_address;
  logic [31:0] rsbuf_p1_rdata;

  reestimator u_dut (.*);

  // BENCH ACCESS
  // The bench loads and reads the memories through the same request inputs while the unit is idle.
  logic        bench_select = 1'b1;
  logic        fill_enable = 1'b0;
  logic [9:0]  fill_address = 10'd0;
  logic [31:0] fill_data = 32'd0;
  logic [5:0]  fill_memory = 6'd0;       // fs, eq, surv, diff0, diff1, rsbuf
  logic        check_enable = 1'b0;
  logic [7:0]  check_address = 8'd0;
  logic [31:0] eq_p1_rdata;
  logic [31:0] unused_p0_rdata [5];

  // FRAME STORE BANK
  logic [31:0] fs_low_p0;
  logic [31:0] fs_low_p1;
  logic [31:0] fs_high_p0;
  logic [31:0] fs_high_p1;
  logic [1:0]  fs_p0_high;
  logic [1:0]  fs_p1_high;

  always_ff @(posedge clk) begin
    fs_p0_high <= {fs_p0_high[0], estimate_fs_p0_address[9]};
    fs_p1_high <= {fs_p1_high[0], estimate_fs_p1_address[9]};
  end

  assign fs_p0_rdata = fs_p0_high[1] ? fs_high_p0 : fs_low_p0;
  assign fs_p1_rdata = fs_p1_high[1] ? fs_high_p1 : fs_low_p1;

  for (genvar half = 0; half < 2; half++) begin : g_fs
    logic [31:0] p0_data;
    logic [31:0] p1_data;

    memory_512x32 u_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .p0_enable  (bench_select ? (fill_enable & fill_memory[0] & (fill_address[9] == half[0]))
                                : (estimate_fs_p0_enable & (estimate_fs_p0_address[9] == half[0]))),
      .p0_write   (bench_select ? 1'b1 : estimate_fs_p0_write),
      .p0_mask    (bench_select ? 4'hF : estimate_fs_p0_mask),
      .p0_address (bench_select ? fill_address[8:0] : estimate_fs_p0_address[8:0]),
      .p0_wdata   (bench_select ? fill_data : estimate_fs_p0_wdata),
      .p0_rdata   (p0_data),
      .p1_enable  (!bench_select & estimate_fs_p1_enable & (estimate_fs_p1_address[9] == half[0])),
      .p1_address (estimate_fs_p1_address[8:0]),
      .p1_rdata   (p1_data)
    );

    if (half == 0) begin : g_low
      assign fs_low_p0 = p0_data;
      assign fs_low_p1 = p1_data;
    end else begin : g_high
      assign fs_high_p0 = p0_data;
      assign fs_high_p1 = p1_data;
    end
  end

  // EQ
  memory_256x32 u_eq (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (bench_select ? fill_enable & fill_memory[1] : estimate_eq_p0_enable),
    .p0_write   (bench_select ? 1'b1 : estimate_eq_p0_write),
    .p0_mask    (bench_select ? 4'hF : estimate_eq_p0_mask),
    .p0_address (bench_select ? fill_address[7:0] : estimate_eq_p0_address),
    .p0_wdata   (bench_select ? fill_data : estimate_eq_p0_wdata),
    .p0_rdata   (unused_p0_rdata[0]),
    .p1_enable  (bench_select ? check_enable : estimate_eq_p1_enable),
    .p1_address (bench_select ? check_address : estimate_eq_p1_address),
    .p1_rdata   (eq_p1_rdata)
  );

  // CODED BIT MEMORIES
  memory_256x32 u_surv (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (bench_select ? fill_enable & fill_memory[2] : estimate_surv_p0_enable),
    .p0_write   (bench_select ? 1'b1 : estimate_surv_p0_write),
    .p0_mask    (bench_select ? 4'hF : estimate_surv_p0_mask),
    .p0_address (bench_select ? fill_address[7:0] : estimate_surv_p0_address),
    .p0_wdata   (bench_select ? fill_data : estimate_surv_p0_wdata),
    .p0_rdata   (surv_p0_rdata),
    .p1_enable  (!bench_select & estimate_surv_p1_enable),
    .p1_address (estimate_surv_p1_address),
    .p1_rdata   (surv_p1_rdata)
  );

  memory_256x32 u_diff0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (bench_select ? fill_enable & fill_memory[3] : estimate_diff0_p0_enable),
    .p0_write   (bench_select ? 1'b1 : estimate_diff0_p0_write),
    .p0_mask    (bench_select ? 4'hF : estimate_diff0_p0_mask),
    .p0_address (bench_select ? fill_address[7:0] : estimate_diff0_p0_address),
    .p0_wdata   (bench_select ? fill_data : estimate_diff0_p0_wdata),
    .p0_rdata   (diff0_p0_rdata),
    .p1_enable  (!bench_select & estimate_diff0_p1_enable),
    .p1_address (estimate_diff0_p1_address),
    .p1_rdata   (diff0_p1_rdata)
  );

  memory_256x32 u_diff1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (bench_select ? fill_enable & fill_memory[4] : estimate_diff1_p0_enable),
    .p0_write   (bench_select ? 1'b1 : estimate_diff1_p0_write),
    .p0_mask    (bench_select ? 4'hF : estimate_diff1_p0_mask),
    .p0_address (bench_select ? fill_address[7:0] : estimate_diff1_p0_address),
    .p0_wdata   (bench_select ? fill_data : estimate_diff1_p0_wdata),
    .p0_rdata   (diff1_p0_rdata),
    .p1_enable  (!bench_select & estimate_diff1_p1_enable),
    .p1_address (estimate_diff1_p1_address),
    .p1_rdata   (diff1_p1_rdata)
  );

  // RSBUF
  memory_256x32 u_rsbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (bench_select ? fill_enable & fill_memory[5] : estimate_rsbuf_p0_enable),
    .p0_write   (bench_select ? 1'b1 : estimate_rsbuf_p0_write),
    .p0_mask    (bench_select ? 4'hF : estimate_rsbuf_p0_mask),
    .p0_address (bench_select ? fill_address[7:0] : estimate_rsbuf_p0_address),
    .p0_wdata   (bench_select ? fill_data : estimate_rsbuf_p0_wdata),
    .p0_rdata   (unused_p0_rdata[1]),
    .p1_enable  (!bench_select & estimate_rsbuf_p1_enable),
    .p1_address (estimate_rsbuf_p1_address),
    .p1_rdata   (rsbuf_p1_rdata)
  );

  // VECTORS
  logic [31:0] parameters [16];
  logic [31:0] fs_image [1024];
  logic [31:0] rsbuf_image [256];
  logic [31:0] eq_image [256];
  logic [31:0] eq_final [256];
  logic [31:0] coded_image [MaxCoded];
  logic [39:0] eq_writes [MaxWrites];
  int          coded_count;
  int          write_count;
  int          errors = 0;
  int          coded_seen;
  int          writes_seen;
  logic        running = 1'b0;

  // WRITE MONITORS
  always @(posedge clk) begin
    if (running && rst_n) begin
      if (estimate_surv_p0_enable !== 1'b0 && estimate_surv_p0_write !== 1'b0) begin
        if (coded_seen >= coded_count || estimate_surv_p0_address !== 8'(coded_seen)
            || estimate_surv_p0_wdata !== coded_image[coded_seen]) begin
          $display("ERROR coded write %0d: address %0d data %08x, expected address %0d data %08x",
                   coded_seen, estimate_surv_p0_address, estimate_surv_p0_wdata, coded_seen,
                   coded_image[coded_seen % MaxCoded]);
          errors++;
        end
        coded_seen++;
      end
      if ({estimate_diff0_p0_enable, estimate_diff0_p0_write, estimate_diff0_p0_address, estimate_diff0_p0_wdata,
           estimate_diff0_p0_mask}
          !== {estimate_surv_p0_enable, estimate_surv_p0_write, estimate_surv_p0_address, estimate_surv_p0_wdata,
              estimate_surv_p0_mask}
          && estimate_surv_p0_write) begin
        $display("ERROR DIFF0 write differs from SURV write");
        errors++;
      end
      if ({estimate_diff1_p0_enable, estimate_diff1_p0_write, estimate_diff1_p0_address, estimate_diff1_p0_wdata,
           estimate_diff1_p0_mask}
          !== {estimate_surv_p0_enable, estimate_surv_p0_write, estimate_surv_p0_address, estimate_surv_p0_wdata,
              estimate_surv_p0_mask}
          && estimate_surv_p0_write) begin
        $display("ERROR DIFF1 write differs from SURV write");
        errors++;
      end
      if (estimate_eq_p0_enable !== 1'b0) begin
        if (estimate_eq_p0_write !== 1'b1 || estimate_eq_p0_mask !== 4'hF || writes_seen >= write_count
            || {estimate_eq_p0_address, estimate_eq_p0_wdata} !== eq_writes[writes_seen]) begin
          $display("ERROR EQ write %0d: address %0d data %08x, expected %010x", writes_seen,
                   estimate_eq_p0_address, estimate_eq_p0_wdata, eq_writes[writes_seen % MaxWrites]);
          errors++;
        end
        writes_seen++;
      end
      if ({estimate_fs_p0_write, estimate_rsbuf_p0_enable, estimate_eq_p1_enable} !== 3'b000) begin
        $display("ERROR request on a port that the unit must leave alone");
        errors++;
      end
    end
  end

  // BENCH TASKS
  task automatic fill(input int memory, input int address, input logic [31:0] data);
    @(negedge clk);
    fill_enable  = 1'b1;
    fill_memory  = 6'(1 << memory);
    fill_address = 10'(address);
    fill_data    = data;
    @(negedge clk);
    fill_enable  = 1'b0;
  endtask

  task automatic run_case(input string directory, input int number);
    int cycles;
    int carriers;
    logic [31:0] seen;
    $readmemh({directory, "/parameters.hex"}, parameters);
    $readmemh({directory, "/fs.hex"}, fs_image);
    $readmemh({directory, "/rsbuf.hex"}, rsbuf_image);
    $readmemh({directory, "/eq.hex"}, eq_image);
    $readmemh({directory, "/eq_final.hex"}, eq_final);
    coded_count = int'(parameters[9]);
    write_count = int'(parameters[10]);
    if (coded_count > 0) begin
      $readmemh({directory, "/coded.hex"}, coded_image, 0, coded_count - 1);
    end
    if (write_count > 0) begin
      $readmemh({directory, "/eq_writes.hex"}, eq_writes, 0, write_count - 1);
    end

    // memory images, with junk in the coded bit memories
    bench_select = 1'b1;
    for (int address = 0; address < 1024; address++) begin
      fill(0, address, fs_image[address]);
    end
    for (int address = 0; address < 256; address++) begin
      fill(1, address, eq_image[address]);
      fill(5, address, rsbuf_image[address]);
      fill(2, address, 32'hA5C3_0000 ^ 32'(address * 32'h0001_0203));
      fill(3, address, 32'h5A3C_0000 ^ 32'(address * 32'h0003_0507));
      fill(4, address, 32'hC35A_0000 ^ 32'(address * 32'h0007_0B0D));
    end

    // block parameters
    @(negedge clk);
    block_modulation = parameters[0][1:0];
    block_carriers   = parameters[1][6:0];
    block_symbols    = parameters[2][11:0];
    block_columns    = parameters[3][12:0];
    block_steps      = parameters[4][11:0];
    block_length0    = parameters[5][7:0];
    block_length1    = parameters[6][7:0];
    block_set        = parameters[7][0];
    codeword_failed  = parameters[8][1:0];
    carriers         = int'(parameters[1]);
    bench_select     = 1'b0;
    coded_seen       = 0;
    writes_seen      = 0;
    running          = 1'b1;

    // run
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (done !== 1'b1 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (done !== 1'b1) begin
      $display("ERROR case %0d: no done after %0d cycles", number, cycles);
      errors++;
    end
    repeat (4) @(negedge clk);
    running = 1'b0;
    if (coded_seen != coded_count) begin
      $display("ERROR case %0d: %0d coded words written, expected %0d", number, coded_seen, coded_count);
      errors++;
    end
    if (writes_seen != write_count) begin
      $display("ERROR case %0d: %0d EQ writes, expected %0d", number, writes_seen, write_count);
      errors++;
    end

    // EQ contents after the run
    bench_select = 1'b1;
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      check_enable  = 1'b1;
      check_address = 8'(address);
      @(negedge clk);
      check_enable  = 1'b0;
      @(negedge clk);
      seen = eq_p1_rdata;
      if (seen !== eq_final[address]) begin
        $display("ERROR case %0d: EQ word %0d is %08x, expected %08x", number, address, seen, eq_final[address]);
        errors++;
      end
    end
    $display("CASE %0d carriers %0d symbols %0d modulation %0d cycles %0d coded %0d writes %0d",
             number, carriers, parameters[2], parameters[0], cycles, coded_seen, writes_seen);
  endtask

  // SEQUENCE
  initial begin
    string vectors;
    int    cases;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int number = 0; number < cases && number < MaxCases; number++) begin
      run_case($sformatf("%s/case%0d", vectors, number), number);
    end
    if (errors == 0) begin
      $display("PASS %0d cases", cases);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
