// Quantizes the metric differences and forms the SURV and DIFF write requests.
module sova_memory_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [2:0]        diff_shift,
  input  logic              acs_valid,
  input  logic [1:0]        acs_cycle,
  input  logic [11:0]       acs_step,
  input  logic [15:0]       acs_decisions,
  input  logic [16*12-1:0]  acs_differences,
  output logic              surv_enable,
  output logic [31:0]       surv_wdata,
  output logic              diff_enable,
  output logic [3:0]        diff_mask,
  output logic [31:0]       diff0_wdata,
  output logic [31:0]       diff1_wdata,
  output logic [11:0]       write_step,
  output logic              write_word
);

  // QUANTIZER
  logic [31:0] quantized;

  for (genvar u = 0; u < 16; u++) begin : g_quantize
    logic [11:0] raw;
    logic [11:0] magnitude;
    logic [11:0] shifted;

    assign raw = acs_differences[12*u +: 12];
    assign magnitude = acs_decisions[u] ? raw : 12'd0 - raw;
    assign shifted = magnitude >> diff_shift;
    assign quantized[2*u +: 2] = (shifted[11:2] != 10'd0) ? 2'd3 : shifted[1:0];
  end

  // WRITE REQUESTS
  // Decisions of the even cycle wait for the odd one, so SURV takes a whole word every
  // second cycle. DIFF0 holds units 0 to 7 and DIFF1 units 8 to 15, one half a cycle.
  logic [15:0] decisions_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions_even <= '0;
      surv_enable <= 1'b0;
      surv_wdata <= '0;
      diff_enable <= 1'b0;
      diff_mask <= '0;
      diff0_wdata <= '0;
      diff1_wdata <= '0;
      write_step <= '0;
      write_word <= 1'b0;
    end else begin
      surv_enable <= acs_valid & acs_cycle[0] & ~start;
      diff_enable <= acs_valid & ~start;
      if (acs_valid) begin
        if (!acs_cycle[0]) begin
          decisions_even <= acs_decisions;
        end
        surv_wdata <= {acs_decisions, decisions_even};
        diff_mask <= acs_cycle[0] ? 4'b1100 : 4'b0011;
        diff0_wdata <= {2{quantized[15:0]}};
        diff1_wdata <= {2{quantized[31:16]}};
        write_step <= acs_step;
        write_word <= acs_cycle[1];
      end
    end
  end

endmodule
