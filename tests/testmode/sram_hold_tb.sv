// Loads every SRAM, shifts random data through the scan chains, leaves test mode under reset and checks the SRAM words, the ports and the register ring.
`timescale 1ns / 1ps

module sram_hold_tb;

  localparam int  Chains = 8;
  localparam int  Memories = 9;
  localparam int  LongestChain = 4096;
  localparam int  ShiftLengths = 10;    // shift cycles, in lengths of the longest chain
  localparam int  ResetCycles = 2;      // both resets low before scan_en falls
  localparam int  ScanOffCycles = 4;    // between scan_en and test_mode falling, three or more
  localparam int  ReleaseCycles = 4;    // both resets low after test_mode falls, three or more
  localparam int  IdleCycles = 100;
  localparam real Period = 40.0;        // scan shift at 25 MHz

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        sample_ready;
  logic        descriptor_ready;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        status_valid;
  logic [15:0] status_data;
  logic        ring_out;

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
    .byte_ready       (1'b0),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // MACRO ARRAYS
  // A hierarchical name takes no variable index, so each macro instance of the flat netlist has its own case arm.
  localparam string Names [Memories] = '{
    "u_equalizer.u_eq_memory",
    "u_frame_store.g_memory[0].u_memory",
    "u_frame_store.g_memory[1].u_memory",
    "u_frame_store.g_memory[2].u_memory",
    "u_frame_store.g_memory[3].u_memory",
    "u_rs_decoder.u_rsbuf",
    "u_sova_decoder.u_surv",
    "u_sova_decoder.u_diff0",
    "u_sova_decoder.u_diff1"
  };
  localparam int Depths [Memories] = '{256, 512, 512, 512, 512, 256, 256, 256, 256};

  task automatic write_word(int memory, int address, logic [31:0] value);
    case (memory)
      0: u_dut.\u_equalizer.u_eq_memory.u_macro .mem[address] = value;
      1: u_dut.\u_frame_store.g_memory[0].u_memory.u_macro .mem[address] = value;
      2: u_dut.\u_frame_store.g_memory[1].u_memory.u_macro .mem[address] = value;
      3: u_dut.\u_frame_store.g_memory[2].u_memory.u_macro .mem[address] = value;
      4: u_dut.\u_frame_store.g_memory[3].u_memory.u_macro .mem[address] = value;
      5: u_dut.\u_rs_decoder.u_rsbuf.u_macro .mem[address] = value;
      6: u_dut.\u_sova_decoder.u_surv.u_macro .mem[address] = value;
      7: u_dut.\u_sova_decoder.u_diff0.u_macro .mem[address] = value;
      8: u_dut.\u_sova_decoder.u_diff1.u_macro .mem[address] = value;
      default: $fatal(1, "sram hold: no memory %0d", memory);
    endcase
  endtask

  function automatic logic [31:0] read_word(int memory, int address);
    case (memory)
      0: return u_dut.\u_equalizer.u_eq_memory.u_macro .mem[address];
      1: return u_dut.\u_frame_store.g_memory[0].u_memory.u_macro .mem[address];
      2: return u_dut.\u_frame_store.g_memory[1].u_memory.u_macro .mem[address];
      3: return u_dut.\u_frame_store.g_memory[2].u_memory.u_macro .mem[address];
      4: return u_dut.\u_frame_store.g_memory[3].u_memory.u_macro .mem[address];
      5: return u_dut.\u_rs_decoder.u_rsbuf.u_macro .mem[address];
      6: return u_dut.\u_sova_decoder.u_surv.u_macro .mem[address];
      7: return u_dut.\u_sova_decoder.u_diff0.u_macro .mem[address];
      8: return u_dut.\u_sova_decoder.u_diff1.u_macro .mem[address];
      default: return 'x;
    endcase
  endfunction

  // PORT CLOCKS AND SELECTS
  // Rising edges at each macro port during shift, and clk edges in shift with a select pin not high.
  logic counting;
  int   port_clocks [Memories][2];
  int   selects_low [Memories][2];

`define COUNT_PORT_CLOCKS(memory, macro) \
  always @(posedge macro.clk0) if (counting) port_clocks[memory][0]++; \
  always @(posedge macro.clk1) if (counting) port_clocks[memory][1]++; \
  always @(posedge clk) if (counting && macro.csb0 !== 1'b1) selects_low[memory][0]++; \
  always @(posedge clk) if (counting && macro.csb1 !== 1'b1) selects_low[memory][1]++;

  `COUNT_PORT_CLOCKS(0, u_dut.\u_equalizer.u_eq_memory.u_macro )
  `COUNT_PORT_CLOCKS(1, u_dut.\u_frame_store.g_memory[0].u_memory.u_macro )
  `COUNT_PORT_CLOCKS(2, u_dut.\u_frame_store.g_memory[1].u_memory.u_macro )
  `COUNT_PORT_CLOCKS(3, u_dut.\u_frame_store.g_memory[2].u_memory.u_macro )
  `COUNT_PORT_CLOCKS(4, u_dut.\u_frame_store.g_memory[3].u_memory.u_macro )
  `COUNT_PORT_CLOCKS(5, u_dut.\u_rs_decoder.u_rsbuf.u_macro )
  `COUNT_PORT_CLOCKS(6, u_dut.\u_sova_decoder.u_surv.u_macro )
  `COUNT_PORT_CLOCKS(7, u_dut.\u_sova_decoder.u_diff0.u_macro )
  `COUNT_PORT_CLOCKS(8, u_dut.\u_sova_decoder.u_diff1.u_macro )

`undef COUNT_PORT_CLOCKS

  // PATTERNS
  // Words and scan bits come from one integer hash of the seed, the memory or chain and the position, so every SRAM
  // holds its own pattern and a run is repeated exactly by its seed.
  int unsigned seed;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [31:0] loaded_word(int memory, int address);
    return mix(seed ^ mix(32'(memory) << 16 | 32'(address)));
  endfunction

  function automatic logic scan_bit(int chain, int shift);
    return mix(~seed ^ mix(32'(shift) << 3 | 32'(chain)))[31];
  endfunction

  // SETTINGS
  int    length [Chains];
  int    longest;
  int    shifts;
  string exit_order;

  task automatic read_settings();
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "sram hold: no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > LongestChain) begin
        $fatal(1, "sram hold: chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = ShiftLengths * longest;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("exit=%s", exit_order)) begin
      exit_order = "ordered";
    end
    if (exit_order != "ordered" && exit_order != "reset_high") begin
      $fatal(1, "sram hold: unknown exit order %s", exit_order);
    end
  endtask

  // CLOCKS
  // Inputs change only while both clocks are low, so the cell models' unit delay never races an edge.
  task automatic clock_cycles(int count);
    repeat (count) begin
      #(Period / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(Period / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // COMPARE
  // Unknown scan outputs in the last chain length would mean state that the shift never set, so they fail the run.
  int unknown_shifts;
  int changed_after_load [Memories];
  int changed_after_shift [Memories];
  int changed_at_end [Memories];

  task automatic count_changes(output int changed [Memories]);
    for (int memory = 0; memory < Memories; memory++) begin
      changed[memory] = 0;
      for (int address = 0; address < Depths[memory]; address++) begin
        if (read_word(memory, address) !== loaded_word(memory, address)) begin
          changed[memory]++;
        end
      end
    end
  endtask

  // EXIT
  // Every port register resets synchronously, so from the first capture edge of the exit the ready and valid outputs must
  // be low until both resets rise. Outputs are sampled half a period after each edge.
  int port_samples;
  int port_faults;

  task automatic exit_cycles(int count, bit check_ports);
    repeat (count) begin
      clock_cycles(1);
      if (check_ports) begin
        port_samples++;
        if ({sample_ready, descriptor_ready, byte_valid, status_valid} !== 4'b0000) begin
          port_faults++;
          $display("sram hold: at %0t sample_ready %b, descriptor_ready %b, byte_valid %b, status_valid %b in the exit",
                   $time, sample_ready, descriptor_ready, byte_valid, status_valid);
        end
      end
    end
  endtask

  // REGISTER RING
  // A read frame goes out on ring_in one bit per edge, most significant first, and comes back on ring_out 40 edges later
  // with ack set and the register in its data field. ID is read first, so a ring that does not answer fails as a ring.
  localparam int          FrameBits = 40;
  localparam logic [5:0]  Node = 6'h05;
  localparam int          RingRegisters = 7;
  localparam int          RingCycles = RingRegisters * 2 * FrameBits;
  localparam string       RingNames [RingRegisters] = '{"ID", "CONTROL", "CODEWORDS", "FAILED", "DROPPED", "LOST", "LAST_STATUS"};
  localparam logic [7:0]  RingAddresses [RingRegisters] = '{8'h00, 8'h01, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
  localparam logic [15:0] RingResets [RingRegisters] = '{16'h1FEC, 16'h0049, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
  int ring_faults;

  task automatic ring_read(logic [7:0] address, output logic [39:0] returned);
    logic [39:0] sent;
    sent = {1'b1, 1'b0, Node, address, 16'd0, 1'b0, 7'd0};
    returned = 'x;
    for (int edge_index = 0; edge_index < 2 * FrameBits - 1; edge_index++) begin
      ring_in = edge_index < FrameBits ? sent[FrameBits - 1 - edge_index] : 1'b0;
      clock_cycles(1);
      if (edge_index >= FrameBits - 1) begin
        returned[2 * FrameBits - 2 - edge_index] = ring_out;
      end
    end
    ring_in = 1'b0;
    clock_cycles(1);
  endtask

  task automatic check_ring();
    logic [39:0] returned;
    logic [15:0] value;
    for (int index = 0; index < RingRegisters; index++) begin
      ring_read(RingAddresses[index], returned);
      value = returned[23:8];
      if (returned[39:24] !== {2'b10, Node, RingAddresses[index]} || returned[7:0] !== 8'h80) begin
        ring_faults++;
        $display("sram hold: ring read of %s came back as 0x%010h", RingNames[index], returned);
      end else if (value !== RingResets[index]) begin
        ring_faults++;
        $display("sram hold: ring %s reads 0x%04h, reset value 0x%04h", RingNames[index], value, RingResets[index]);
      end else begin
        $display("sram hold: ring %s reads 0x%04h", RingNames[index], value);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    counting = 1'b0;
    port_clocks = '{default: 0};
    selects_low = '{default: 0};
    unknown_shifts = 0;
    port_samples = 0;
    port_faults = 0;
    ring_faults = 0;
    read_settings();
    $display("sram hold: seed %0d, %0d shifts (longest chain %0d), exit %s, %0d idle cycles",
             seed, shifts, longest, exit_order, IdleCycles);
    #1;

    // load
    for (int memory = 0; memory < Memories; memory++) begin
      for (int address = 0; address < Depths[memory]; address++) begin
        write_word(memory, address, loaded_word(memory, address));
      end
    end
    count_changes(changed_after_load);
    for (int memory = 0; memory < Memories; memory++) begin
      if (changed_after_load[memory] != 0) begin
        $fatal(1, "sram hold: %s reads back %0d words wrong after the load", Names[memory], changed_after_load[memory]);
      end
    end

    // shift
    counting = 1'b1;
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = scan_bit(chain, shift);
      end
      clock_cycles(1);
      if (shift >= shifts - longest && $isunknown(scan_out)) begin
        unknown_shifts++;
      end
    end
    scan_in = '0;
    counting = 1'b0;
    count_changes(changed_after_shift);

    // exit from test mode
    // The capture edges with test_mode still 1 load the reset synchronizers' flops with the low reset pins, so the
    // synchronizers are already in reset when test_mode falls and takes the bypass away.
    if (exit_order == "ordered") begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    clock_cycles(ResetCycles);
    scan_en = 1'b0;
    exit_cycles(ScanOffCycles, exit_order == "ordered");
    test_mode = 1'b0;
    exit_cycles(ReleaseCycles, exit_order == "ordered");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle
    clock_cycles(IdleCycles);
    count_changes(changed_at_end);

    // register ring
    if (exit_order == "ordered") begin
      check_ring();
    end
    report();
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (shifts > 0);
    #((shifts + ResetCycles + ScanOffCycles + ReleaseCycles + IdleCycles + RingCycles) * Period * 1.5 + 1000.0);
    $fatal(1, "sram hold: watchdog expired at %0t", $time);
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    if (unknown_shifts > 0) begin
      $display("sram hold: scan_out unknown in %0d of the last %0d shifts", unknown_shifts, longest);
      failed++;
    end
    if (exit_order == "ordered") begin
      $display("sram hold: ready and valid outputs high or unknown at %0d of %0d exit edges", port_faults, port_samples);
      $display("sram hold: %0d of %0d ring registers off their reset values", ring_faults, RingRegisters);
      if (port_faults != 0 || port_samples != ScanOffCycles + ReleaseCycles || ring_faults != 0) begin
        failed++;
      end
    end else begin
      $display("sram hold: exit outputs and register ring not checked with exit %s", exit_order);
    end
    for (int memory = 0; memory < Memories; memory++) begin
      $display("sram hold: %s, %0d of %0d words changed (%0d after shift), ports clocked %0d and %0d times and selected at %0d and %0d edges in shift",
               Names[memory], changed_at_end[memory], Depths[memory], changed_after_shift[memory],
               port_clocks[memory][0], port_clocks[memory][1], selects_low[memory][0], selects_low[memory][1]);
      // Both ports are held deselected with their gates closed in shift, so a select or a port clock in shift fails
      // as well as a changed word.
      if (changed_at_end[memory] != 0 || port_clocks[memory][0] != 0 || port_clocks[memory][1] != 0
          || selects_low[memory][0] != 0 || selects_low[memory][1] != 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("sram hold: FAIL");
    end else begin
      $display("sram hold: PASS");
    end
  endtask

endmodule
