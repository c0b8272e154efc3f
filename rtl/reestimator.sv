// Re-encoder and channel re-estimator run between passes on the borrowed memories.
module reestimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,

  input  logic [1:0]  block_modulation,
  input  logic [6:0]  block_carriers,
  input  logic [11:0] block_symbols,
  input  logic [12:0] block_columns,
  input  logic [11:0] block_steps,
  input  logic [7:0]  block_length0,
  input  logic [7:0]  block_length1,
  input  logic        block_set,
  input  logic [1:0]  codeword_failed,

  output logic        estimate_fs_p0_enable,
  output logic        estimate_fs_p0_write,
  output logic [3:0]  estimate_fs_p0_mask,
  output logic [9:0]  estimate_fs_p0_address,
  output logic [31:0] estimate_fs_p0_wdata,
  output logic        estimate_fs_p1_enable,
  output logic [9:0]  estimate_fs_p1_address,
  input  logic [31:0] fs_p0_rdata,
  input  logic [31:0] fs_p1_rdata,

  output logic        estimate_eq_p0_enable,
  output logic        estimate_eq_p0_write,
  output logic [3:0]  estimate_eq_p0_mask,
  output logic [7:0]  estimate_eq_p0_address,
  output logic [31:0] estimate_eq_p0_wdata,
  output logic        estimate_eq_p1_enable,
  output logic [7:0]  estimate_eq_p1_address,

  output logic        estimate_surv_p0_enable,
  output logic        estimate_surv_p0_write,
  output logic [3:0]  estimate_surv_p0_mask,
  output logic [7:0]  estimate_surv_p0_address,
  output logic [31:0] estimate_surv_p0_wdata,
  output logic        estimate_surv_p1_enable,
  output logic [7:0]  estimate_surv_p1_address,
  input  logic [31:0] surv_p0_rdata,
  input  logic [31:0] surv_p1_rdata,

  output logic        estimate_diff0_p0_enable,
  output logic        estimate_diff0_p0_write,
  output logic [3:0]  estimate_diff0_p0_mask,
  output logic [7:0]  estimate_diff0_p0_address,
  output logic [31:0] estimate_diff0_p0_wdata,
  output logic        estimate_diff0_p1_enable,
  output logic [7:0]  estimate_diff0_p1_address,
  input  logic [31:0] diff0_p0_rdata,
  input  logic [31:0] diff0_p1_rdata,

  output logic        estimate_diff1_p0_enable,
  output logic        estimate_diff1_p0_write,
  output logic [3:0]  estimate_diff1_p0_mask,
  output logic [7:0]  estimate_diff1_p0_address,
  output logic [31:0] estimate_diff1_p0_wdata,
  output logic        estimate_diff1_p1_enable,
  output logic [7:0]  estimate_diff1_p1_address,
  input  logic [31:0] diff1_p0_rdata,
  input  logic [31:0] diff1_p1_rdata,

  output logic        estimate_rsbuf_p0_enable,
  output logic        estimate_rsbuf_p0_write,
  output logic [3:0]  estimate_rsbuf_p0_mask,
  output logic [7:0]  estimate_rsbuf_p0_address,
  output logic [31:0] estimate_rsbuf_p0_wdata,
  output logic        estimate_rsbuf_p1_enable,
  output logic [7:0]  estimate_rsbuf_p1_address,
  input  logic [31:0] rsbuf_p1_rdata
);

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    ENCODE,
    WALK,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic       begin_run;
  logic       encoded;
  logic [1:0] failed;
  logic       encode_done;
  logic       walk_done;
  logic       estimator_busy;
  logic       solver_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= IDLE;
      begin_run <= 1'b0;
      encoded   <= 1'b0;
      failed    <= '0;
      done      <= 1'b0;
    end else begin
      begin_run <= 1'b0;
      done      <= 1'b0;
      if (encode_done) begin
        encoded <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase     <= ENCODE;
            begin_run <= 1'b1;
            encoded   <= 1'b0;
            failed    <= {codeword_failed[1] & (block_length1 != 8'd0), codeword_failed[0]};
          end
        end
        ENCODE: begin
          if (encoded) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (walk_done) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (!estimator_busy && !solver_busy && !estimate_eq_p0_enable) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // RE-ENCODER
  logic        rsbuf_read_enable;
  logic [7:0]  rsbuf_read_address;
  logic        coded_write_enable;
  logic [7:0]  coded_write_address;
  logic [31:0] coded_write_data;

  reencoder u_reencoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (begin_run),
    .block_steps   (block_steps),
    .block_length0 (block_length0),
    .block_length1 (block_length1),
    .read_enable   (rsbuf_read_enable),
    .read_address  (rsbuf_read_address),
    .read_data     (rsbuf_p1_rdata),
    .write_enable  (coded_write_enable),
    .write_address (coded_write_address),
    .write_data    (coded_write_data),
    .done          (encode_done)
  );

  // CARRIER WALK
  logic        pair_valid;
  logic        second_valid;
  logic        first_of_carrier;
  logic        last_of_carrier;
  logic [6:0]  carrier;
  logic [10:0] sample_address_a;
  logic [10:0] sample_address_b;
  logic [12:0] position [6];
  logic [5:0]  position_enable;

  deinterleave_walk u_walk (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (begin_run),
    .encoded          (encoded),
    .block_modulation (block_modulation),
    .block_carriers   (block_carriers),
    .block_symbols    (block_symbols),
    .block_columns    (block_columns),
    .block_steps      (block_steps),
    .pair_valid       (pair_valid),
    .second_valid     (second_valid),
    .first_of_carrier (first_of_carrier),
    .last_of_carrier  (last_of_carrier),
    .carrier          (carrier),
    .sample_address_a (sample_address_a),
    .sample_address_b (sample_address_b),
    .position         (position),
    .position_enable  (position_enable),
    .walk_done        (walk_done)
  );

  // SUMS PER CARRIER
  logic [5:0][31:0] coded_data;
  logic             sums_valid;
  logic [6:0]       sums_carrier;
  logic [11:0]      sums_count;
  logic [25:0]      sums_re;
  logic [25:0]      sums_im;
  logic [26:0]      sums_energy;

  assign coded_data = {diff1_p1_rdata, diff1_p0_rdata, diff0_p1_rdata, diff0_p0_rdata, surv_p1_rdata, surv_p0_rdata};

  channel_estimator u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .block_modulation (block_modulation),
    .block_length0    (block_length0),
    .block_length1    (block_length1),
    .failed           (failed),
    .pair_valid       (pair_valid),
    .second_valid     (second_valid),
    .first_of_carrier (first_of_carrier),
    .last_of_carrier  (last_of_carrier),
    .carrier          (carrier),
    .half_a           (sample_address_a[0]),
    .half_b           (sample_address_b[0]),
    .position         (position),
    .position_enable  (position_enable),
    .sample_data_a    (fs_p0_rdata),
    .sample_data_b    (fs_p1_rdata),
    .coded_data       (coded_data),
    .sums_valid       (sums_valid),
    .sums_carrier     (sums_carrier),
    .sums_count       (sums_count),
    .sums_re          (sums_re),
    .sums_im          (sums_im),
    .sums_energy      (sums_energy),
    .busy             (estimator_busy)
  );

  // ESTIMATES
  logic        estimate_valid;
  logic [6:0]  estimate_carrier;
  logic [31:0] estimate_word;

  estimate_solver u_solver (
    .clk              (clk),
    .rst_n            (rst_n),
    .block_modulation (block_modulation),
    .load             (sums_valid),
    .load_carrier     (sums_carrier),
    .load_count       (sums_count),
    .load_re          (sums_re),
    .load_im          (sums_im),
    .load_energy      (sums_energy),
    .write_valid      (estimate_valid),
    .write_carrier    (estimate_carrier),
    .write_data       (estimate_word),
    .busy             (solver_busy)
  );

  // MEMORY REQUESTS
  // Every request leaves a register here, so the owners' muxes see registers only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_fs_p0_enable     <= 1'b0;
      estimate_fs_p0_address    <= '0;
      estimate_fs_p1_enable     <= 1'b0;
      estimate_fs_p1_address    <= '0;
      estimate_eq_p0_enable     <= 1'b0;
      estimate_eq_p0_address    <= '0;
      estimate_eq_p0_wdata      <= '0;
      estimate_surv_p0_enable   <= 1'b0;
      estimate_surv_p0_write    <= 1'b0;
      estimate_surv_p0_address  <= '0;
      estimate_surv_p1_enable   <= 1'b0;
      estimate_surv_p1_address  <= '0;
      estimate_diff0_p0_enable  <= 1'b0;
      estimate_diff0_p0_write   <= 1'b0;
      estimate_diff0_p0_address <= '0;
      estimate_diff0_p1_enable  <= 1'b0;
      estimate_diff0_p1_address <= '0;
      estimate_diff1_p0_enable  <= 1'b0;
      estimate_diff1_p0_write   <= 1'b0;
      estimate_diff1_p0_address <= '0;
      estimate_diff1_p1_enable  <= 1'b0;
      estimate_diff1_p1_address <= '0;
      estimate_surv_p0_wdata    <= '0;
      estimate_rsbuf_p1_enable  <= 1'b0;
      estimate_rsbuf_p1_address <= '0;
    end else begin
      estimate_fs_p0_enable     <= pair_valid;
      estimate_fs_p0_address    <= sample_address_a[10:1];
      estimate_fs_p1_enable     <= pair_valid & second_valid;
      estimate_fs_p1_address    <= sample_address_b[10:1];

      estimate_eq_p0_enable     <= estimate_valid;
      estimate_eq_p0_address    <= {block_set, estimate_carrier};
      estimate_eq_p0_wdata      <= estimate_word;

      estimate_surv_p0_enable   <= coded_write_enable | position_enable[0];
      estimate_surv_p0_write    <= coded_write_enable;
      estimate_surv_p0_address  <= coded_write_enable ? coded_write_address : position[0][12:5];
      estimate_surv_p1_enable   <= position_enable[1];
      estimate_surv_p1_address  <= position[1][12:5];
      estimate_diff0_p0_enable  <= coded_write_enable | position_enable[2];
      estimate_diff0_p0_write   <= coded_write_enable;
      estimate_diff0_p0_address <= coded_write_enable ? coded_write_address : position[2][12:5];
      estimate_diff0_p1_enable  <= position_enable[3];
      estimate_diff0_p1_address <= position[3][12:5];
      estimate_diff1_p0_enable  <= coded_write_enable | position_enable[4];
      estimate_diff1_p0_write   <= coded_write_enable;
      estimate_diff1_p0_address <= coded_write_enable ? coded_write_address : position[4][12:5];
      estimate_diff1_p1_enable  <= position_enable[5];
      estimate_diff1_p1_address <= position[5][12:5];
      estimate_surv_p0_wdata    <= coded_write_data;

      estimate_rsbuf_p1_enable  <= rsbuf_read_enable;
      estimate_rsbuf_p1_address <= rsbuf_read_address;
    end
  end

  // The three coded bit memories take the same word, and EQ is written whole.
  assign estimate_eq_p0_write     = estimate_eq_p0_enable;
  assign estimate_eq_p0_mask      = 4'hF;
  assign estimate_eq_p1_enable    = 1'b0;
  assign estimate_eq_p1_address   = '0;
  assign estimate_surv_p0_mask    = 4'hF;
  assign estimate_diff0_p0_mask   = 4'hF;
  assign estimate_diff0_p0_wdata  = estimate_surv_p0_wdata;
  assign estimate_diff1_p0_mask   = 4'hF;
  assign estimate_diff1_p0_wdata  = estimate_surv_p0_wdata;

  // Frame store and RSBUF are read only.
  assign estimate_fs_p0_write     = 1'b0;
  assign estimate_fs_p0_mask      = 4'h0;
  assign estimate_fs_p0_wdata     = '0;
  assign estimate_rsbuf_p0_enable  = 1'b0;
  assign estimate_rsbuf_p0_write   = 1'b0;
  assign estimate_rsbuf_p0_mask    = 4'h0;
  assign estimate_rsbuf_p0_address = '0;
  assign estimate_rsbuf_p0_wdata   = '0;

endmodule
