// Unit testbench of a memory wrapper's two ports and of their hold while scan_en is high.
`ifdef MEMORY_512
`define MEMORY memory_512x32
`else
`define MEMORY memory_256x32
`endif

module memory_hold_tb;

`ifdef MEMORY_512
  localparam int ADDRESS_BITS = 9;
`else
  localparam int ADDRESS_BITS = 8;
`endif
  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int HOLD_CYCLES = 4096;
  localparam int PERIOD = 10;
  localparam int WATCHDOG = PERIOD * (4 * WORDS + HOLD_CYCLES + 100);

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    p0_enable = 1'b0;
  logic                    p0_write = 1'b0;
  logic [3:0]              p0_mask = 4'h0;
  logic [ADDRESS_BITS-1:0] p0_address = '0;
  logic [31:0]             p0_wdata = '0;
  logic [31:0]             p0_rdata;
  logic                    p1_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] p1_address = '0;
  logic [31:0]             p1_rdata;

  logic [31:0] image [WORDS];   // contents written in the functional phase
  int          errors;
  int          reads;
  int          pin_checks;
  int          held_cycles;
  int          held_writes;
  int          held_reads;
  int          held_p1_reads;
  int          held_collisions;
  int          p0_edges;
  int          p1_edges;
  int          p0_edges_expected;
  int          p1_edges_expected;

  always #(PERIOD / 2) clk = ~clk;

  `MEMORY u_dut (.*);

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %0t: %s", $time, text);
    end
  endtask

  // Inputs change one time unit after the rising edge, away from every sampling edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic quiet();
    p0_enable = 1'b0;
    p0_write = 1'b0;
    p0_mask = 4'h0;
    p1_enable = 1'b0;
  endtask

  // MACRO PIN CHECK
  // Every cycle, the selects and strobes seen by the macro must follow the enables with scan_en low and stay
  // deasserted with scan_en high.
  logic p0_selected;
  logic p1_selected;

  assign p0_selected = p0_enable & ~scan_en;
  assign p1_selected = p1_enable & ~scan_en;

  always @(negedge clk) begin
    if (rst_n) begin
      pin_checks++;
`ifdef KIT_IHP
      if (u_dut.u_macro.A_MEN !== p0_selected || u_dut.u_macro.A_WEN !== (p0_selected & p0_write)
          || u_dut.u_macro.A_REN !== (p0_selected & ~p0_write)) begin
        fail($sformatf("port A pins MEN %b WEN %b REN %b with scan_en %b, enable %b, write %b", u_dut.u_macro.A_MEN,
                       u_dut.u_macro.A_WEN, u_dut.u_macro.A_REN, scan_en, p0_enable, p0_write));
      end
      if (u_dut.u_macro.B_MEN !== p1_selected || u_dut.u_macro.B_REN !== p1_selected
          || u_dut.u_macro.B_WEN !== 1'b0) begin
        fail($sformatf("port B pins MEN %b WEN %b REN %b with scan_en %b, enable %b", u_dut.u_macro.B_MEN,
                       u_dut.u_macro.B_WEN, u_dut.u_macro.B_REN, scan_en, p1_enable));
      end
`else
      if (u_dut.u_macro.csb0 !== ~p0_selected) begin
        fail($sformatf("csb0 %b with scan_en %b, p0_enable %b", u_dut.u_macro.csb0, scan_en, p0_enable));
      end
      if (u_dut.u_macro.csb1 !== ~p1_selected) begin
        fail($sformatf("csb1 %b with scan_en %b, p1_enable %b", u_dut.u_macro.csb1, scan_en, p1_enable));
      end
`endif
    end
  end

  // PORT CLOCK CHECK
  // A port clock edge is expected exactly in the cycles where the port was selected, and never with scan_en high.
  always @(posedge clk) begin
    p0_edges_expected += int'(p0_selected);
    p1_edges_expected += int'(p1_selected);
  end

  always @(posedge u_dut.p0_clk) begin
    p0_edges++;
    if (scan_en) begin
      fail("p0_clk rose with scan_en high");
    end
  end

  always @(posedge u_dut.p1_clk) begin
    p1_edges++;
    if (scan_en) begin
      fail("p1_clk rose with scan_en high");
    end
  end

  // READ BACK
  // Port 0 reads word i while port 1 reads the word half the array away. Read data is in the capture registers two
  // edges after the request, so each cycle checks the request of two cycles before.
  task automatic read_back(input string phase);
    int pending0 [2];
    int pending1 [2];
    int expected;
    for (int step = 0; step < WORDS + 2; step++) begin
      if (step >= 2) begin
        expected = pending0[step % 2];
        if (p0_rdata !== image[expected]) begin
          fail($sformatf("%s, port 0 word %0d read %h, expected %h", phase, expected, p0_rdata, image[expected]));
        end
        expected = pending1[step % 2];
        if (p1_rdata !== image[expected]) begin
          fail($sformatf("%s, port 1 word %0d read %h, expected %h", phase, expected, p1_rdata, image[expected]));
        end
        reads += 2;
      end
      if (step < WORDS) begin
        p0_enable = 1'b1;
        p0_write = 1'b0;
        p0_address = ADDRESS_BITS'(step);
        p1_enable = 1'b1;
        p1_address = ADDRESS_BITS'(step + WORDS / 2);
        pending0[step % 2] = step;
        pending1[step % 2] = (step + WORDS / 2) % WORDS;
      end else begin
        quiet();
      end
      next_cycle();
    end
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $error("memory_hold_tb: watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // RESET
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // FUNCTIONAL WRITE
    for (int word = 0; word < WORDS; word++) begin
      image[word] = $urandom();
      p0_enable = 1'b1;
      p0_write = 1'b1;
      p0_mask = 4'hF;
      p0_address = ADDRESS_BITS'(word);
      p0_wdata = image[word];
      next_cycle();
    end
    quiet();
    next_cycle();

    // FUNCTIONAL READ
    read_back("before the hold");

    // HOLD
    // The port 1 address follows port 0 in a quarter of the cycles, to reach the write and read collision.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      p0_enable = 1'($urandom_range(1));
      p0_write = 1'($urandom_range(1));
      p0_mask = 4'($urandom());
      p0_address = ADDRESS_BITS'($urandom());
      p0_wdata = $urandom();
      p1_enable = 1'($urandom_range(1));
      p1_address = $urandom_range(3) == 0 ? p0_address : ADDRESS_BITS'($urandom());
      held_cycles++;
      held_writes += int'(p0_enable & p0_write);
      held_reads += int'(p0_enable & ~p0_write);
      held_p1_reads += int'(p1_enable);
      held_collisions += int'(p0_enable & p0_write & p1_enable & (p0_address == p1_address));
      next_cycle();
    end
    quiet();
    scan_en = 1'b0;
    next_cycle();

    // READ AFTER THE HOLD
    read_back("after the hold");
    repeat (2) next_cycle();

    // VERDICT
    if (p0_edges != p0_edges_expected || p1_edges != p1_edges_expected) begin
      fail($sformatf("port clock edges p0 %0d of %0d, p1 %0d of %0d", p0_edges, p0_edges_expected, p1_edges,
                     p1_edges_expected));
    end
    if (held_writes == 0 || held_reads == 0 || held_p1_reads == 0 || held_collisions == 0) begin
      fail("the hold traffic missed a kind of access");
    end
    $write("RESULT words %0d reads %0d pin_checks %0d held_cycles %0d held_writes %0d held_reads %0d ", WORDS, reads,
           pin_checks, held_cycles, held_writes, held_reads);
    $display("held_p1_reads %0d held_collisions %0d p0_edges %0d p1_edges %0d errors %0d", held_p1_reads,
             held_collisions, p0_edges, p1_edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("memory_hold_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
