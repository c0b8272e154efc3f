// Path metric recursion over 64 states, sixteen new states a cycle.
module sova_acs_array #(
  parameter int ACS_UNITS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [11:0]               block_steps,
  input  logic                      llr_valid,
  output logic                      llr_ready,
  input  logic [5:0]                llr0,
  input  logic [5:0]                llr1,
  output logic                      acs_valid,
  output logic [1:0]                acs_cycle,
  output logic [11:0]               acs_step,
  output logic [ACS_UNITS-1:0]      acs_decisions,
  output logic [ACS_UNITS*12-1:0]   acs_differences,
  output logic                      step_done,
  output logic [11:0]               step_done_index,
  output logic [64*12-1:0]          metrics
);

  localparam logic [11:0] Unlikely = 12'd3328;   // -768, above six steps of branch metric spread

  // LLR HOLDING REGISTER
  logic              held_valid;
  logic signed [5:0] held0;
  logic signed [5:0] held1;
  logic [11:0]       accepted;
  logic              enabled;
  logic              take;
  logic              launch;
  logic              held_next;
  logic [11:0]       accepted_next;

  assign take = llr_valid & llr_ready;
  assign held_next = (held_valid & ~launch) | take;
  assign accepted_next = accepted + {11'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held0 <= '0;
      held1 <= '0;
      accepted <= '0;
      enabled <= 1'b0;
      llr_ready <= 1'b0;
    end else if (start) begin
      held_valid <= 1'b0;
      accepted <= '0;
      enabled <= 1'b1;
      llr_ready <= (block_steps != 12'd0);
    end else begin
      held_valid <= held_next;
      accepted <= accepted_next;
      llr_ready <= enabled & ~held_next & (accepted_next != block_steps);
      if (take) begin
        held0 <= llr0;
        held1 <= llr1;
      end
    end
  end

  // STEP CONTROL
  logic        active;
  logic [1:0]  cycle;
  logic [11:0] step;
  logic [11:0] launched;
  logic        last_cycle;

  assign last_cycle = active && (cycle == 2'd3);
  assign launch = held_valid && (launched != block_steps) && (!active || last_cycle) && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
      step <= '0;
      launched <= '0;
    end else if (start) begin
      active <= 1'b0;
      cycle <= '0;
      launched <= '0;
    end else if (launch) begin
      active <= 1'b1;
      cycle <= '0;
      step <= launched;
      launched <= launched + 12'd1;
    end else if (last_cycle) begin
      active <= 1'b0;
    end else if (active) begin
      cycle <= cycle + 2'd1;
    end
  end

  // BRANCH METRICS
  // The values for a cycle are loaded one cycle ahead, so the loop sees registers only.
  logic signed [6:0] step_sum;
  logic signed [6:0] step_difference;
  logic signed [6:0] source_sum;
  logic signed [6:0] source_difference;
  logic [1:0]        next_cycle;
  logic signed [6:0] branch_positive [8];
  logic signed [6:0] branch_negative [8];

  assign source_sum = launch ? 7'(held0) + 7'(held1) : step_sum;
  assign source_difference = launch ? 7'(held0) - 7'(held1) : step_difference;
  assign next_cycle = launch ? 2'd0 : cycle + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_sum <= '0;
      step_difference <= '0;
    end else if (launch) begin
      step_sum <= source_sum;
      step_difference <= source_difference;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_branch
    localparam logic [2:0] Slot = k;

    logic              bit0;
    logic              bit1;
    logic signed [6:0] value;

    // Coded bits of the branch from state 2j with input 0, j = 8 x cycle + k.
    assign bit0 = next_cycle[1] ^ next_cycle[0] ^ Slot[2];
    assign bit1 = next_cycle[0] ^ Slot[2] ^ Slot[0];

    always_comb begin
      case ({bit0, bit1})
        2'b00:   value = source_sum;
        2'b01:   value = source_difference;
        2'b10:   value = -source_difference;
        default: value = -source_sum;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_positive[k] <= '0;
        branch_negative[k] <= '0;
      end else if (launch || (active && !last_cycle)) begin
        branch_positive[k] <= value;
        branch_negative[k] <= -value;
      end
    end
  end

  // ACS UNITS
  // Cycle c takes butterflies 8c to 8c+7: old states 16c to 16c+15 sit at the head of the
  // metric queue, and unit i writes new state 8c+i (i < 8) or 32+8c+i-8 (i >= 8).
  logic [11:0] queue [64];
  logic [11:0] stage_a [16];
  logic [11:0] stage_b [16];
  logic [11:0] stage_c [16];
  logic [11:0] unit_metric [16];
  logic        unit_decision [16];
  logic [11:0] unit_difference [16];

  for (genvar i = 0; i < ACS_UNITS; i++) begin : g_unit
    localparam int Slot = i % 8;

    if (i < 8) begin : g_lower
      sova_acs_unit u_acs (
        .metric_even (queue[2*Slot]),
        .metric_odd  (queue[2*Slot+1]),
        .branch_even (branch_positive[Slot]),
        .branch_odd  (branch_negative[Slot]),
        .branch_step ({branch_negative[Slot], 1'b0}),
        .metric      (unit_metric[i]),
        .decision    (unit_decision[i]),
        .difference  (unit_difference[i])
      );
    end else begin : g_upper
      sova_acs_unit u_acs (
        .metric_even (queue[2*Slot]),
        .metric_odd  (queue[2*Slot+1]),
        .branch_even (branch_negative[Slot]),
        .branch_odd  (branch_positive[Slot]),
        .branch_step ({branch_positive[Slot], 1'b0}),
        .metric      (unit_metric[i]),
        .decision    (unit_decision[i]),
        .difference  (unit_difference[i])
      );
    end
  end

  // METRIC QUEUE AND STAGING
  // New metrics of cycles 0 to 2 wait in the staging registers, because those cycles
  // would overwrite old metrics that later cycles of the step still read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        queue[s] <= '0;
      end
      for (int u = 0; u < 16; u++) begin
        stage_a[u] <= '0;
        stage_b[u] <= '0;
        stage_c[u] <= '0;
      end
    end else if (start) begin
      queue[0] <= '0;
      for (int s = 1; s < 64; s++) begin
        queue[s] <= Unlikely;
      end
    end else if (active) begin
      for (int u = 0; u < 16; u++) begin
        stage_a[u] <= unit_metric[u];
        stage_b[u] <= stage_a[u];
        stage_c[u] <= stage_b[u];
      end
      if (last_cycle) begin
        for (int k = 0; k < 8; k++) begin
          queue[k] <= stage_c[k];
          queue[8+k] <= stage_b[k];
          queue[16+k] <= stage_a[k];
          queue[24+k] <= unit_metric[k];
          queue[32+k] <= stage_c[8+k];
          queue[40+k] <= stage_b[8+k];
          queue[48+k] <= stage_a[8+k];
          queue[56+k] <= unit_metric[8+k];
        end
      end else begin
        for (int s = 0; s < 48; s++) begin
          queue[s] <= queue[s+16];
        end
      end
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_metrics
    assign metrics[12*s +: 12] = queue[s];
  end

  // ACS OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
      acs_cycle <= '0;
      acs_step <= '0;
      acs_decisions <= '0;
      acs_differences <= '0;
      step_done <= 1'b0;
      step_done_index <= '0;
    end else begin
      acs_valid <= active & ~start;
      step_done <= last_cycle & ~start;
      if (active) begin
        acs_cycle <= cycle;
        acs_step <= step;
        for (int u = 0; u < 16; u++) begin
          acs_decisions[u] <= unit_decision[u];
          acs_differences[12*u +: 12] <= unit_difference[u];
        end
      end
      if (last_cycle) begin
        step_done_index <= step;
      end
    end
  end

  // Only sixteen units match the memory word layout.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ACS_UNITS == 16)
        else $error("sova_acs_array: ACS_UNITS must be 16");
    end
  end

endmodule
