// Core side of the register ring crossings: the CONTROL copy, status requests and both reset levels.
module ring_core_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_toggle,
  input  logic [15:0] config_value,
  input  logic        ring_reset_level,
  input  logic        status_ack_toggle,
  input  logic        core_reset_ack,

  output logic        status_request_toggle,
  output logic [15:0] status_value,
  output logic [7:0]  lost_count,
  output logic        core_reset_level,
  output logic        ring_reset_ack,
  output logic        config_request,

  output logic [1:0]  config_threshold,
  output logic [2:0]  config_diff_shift,
  output logic        config_fixed_passes,
  output logic        config_gate_enable,

  input  logic        status_report_valid,
  input  logic [15:0] status_report_word
);

  // SYNCHRONIZERS
  logic config_sync;
  logic ring_reset_sync;
  logic ack_sync;
  logic core_ack_sync;

  synchronizer u_config_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_toggle),
    .q     (config_sync)
  );

  synchronizer u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_level),
    .q     (ring_reset_sync)
  );

  synchronizer u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack_toggle),
    .q     (ack_sync)
  );

  synchronizer u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_ack),
    .q     (core_ack_sync)
  );

  // RESET HANDSHAKE
  // The level is held for 64 cycles, far longer than a round trip through the ring domain, so a late acknowledge of an earlier reset cannot release it.
  logic [5:0] hold_count;
  logic       core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 6'd0;
      core_reset_level <= 1'b1;
      core_active <= 1'b0;
      ring_reset_ack <= 1'b0;
    end else begin
      if (hold_count != 6'd63) begin
        hold_count <= hold_count + 6'd1;
      end
      if (hold_count == 6'd63 && core_ack_sync) begin
        core_reset_level <= 1'b0;
      end
      if (!core_reset_level && !core_ack_sync) begin
        core_active <= 1'b1;
      end
      ring_reset_ack <= ring_reset_sync;
    end
  end

  // CONFIGURATION COPY
  // The toggle gets one stage more than the ring's reset level, so a toggle caused by a ring reset is never seen before the level.
  logic config_delayed;
  logic config_seen;
  logic reloading;
  logic config_take;

  assign reloading = core_reset_level || ring_reset_sync;
  assign config_take = !reloading && config_delayed != config_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_delayed <= 1'b0;
      config_seen <= 1'b0;
    end else begin
      config_delayed <= config_sync;
      if (reloading || config_take) begin
        config_seen <= config_delayed;
      end
    end
  end

  // config_value changed with its toggle at least three cycles earlier and holds until the next toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_threshold <= 2'd1;
      config_diff_shift <= 3'd2;
      config_fixed_passes <= 1'b0;
      config_gate_enable <= 1'b1;
    end else if (config_take) begin
      config_threshold <= config_value[1:0];
      config_diff_shift <= config_value[4:2];
      config_fixed_passes <= config_value[5];
      config_gate_enable <= config_value[6];
    end
  end

  // Fresh copy after a core reset
  logic active_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delayed <= 1'b0;
      config_request <= 1'b0;
    end else begin
      active_delayed <= core_active;
      if (config_take) begin
        config_request <= 1'b0;
      end else if (core_active && !active_delayed) begin
        config_request <= 1'b1;
      end
    end
  end

  // STATUS REQUESTS
  logic        ack_delayed;
  logic        ring_down_seen;
  logic        request_open;
  logic        can_send;
  logic        held_valid;
  logic [15:0] held_word;
  logic [7:0]  lost_pending;
  logic        send_held;
  logic        send_new;
  logic        hold_new;
  logic        lose_new;
  logic        lose_open;
  logic [8:0]  lost_sum;

  assign request_open = status_request_toggle != ack_delayed;
  assign can_send = core_active && !ring_reset_sync && !request_open;
  assign send_held = held_valid && can_send;
  assign send_new = status_report_valid && can_send && !held_valid;
  assign hold_new = status_report_valid && !core_active && !held_valid;
  assign lose_new = status_report_valid && !send_new && !hold_new;

  // A request still open when the ring's reset shows up may have died with the ring's counters, so it is counted as lost.
  assign lose_open = ring_reset_sync && !ring_down_seen && request_open && core_active;

  assign lost_sum = {1'b0, lost_pending} + {8'd0, lose_new} + {8'd0, lose_open};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_delayed <= 1'b0;
      ring_down_seen <= 1'b0;
      status_request_toggle <= 1'b0;
      held_valid <= 1'b0;
      lost_pending <= 8'd0;
    end else begin
      ack_delayed <= ack_sync;
      ring_down_seen <= ring_reset_sync;
      if (send_held || send_new) begin
        status_request_toggle <= !status_request_toggle;
        lost_pending <= 8'(lose_new);
      end else if (lost_sum[8]) begin
        lost_pending <= 8'hFF;
      end else begin
        lost_pending <= lost_sum[7:0];
      end
      if (send_held) begin
        held_valid <= 1'b0;
      end else if (hold_new) begin
        held_valid <= 1'b1;
      end
    end
  end

  // Status data has no reset, so a core reset never changes it under the ring's capture.
  always_ff @(posedge clk) begin
    if (hold_new) begin
      held_word <= status_report_word;
    end
    if (send_held) begin
      status_value <= held_word;
      lost_count <= lost_pending;
    end else if (send_new) begin
      status_value <= status_report_word;
      lost_count <= lost_pending;
    end
  end

endmodule
