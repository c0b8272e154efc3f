// Iterative SOVA and Reed-Solomon receive decoder for one OFDM interleaver block at a time.
module iliamna_fec #(
  parameter int ACS_UNITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  output logic        sample_ready,
  input  logic        descriptor_valid,
  input  logic [31:0] descriptor_data,
  output logic        descriptor_ready,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  input  logic        byte_ready,
  output logic        status_valid,
  output logic [15:0] status_data,
  input  logic        status_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic port_rst_n;
  logic logic_rst_n;
  logic ring_port_rst_n;
  logic ring_logic_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (ring_port_rst_n),
    .logic_rst_n (ring_logic_rst_n)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // BLOCK PARAMETERS
  logic [1:0]  block_modulation;
  logic [6:0]  block_carriers;
  logic [11:0] block_symbols;
  logic [12:0] block_columns;
  logic [11:0] block_steps;
  logic        block_rs_code;
  logic [7:0]  block_length0;
  logic [7:0]  block_length1;
  logic [6:0]  block_seed;
  logic        block_bank;
  logic        block_set;
  logic [1:0]  block_pass;
  logic        block_last_pass;
  logic [3:0]  block_number;
  logic [1:0]  config_threshold;
  logic [2:0]  config_diff_shift;

  // BLOCK CONTROL AND CLOSED RUNS
  logic        decoder_idle;
  logic        close_valid;
  logic        close_ready;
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
  logic        descriptor_set;

  logic        drop_valid;
  logic        drop_ready;
  logic [3:0]  drop_number;
  logic [3:0]  drop_reason;
  logic        block_active;
  logic        block_parity;
  logic        output_idle;

  logic        pass_start;
  logic        block_start;
  logic        equalizer_done;
  logic        sova_done;
  logic        rs_pass_done;
  logic        rs_block_complete;
  logic [1:0]  codeword_failed;
  logic        estimate_select;
  logic        estimate_start;
  logic        estimate_done;
  logic        enable_estimate;

  logic [1:0]  control_threshold;
  logic [2:0]  control_diff_shift;
  logic        control_fixed_passes;
  logic        control_gate_enable;

  // MEMORY BUSES
  logic        descriptor_eq_write;
  logic [7:0]  descriptor_eq_address;
  logic [31:0] descriptor_eq_data;
  logic        descriptor_eq_grant;

  logic        fs_read_enable;
  logic [9:0]  fs_read_address;
  logic [31:0] fs_read_data;

  logic        estimate_fs_p0_enable;
  logic [9:0]  estimate_fs_p0_address;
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
  logic [31:0] eq_p0_rdata;
  logic [31:0] eq_p1_rdata;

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

  logic        estimate_rsbuf_p1_enable;
  logic [7:0]  estimate_rsbuf_p1_address;
  logic [31:0] rsbuf_p1_rdata;

  // UNIT STREAMS
  logic        llr_valid;
  logic        llr_ready;
  logic [5:0]  llr0;
  logic [5:0]  llr1;
  logic        bit_valid;
  logic        bit_value;
  logic [1:0]  bit_reliability;

  logic        rs_out_valid;
  logic        rs_out_ready;
  logic [7:0]  rs_out_data;
  logic        rs_out_last;
  logic        rs_status_valid;
  logic        rs_status_ready;
  logic [15:0] rs_status_word;

  logic        status_report_valid;
  logic [15:0] status_report_word;

  // FRAME STORE
  frame_store u_frame_store (
    .clk                    (clk),
    .rst_n                  (logic_rst_n),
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
    .close_ready            (close_ready),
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

  // BLOCK CONTROL
  block_control u_block_control (
    .clk                  (clk),
    .rst_n                (logic_rst_n),
    .decoder_idle         (decoder_idle),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_good           (close_good),
    .close_reason         (close_reason),
    .close_bank           (close_bank),
    .close_modulation     (close_modulation),
    .close_carriers       (close_carriers),
    .close_symbols        (close_symbols),
    .close_columns        (close_columns),
    .close_steps          (close_steps),
    .close_rs_code        (close_rs_code),
    .close_pass_limit     (close_pass_limit),
    .close_length0        (close_length0),
    .close_length1        (close_length1),
    .close_seed           (close_seed),
    .descriptor_set       (descriptor_set),
    .drop_valid           (drop_valid),
    .drop_ready           (drop_ready),
    .drop_number          (drop_number),
    .drop_reason          (drop_reason),
    .block_active         (block_active),
    .block_parity         (block_parity),
    .control_threshold    (control_threshold),
    .control_diff_shift   (control_diff_shift),
    .control_fixed_passes (control_fixed_passes),
    .control_gate_enable  (control_gate_enable),
    .block_modulation     (block_modulation),
    .block_carriers       (block_carriers),
    .block_symbols        (block_symbols),
    .block_columns        (block_columns),
    .block_steps          (block_steps),
    .block_rs_code        (block_rs_code),
    .block_length0        (block_length0),
    .block_length1        (block_length1),
    .block_seed           (block_seed),
    .block_bank           (block_bank),
    .block_set            (block_set),
    .block_pass           (block_pass),
    .block_last_pass      (block_last_pass),
    .block_number         (block_number),
    .config_threshold     (config_threshold),
    .config_diff_shift    (config_diff_shift),
    .pass_start           (pass_start),
    .block_start          (block_start),
    .equalizer_done       (equalizer_done),
    .sova_done            (sova_done),
    .rs_pass_done         (rs_pass_done),
    .rs_block_complete    (rs_block_complete),
    .output_idle          (output_idle),
    .estimate_select      (estimate_select),
    .estimate_start       (estimate_start),
    .estimate_done        (estimate_done),
    .enable_estimate      (enable_estimate)
  );

  // UNIT CLOCK GATES
  // The equalizer, the SOVA and the RS decoder run on the free clock. Their register banks have gates of their own, behind
  // which a unit gate saved only the edges of the few flops it drove directly, at the cost of a gate level in the tree.
  // EQUALIZER
  equalizer u_equalizer (
    .clk                    (clk),
    .gated_clk              (clk),
    .rst_n                  (logic_rst_n),
    .start                  (pass_start),
    .done                   (equalizer_done),
    .block_modulation       (block_modulation),
    .block_carriers         (block_carriers),
    .block_symbols          (block_symbols),
    .block_columns          (block_columns),
    .block_steps            (block_steps),
    .block_set              (block_set),
    .fs_read_enable         (fs_read_enable),
    .fs_read_address        (fs_read_address),
    .fs_read_data           (fs_read_data),
    .llr_valid              (llr_valid),
    .llr_ready              (llr_ready),
    .llr0                   (llr0),
    .llr1                   (llr1),
    .descriptor_eq_write    (descriptor_eq_write),
    .descriptor_eq_address  (descriptor_eq_address),
    .descriptor_eq_data     (descriptor_eq_data),
    .descriptor_eq_grant    (descriptor_eq_grant),
    .estimate_select        (estimate_select),
    .estimate_eq_p0_enable  (estimate_eq_p0_enable),
    .estimate_eq_p0_write   (estimate_eq_p0_write),
    .estimate_eq_p0_mask    (estimate_eq_p0_mask),
    .estimate_eq_p0_address (estimate_eq_p0_address),
    .estimate_eq_p0_wdata   (estimate_eq_p0_wdata),
    .estimate_eq_p1_enable  (estimate_eq_p1_enable),
    .estimate_eq_p1_address (estimate_eq_p1_address),
    .eq_p0_rdata            (eq_p0_rdata),
    .eq_p1_rdata            (eq_p1_rdata)
  );

  // SOVA
  sova_decoder #(
    .ACS_UNITS (ACS_UNITS)
  ) u_sova_decoder (
    .clk                       (clk),
    .gated_clk                 (clk),
    .rst_n                     (logic_rst_n),
    .start                     (pass_start),
    .done                      (sova_done),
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
    .estimate_surv_p0_enable   (estimate_surv_p0_enable),
    .estimate_surv_p0_write    (estimate_surv_p0_write),
    .estimate_surv_p0_mask     (estimate_surv_p0_mask),
    .estimate_surv_p0_address  (estimate_surv_p0_address),
    .estimate_surv_p0_wdata    (estimate_surv_p0_wdata),
    .estimate_surv_p1_enable   (estimate_surv_p1_enable),
    .estimate_surv_p1_address  (estimate_surv_p1_address),
    .estimate_diff0_p0_enable  (estimate_diff0_p0_enable),
    .estimate_diff0_p0_write   (estimate_diff0_p0_write),
    .estimate_diff0_p0_mask    (estimate_diff0_p0_mask),
    .estimate_diff0_p0_address (estimate_diff0_p0_address),
    .estimate_diff0_p0_wdata   (estimate_diff0_p0_wdata),
    .estimate_diff0_p1_enable  (estimate_diff0_p1_enable),
    .estimate_diff0_p1_address (estimate_diff0_p1_address),
    .estimate_diff1_p0_enable  (estimate_diff1_p0_enable),
    .estimate_diff1_p0_write   (estimate_diff1_p0_write),
    .estimate_diff1_p0_mask    (estimate_diff1_p0_mask),
    .estimate_diff1_p0_address (estimate_diff1_p0_address),
    .estimate_diff1_p0_wdata   (estimate_diff1_p0_wdata),
    .estimate_diff1_p1_enable  (estimate_diff1_p1_enable),
    .estimate_diff1_p1_address (estimate_diff1_p1_address),
    .surv_p0_rdata             (surv_p0_rdata),
    .surv_p1_rdata             (surv_p1_rdata),
    .diff0_p0_rdata            (diff0_p0_rdata),
    .diff0_p1_rdata            (diff0_p1_rdata),
    .diff1_p0_rdata            (diff1_p0_rdata),
    .diff1_p1_rdata            (diff1_p1_rdata)
  );

  // RS DECODER
  rs_decoder u_rs_decoder (
    .clk                       (clk),
    .gated_clk                 (clk),
    .rst_n                     (logic_rst_n),
    .start                     (pass_start),
    .block_start               (block_start),
    .pass_done                 (rs_pass_done),
    .block_complete            (rs_block_complete),
    .codeword_failed           (codeword_failed),
    .block_rs_code             (block_rs_code),
    .block_length0             (block_length0),
    .block_length1             (block_length1),
    .block_seed                (block_seed),
    .block_pass                (block_pass),
    .block_last_pass           (block_last_pass),
    .block_number              (block_number),
    .config_threshold          (config_threshold),
    .bit_valid                 (bit_valid),
    .bit_value                 (bit_value),
    .bit_reliability           (bit_reliability),
    .out_valid                 (rs_out_valid),
    .out_ready                 (rs_out_ready),
    .out_data                  (rs_out_data),
    .out_last                  (rs_out_last),
    .status_valid              (rs_status_valid),
    .status_ready              (rs_status_ready),
    .status_word               (rs_status_word),
    .estimate_select           (estimate_select),
    .estimate_rsbuf_p1_enable  (estimate_rsbuf_p1_enable),
    .estimate_rsbuf_p1_address (estimate_rsbuf_p1_address),
    .rsbuf_p1_rdata            (rsbuf_p1_rdata)
  );

  // RE-ESTIMATOR
  // It owns no memory, so its whole clock closes while no estimation runs.
  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (enable_estimate),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  reestimator u_reestimator (
    .clk                       (estimate_clk),
    .rst_n                     (logic_rst_n),
    .start                     (estimate_start),
    .done                      (estimate_done),
    .block_modulation          (block_modulation),
    .block_carriers            (block_carriers),
    .block_symbols             (block_symbols),
    .block_columns             (block_columns),
    .block_steps               (block_steps),
    .block_length0             (block_length0),
    .block_length1             (block_length1),
    .block_set                 (block_set),
    .codeword_failed           (codeword_failed),
    .estimate_fs_p0_enable     (estimate_fs_p0_enable),
    .estimate_fs_p0_write      (),
    .estimate_fs_p0_mask       (),
    .estimate_fs_p0_address    (estimate_fs_p0_address),
    .estimate_fs_p0_wdata      (),
    .estimate_fs_p1_enable     (estimate_fs_p1_enable),
    .estimate_fs_p1_address    (estimate_fs_p1_address),
    .fs_p0_rdata               (fs_p0_rdata),
    .fs_p1_rdata               (fs_p1_rdata),
    .estimate_eq_p0_enable     (estimate_eq_p0_enable),
    .estimate_eq_p0_write      (estimate_eq_p0_write),
    .estimate_eq_p0_mask       (estimate_eq_p0_mask),
    .estimate_eq_p0_address    (estimate_eq_p0_address),
    .estimate_eq_p0_wdata      (estimate_eq_p0_wdata),
    .estimate_eq_p1_enable     (estimate_eq_p1_enable),
    .estimate_eq_p1_address    (estimate_eq_p1_address),
    .estimate_surv_p0_enable   (estimate_surv_p0_enable),
    .estimate_surv_p0_write    (estimate_surv_p0_write),
    .estimate_surv_p0_mask     (estimate_surv_p0_mask),
    .estimate_surv_p0_address  (estimate_surv_p0_address),
    .estimate_surv_p0_wdata    (estimate_surv_p0_wdata),
    .estimate_surv_p1_enable   (estimate_surv_p1_enable),
    .estimate_surv_p1_address  (estimate_surv_p1_address),
    .surv_p0_rdata             (surv_p0_rdata),
    .surv_p1_rdata             (surv_p1_rdata),
    .estimate_diff0_p0_enable  (estimate_diff0_p0_enable),
    .estimate_diff0_p0_write   (estimate_diff0_p0_write),
    .estimate_diff0_p0_mask    (estimate_diff0_p0_mask),
    .estimate_diff0_p0_address (estimate_diff0_p0_address),
    .estimate_diff0_p0_wdata   (estimate_diff0_p0_wdata),
    .estimate_diff0_p1_enable  (estimate_diff0_p1_enable),
    .estimate_diff0_p1_address (estimate_diff0_p1_address),
    .diff0_p0_rdata            (diff0_p0_rdata),
    .diff0_p1_rdata            (diff0_p1_rdata),
    .estimate_diff1_p0_enable  (estimate_diff1_p0_enable),
    .estimate_diff1_p0_write   (estimate_diff1_p0_write),
    .estimate_diff1_p0_mask    (estimate_diff1_p0_mask),
    .estimate_diff1_p0_address (estimate_diff1_p0_address),
    .estimate_diff1_p0_wdata   (estimate_diff1_p0_wdata),
    .estimate_diff1_p1_enable  (estimate_diff1_p1_enable),
    .estimate_diff1_p1_address (estimate_diff1_p1_address),
    .diff1_p0_rdata            (diff1_p0_rdata),
    .diff1_p1_rdata            (diff1_p1_rdata),
    .estimate_rsbuf_p0_enable  (),
    .estimate_rsbuf_p0_write   (),
    .estimate_rsbuf_p0_mask    (),
    .estimate_rsbuf_p0_address (),
    .estimate_rsbuf_p0_wdata   (),
    .estimate_rsbuf_p1_enable  (estimate_rsbuf_p1_enable),
    .estimate_rsbuf_p1_address (estimate_rsbuf_p1_address),
    .rsbuf_p1_rdata            (rsbuf_p1_rdata)
  );

  // OUTPUT STAGE
  output_stage u_output_stage (
    .clk                 (clk),
    .rst_n               (logic_rst_n),
    .port_rst_n          (port_rst_n),
    .out_valid           (rs_out_valid),
    .out_ready           (rs_out_ready),
    .out_data            (rs_out_data),
    .out_last            (rs_out_last),
    .status_valid        (rs_status_valid),
    .status_ready        (rs_status_ready),
    .status_word         (rs_status_word),
    .drop_valid          (drop_valid),
    .drop_ready          (drop_ready),
    .drop_number         (drop_number),
    .drop_reason         (drop_reason),
    .block_active        (block_active),
    .block_parity        (block_parity),
    .output_idle         (output_idle),
    .byte_valid          (byte_valid),
    .byte_data           (byte_data),
    .byte_last           (byte_last),
    .byte_ready          (byte_ready),
    .status_port_valid   (status_valid),
    .status_port_data    (status_data),
    .status_port_ready   (status_ready),
    .status_report_valid (status_report_valid),
    .status_report_word  (status_report_word)
  );

  // REGISTER RING AND CROSSINGS
  logic        config_toggle;
  logic [15:0] config_value;
  logic        ring_reset_level;
  logic        status_ack_toggle;
  logic        core_reset_ack;
  logic        status_request_toggle;
  logic [15:0] status_value;
  logic [7:0]  lost_count;
  logic        core_reset_level;
  logic        ring_reset_ack;
  logic        config_request;

  ring_core_bridge u_ring_core_bridge (
    .clk                   (clk),
    .rst_n                 (logic_rst_n),
    .config_toggle         (config_toggle),
    .config_value          (config_value),
    .ring_reset_level      (ring_reset_level),
    .status_ack_toggle     (status_ack_toggle),
    .core_reset_ack        (core_reset_ack),
    .status_request_toggle (status_request_toggle),
    .status_value          (status_value),
    .lost_count            (lost_count),
    .core_reset_level      (core_reset_level),
    .ring_reset_ack        (ring_reset_ack),
    .config_request        (config_request),
    .config_threshold      (control_threshold),
    .config_diff_shift     (control_diff_shift),
    .config_fixed_passes   (control_fixed_passes),
    .config_gate_enable    (control_gate_enable),
    .status_report_valid   (status_report_valid),
    .status_report_word    (status_report_word)
  );

  register_ring u_register_ring (
    .ring_clk              (ring_clk),
    .ring_port_rst_n       (ring_port_rst_n),
    .ring_logic_rst_n      (ring_logic_rst_n),
    .ring_in               (ring_in),
    .ring_out              (ring_out),
    .config_toggle         (config_toggle),
    .config_value          (config_value),
    .ring_reset_level      (ring_reset_level),
    .status_ack_toggle     (status_ack_toggle),
    .core_reset_ack        (core_reset_ack),
    .status_request_toggle (status_request_toggle),
    .status_value          (status_value),
    .lost_count            (lost_count),
    .core_reset_level      (core_reset_level),
    .ring_reset_ack        (ring_reset_ack),
    .config_request        (config_request)
  );

endmodule
