// Frame store: sample and descriptor ports, the two banks of FS0 to FS3 and their read ports.
module frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // SAMPLE AND DESCRIPTOR PORTS
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  output logic        sample_ready,
  input  logic        descriptor_valid,
  input  logic [31:0] descriptor_data,
  output logic        descriptor_ready,

  // ESTIMATE WRITES TO EQ
  input  logic        descriptor_set,
  output logic        descriptor_eq_write,
  output logic [7:0]  descriptor_eq_address,
  output logic [31:0] descriptor_eq_data,
  input  logic        descriptor_eq_grant,

  // CLOSED RUNS TO BLOCK CONTROL
  input  logic        decoder_idle,
  output logic        close_valid,
  input  logic        close_ready,
  output logic        close_good,
  output logic [3:0]  close_reason,
  output logic        close_bank,
  output logic [1:0]  close_modulation,
  output logic [6:0]  close_carriers,
  output logic [11:0] close_symbols,
  output logic [12:0] close_columns,
  output logic [11:0] close_steps,
  output logic        close_rs_code,
  output logic [1:0]  close_pass_limit,
  output logic [7:0]  close_length0,
  output logic [7:0]  close_length1,
  output logic [6:0]  close_seed,

  // BANK UNDER DECODE
  input  logic        block_bank,
  input  logic        estimate_select,
  input  logic        fs_read_enable,
  input  logic [9:0]  fs_read_address,
  output logic [31:0] fs_read_data,
  input  logic        estimate_fs_p0_enable,
  input  logic [9:0]  estimate_fs_p0_address,
  input  logic        estimate_fs_p1_enable,
  input  logic [9:0]  estimate_fs_p1_address,
  output logic [31:0] fs_p0_rdata,
  output logic [31:0] fs_p1_rdata
);

  localparam logic [3:0] REASON_INVALID    = 4'd1;
  localparam logic [3:0] REASON_SHORT      = 4'd2;
  localparam logic [3:0] REASON_LONG       = 4'd3;
  localparam logic [3:0] REASON_MISMATCH   = 4'd4;
  localparam logic [3:0] REASON_UNDECLARED = 4'd5;

  logic        descriptor_pending;
  logic        descriptor_pending_next;
  logic        descriptor_release;
  logic        descriptor_checked;
  logic        descriptor_good;
  logic        estimates_written;

  logic        run_close;
  logic        run_described;
  logic        run_short;
  logic        run_long;
  logic        run_mismatch;
  logic        run_done;
  logic        writes_idle;

  logic        write_bank;
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [3:0]  write_mask;
  logic [31:0] write_data;

  // DESCRIPTOR PORT
  descriptor_parser u_descriptor_parser (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .port_rst_n              (port_rst_n),
    .descriptor_valid        (descriptor_valid),
    .descriptor_data         (descriptor_data),
    .descriptor_ready        (descriptor_ready),
    .descriptor_set          (descriptor_set),
    .descriptor_eq_write     (descriptor_eq_write),
    .descriptor_eq_address   (descriptor_eq_address),
    .descriptor_eq_data      (descriptor_eq_data),
    .descriptor_eq_grant     (descriptor_eq_grant),
    .descriptor_pending      (descriptor_pending),
    .descriptor_pending_next (descriptor_pending_next),
    .descriptor_release      (descriptor_release),
    .descriptor_checked      (descriptor_checked),
    .descriptor_good         (descriptor_good),
    .estimates_written       (estimates_written),
    .header_modulation       (close_modulation),
    .header_carriers         (close_carriers),
    .header_symbols          (close_symbols),
    .header_rs_code          (close_rs_code),
    .header_pass_limit       (close_pass_limit),
    .header_length0          (close_length0),
    .header_length1          (close_length1),
    .header_seed             (close_seed),
    .header_columns          (close_columns),
    .header_steps            (close_steps)
  );

  // SAMPLE PORT
  sample_writer u_sample_writer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .port_rst_n              (port_rst_n),
    .sample_valid            (sample_valid),
    .sample_data             (sample_data),
    .sample_ready            (sample_ready),
    .descriptor_pending      (descriptor_pending),
    .descriptor_pending_next (descriptor_pending_next),
    .header_carriers         (close_carriers),
    .header_symbols          (close_symbols),
    .decoder_idle            (decoder_idle),
    .close_valid             (run_close),
    .close_described         (run_described),
    .close_short             (run_short),
    .close_long              (run_long),
    .close_mismatch          (run_mismatch),
    .close_done              (run_done),
    .write_bank              (write_bank),
    .write_enable            (write_enable),
    .write_address           (write_address),
    .write_mask              (write_mask),
    .write_data              (write_data),
    .writes_idle             (writes_idle)
  );

  // RUN CLOSE
  // A closed run is offered once its last write has left and its descriptor is checked and written into EQ.
  logic offer;
  logic outcome_good;
  logic taken;

  assign offer        = run_close & ~close_valid & ~run_done & writes_idle
                      & (~run_described | (descriptor_checked & estimates_written));
  assign outcome_good = run_described & descriptor_good & ~run_short & ~run_long & ~run_mismatch;
  assign taken        = close_valid & close_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid  <= 1'b0;
      close_good   <= 1'b0;
      close_reason <= 4'd0;
      run_done     <= 1'b0;
      write_bank   <= 1'b0;
    end else begin
      run_done <= taken;
      if (offer) begin
        close_valid <= 1'b1;
        close_good  <= outcome_good;
        if (!run_described) begin
          close_reason <= REASON_UNDECLARED;
        end else if (!descriptor_good) begin
          close_reason <= REASON_INVALID;
        end else if (run_short) begin
          close_reason <= REASON_SHORT;
        end else if (run_long) begin
          close_reason <= REASON_LONG;
        end else if (run_mismatch) begin
          close_reason <= REASON_MISMATCH;
        end else begin
          close_reason <= 4'd0;
        end
      end else if (taken) begin
        close_valid <= 1'b0;
      end
      if (taken && close_good) begin
        write_bank <= ~write_bank;
      end
    end
  end

  assign close_bank         = write_bank;
  assign descriptor_release = run_done & run_described;

  // REQUEST SELECTS
  // Each memory picks its requests with registered selects, so its inputs stay a register-selected choice of registers.
  // The selects follow estimate_select one cycle later.
  logic [3:0] select_estimate;
  logic [3:0] select_equalizer;
  logic [3:0] select_writer;
  logic       estimating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_estimate  <= 4'd0;
      select_equalizer <= 4'd0;
      select_writer    <= 4'hF;
      estimating       <= 1'b0;
    end else begin
      estimating <= estimate_select;
      for (int memory = 0; memory < 4; memory++) begin
        select_estimate[memory]  <= estimate_select & ((memory / 2) == int'(block_bank));
        select_equalizer[memory] <= ~estimate_select & ((memory / 2) == int'(block_bank));
        select_writer[memory]    <= ~(estimate_select & ((memory / 2) == int'(block_bank)));
      end
    end
  end

  // MEMORIES
  // Reads fetch the same word from both memories of the bank, and the half is chosen after the capture registers.
  logic [31:0] p0_rdata [4];
  logic [31:0] p1_rdata [4];

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic       p0_enable;
    logic       p0_write;
    logic [3:0] p0_mask;
    logic [8:0] p0_address;
    logic       p1_enable;
    logic [8:0] p1_address;

    assign p0_enable  = select_estimate[memory] ? estimate_fs_p0_enable : write_enable[memory];
    assign p0_write   = select_writer[memory];
    assign p0_mask    = write_mask;
    assign p0_address = select_estimate[memory] ? estimate_fs_p0_address[8:0] : write_address;
    assign p1_enable  = select_estimate[memory] ? estimate_fs_p1_enable
                      : (select_equalizer[memory] & fs_read_enable);
    assign p1_address = select_estimate[memory] ? estimate_fs_p1_address[8:0] : fs_read_address[8:0];

    memory_512x32 u_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .p0_enable  (p0_enable),
      .p0_write   (p0_write),
      .p0_mask    (p0_mask),
      .p0_address (p0_address),
      .p0_wdata   (write_data),
      .p0_rdata   (p0_rdata[memory]),
      .p1_enable  (p1_enable),
      .p1_address (p1_address),
      .p1_rdata   (p1_rdata[memory])
    );
  end

  // READ DATA SELECT
  // The half and bank of each read follow it down the two-cycle pipeline and hold until the next read of that port.
  logic       p0_request;
  logic       p1_request;
  logic [1:0] p0_select_issue;
  logic [1:0] p1_select_issue;
  logic [1:0] p0_select;
  logic [1:0] p1_select;
  logic       p0_issued;
  logic       p1_issued;

  assign p0_request = estimating & estimate_fs_p0_enable;
  assign p1_request = estimating ? estimate_fs_p1_enable : fs_read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_issued       <= 1'b0;
      p1_issued       <= 1'b0;
      p0_select_issue <= 2'd0;
      p1_select_issue <= 2'd0;
      p0_select       <= 2'd0;
      p1_select       <= 2'd0;
    end else begin
      p0_issued <= p0_request;
      p1_issued <= p1_request;
      if (p0_request) begin
        p0_select_issue <= {block_bank, estimate_fs_p0_address[9]};
      end
      if (p1_request) begin
        p1_select_issue <= {block_bank, estimating ? estimate_fs_p1_address[9] : fs_read_address[9]};
      end
      if (p0_issued) begin
        p0_select <= p0_select_issue;
      end
      if (p1_issued) begin
        p1_select <= p1_select_issue;
      end
    end
  end

  assign fs_p0_rdata  = p0_rdata[p0_select];
  assign fs_p1_rdata  = p1_rdata[p1_select];
  assign fs_read_data = fs_p1_rdata;

endmodule
