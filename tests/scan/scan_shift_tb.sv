// Shifts a pattern through every scan chain of the stitched netlist and checks it at scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int LongestChain = 4096;
  localparam int Alternating = 32;      // alternating bits at the head of the pattern
  localparam int Walking = 64;          // zeros with one bit set at a chain's own offset
  localparam int Margin = 16;           // cycles shifted beyond two chain lengths
  localparam real Period = 40.0;        // scan shift at 25 MHz

  // PORTS
  logic        clk;
  logic        ring_clk;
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
    .rst_n            (1'b1),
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
    .ring_rst_n       (1'b1),
    .ring_in          (1'b0),
    .ring_out         (ring_out),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAIN LENGTHS
  int length [Chains];
  int longest;
  int cycles;

  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > LongestChain) begin
        $fatal(1, "scan shift: chain %0d length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + Margin;
  endtask

  // PATTERN
  // Each chain gets its own phase, walking offset and LFSR seed, so two chains crossed over do not match.
  logic pattern [Chains][2 * LongestChain + Margin];

  task automatic make_pattern();
    logic [15:0] lfsr;
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < Alternating) begin
          pattern[chain][cycle] = (cycle + chain) % 2 == 1;
        end else if (cycle < Alternating + Walking) begin
          pattern[chain][cycle] = cycle - Alternating == 8 * chain + 3;
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // Inputs change after the falling edge and scan_out is read just before the next falling edge, so the cell models' unit delay never races the clock.
  logic observed [Chains][2 * LongestChain + Margin];
  int   mismatches [Chains];
  int   first_mismatch [Chains];

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_in = '0;
    read_lengths();
    make_pattern();
    for (int chain = 0; chain < Chains; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #1;

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(Period / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(Period / 2 - 1.0);
      for (int chain = 0; chain < Chains; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
        if (edge_index >= length[chain] - 1) begin
          if (scan_out[chain] !== pattern[chain][edge_index - length[chain] + 1]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_index;
            end
            mismatches[chain]++;
          end
        end
      end
      #1.0;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    report();
    $finish;
  end

  // REPORT
  // A failing chain is matched against every other length, which tells a dropped or added flop from a cut.
  function automatic int matching_length(int chain);
    for (int delay = 1; delay <= cycles - Margin; delay++) begin
      trial: begin
        for (int edge_index = delay - 1; edge_index < cycles; edge_index++) begin
          if (observed[chain][edge_index] !== pattern[chain][edge_index - delay + 1]) begin
            disable trial;
          end
        end
        return delay;
      end
    end
    return 0;
  endfunction

  task automatic report();
    int failed;
    int matched;
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan shift: chain %0d passes, %0d flops, %0d bits compared", chain, length[chain], cycles - length[chain] + 1);
      end else begin
        failed++;
        matched = matching_length(chain);
        $display("scan shift: chain %0d fails, %0d of %0d bits wrong, first at shift %0d (scan_out %b)",
                 chain, mismatches[chain], cycles - length[chain] + 1, first_mismatch[chain], observed[chain][first_mismatch[chain]]);
        if (matched > 0) begin
          $display("scan shift: chain %0d shifts as %0d flops, %0d expected", chain, matched, length[chain]);
        end else begin
          $display("scan shift: chain %0d matches no chain length", chain);
        end
      end
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains fail", failed, Chains);
    end else begin
      $display("scan shift: all %0d chains pass after %0d shifts", Chains, cycles);
    end
  endtask

endmodule
