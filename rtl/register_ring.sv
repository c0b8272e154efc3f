// Register ring node with CONTROL, the status counters and the ring side of the core crossings.
module register_ring (
  input  logic        ring_clk,
  input  logic        ring_port_rst_n,
  input  logic        ring_logic_rst_n,
  input  logic        ring_in,
  output logic        ring_out,

  output logic        config_toggle,
  output logic [15:0] config_value,
  output logic        ring_reset_level,
  output logic        status_ack_toggle,
  output logic        core_reset_ack,

  input  logic        status_request_toggle,
  input  logic [15:0] status_value,
  input  logic [7:0]  lost_count,
  input  logic        core_reset_level,
  input  logic        ring_reset_ack,
  input  logic        config_request
);

  localparam logic [5:0]  NodeAddress = 6'h05;
  localparam logic [15:0] Identity = 16'h1FEC;
  localparam logic [6:0]  ControlDefault = 7'h49;
  // A start bit leaves the last stage 40 edges after it entered, and the logic reset ends three edges after ring_rst_n rises.
  localparam logic [5:0]  SettleEdges = 6'd37;

  // SYNCHRONIZERS
  logic request_sync;
  logic core_reset_sync;
  logic ring_ack_sync;
  logic config_request_sync;

  synchronizer u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_logic_rst_n),
    .d     (status_request_toggle),
    .q     (request_sync)
  );

  synchronizer u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_logic_rst_n),
    .d     (core_reset_level),
    .q     (core_reset_sync)
  );

  synchronizer u_ring_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_logic_rst_n),
    .d     (ring_reset_ack),
    .q     (ring_ack_sync)
  );

  synchronizer u_config_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_logic_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  // RESET HANDSHAKE
  logic [5:0] settle_count;
  logic       settled;
  logic       ring_active;
  logic       port_open;

  assign settled = settle_count == SettleEdges;

  always_ff @(posedge ring_clk or negedge ring_port_rst_n) begin
    if (!ring_port_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // The level is held through the whole settling time, so the acknowledge seen at its end answers this reset and not an earlier one.
  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
    if (!ring_logic_rst_n) begin
      settle_count <= 6'd0;
      ring_reset_level <= 1'b1;
      ring_active <= 1'b0;
      core_reset_ack <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 6'd1;
      end
      if (settled && ring_ack_sync) begin
        ring_reset_level <= 1'b0;
      end
      if (!ring_reset_level && !ring_ack_sync) begin
        ring_active <= 1'b1;
      end
      core_reset_ack <= core_reset_sync;
    end
  end

  // FRAME RECOGNITION
  logic [39:0] shift;
  logic [5:0]  body_count;
  logic        frame_start;
  logic        frame_take;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;
  logic [15:0] read_value;
  logic [6:0]  control;

  assign frame_start = shift[39] && body_count == 6'd0 && settled && port_open;
  assign frame_take = frame_start && shift[37:32] == NodeAddress && !shift[7];
  assign frame_write = shift[38];
  assign frame_address = shift[31:24];
  assign frame_data = shift[23:8];
  assign ring_out = shift[39];

  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
    if (!ring_logic_rst_n) begin
      body_count <= 6'd0;
    end else if (frame_start) begin
      body_count <= 6'd39;
    end else if (body_count != 6'd0) begin
      body_count <= body_count - 6'd1;
    end
  end

  // The pass-through register has no reset, so a frame can enter on the first edge after the ring reset.
  always_ff @(posedge ring_clk) begin
    shift <= {shift[38:0], ring_in};
    if (frame_take) begin
      shift[8] <= 1'b1;
      if (!frame_write) begin
        shift[24:9] <= read_value;
      end
    end
  end

  // REGISTERS
  logic [15:0] codewords;
  logic [15:0] failed;
  logic [15:0] dropped;
  logic [15:0] lost;
  logic [15:0] last_status;

  always_comb begin
    case (frame_address)
      8'h00:   read_value = Identity;
      8'h01:   read_value = {9'd0, control};
      8'h08:   read_value = codewords;
      8'h09:   read_value = failed;
      8'h0A:   read_value = dropped;
      8'h0B:   read_value = lost;
      8'h0C:   read_value = last_status;
      default: read_value = 16'd0;
    endcase
  end

  logic control_write;

  assign control_write = frame_take && frame_write && frame_address == 8'h01;

  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
    if (!ring_logic_rst_n) begin
      control <= ControlDefault;
    end else if (control_write) begin
      control <= frame_data[6:0];
    end
  end

  // STATUS REQUESTS
  // The request toggle gets one stage more than the reset level, so a toggle caused by a core reset is never seen before the level.
  logic request_delayed;
  logic reloading;
  logic status_take;

  assign reloading = ring_reset_level || core_reset_sync;
  assign status_take = !reloading && request_delayed != status_ack_toggle;

  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
    if (!ring_logic_rst_n) begin
      request_delayed <= 1'b0;
      status_ack_toggle <= 1'b0;
    end else begin
      request_delayed <= request_sync;
      if (reloading || status_take) begin
        status_ack_toggle <= request_delayed;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
    if (!ring_logic_rst_n) begin
      codewords <= 16'd0;
      failed <= 16'd0;
      dropped <= 16'd0;
      lost <= 16'd0;
      last_status <= 16'd0;
    end else if (status_take) begin
      last_status <= status_value;
      lost <= lost + {8'd0, lost_count};
      if (status_value[15:14] == 2'd0) begin
        codewords <= codewords + 16'd1;
        if (status_value[0]) begin
          failed <= failed + 16'd1;
        end
      end
      if (status_value[15:14] == 2'd1) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // CONFIGURATION TOGGLE
  // Toggles are spaced by four edges, so config_value stays still while the core samples it.
  logic       config_pending;
  logic       config_served;
  logic [1:0] config_spacing;
  logic       config_send;

  assign config_send = config_pending && ring_active && !core_reset_sync && !core_reset_ack && config_spacing == 2'd0;

  always_ff @(posedge ring_clk or negedge ring_logic_rst_n) begin
    if (!ring_logic_rst_n) begin
      config_pending <= 1'b0;
      config_served <= 1'b0;
      config_spacing <= 2'd0;
      config_toggle <= 1'b0;
    end else begin
      if (config_spacing != 2'd0) begin
        config_spacing <= config_spacing - 2'd1;
      end
      if (config_send) begin
        config_toggle <= !config_toggle;
        config_pending <= 1'b0;
        config_spacing <= 2'd3;
      end
      if (!config_request_sync || core_reset_sync) begin
        config_served <= 1'b0;
      end else if (!config_served) begin
        config_served <= 1'b1;
        config_pending <= 1'b1;
      end
      if (control_write) begin
        config_pending <= 1'b1;
      end
    end
  end

  // The value has no reset, so a ring reset never changes it under the core's capture.
  always_ff @(posedge ring_clk) begin
    if (config_send) begin
      config_value <= {9'd0, control};
    end
  end

endmodule
