// Soft-output Viterbi decoder for the K=7 rate 1/2 inner code.
module sova_decoder #(
  parameter int ACS_UNITS = 16
) (
  input  logic        clk,        // free clock of SURV, DIFF0 and DIFF1
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  input  logic [11:0] block_steps,
  input  logic [2:0]  config_diff_shift,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [5:0]  llr0,
  input  logic [5:0]  llr1,

  output logic        bit_valid,
  output logic        bit_value,
  output logic [1:0]  bit_reliability,

  input  logic        estimate_select,
  input  logic        estimate_surv_p0_enable,
  input  logic        estimate_surv_p0_write,
  input  logic [3:0]  estimate_surv_p0_mask,
  input  logic [7:0]  estimate_surv_p0_address,
  input  logic [31:0] estimate_surv_p0_wdata,
  input  logic        estimate_surv_p1_enable,
  input  logic [7:0]  estimate_surv_p1_address,
  input  logic        estimate_diff0_p0_enable,
  input  logic        estimate_diff0_p0_write,
  input  logic [3:0]  estimate_diff0_p0_mask,
  input  logic [7:0]  estimate_diff0_p0_address,
  input  logic [31:0] estimate_diff0_p0_wdata,
  input  logic        estimate_diff0_p1_enable,
  input  logic [7:0]  estimate_diff0_p1_address,
  input  logic        estimate_diff1_p0_enable,
  input  logic        estimate_diff1_p0_write,
  input  logic [3:0]  estimate_diff1_p0_mask,
  input  logic [7:0]  estimate_diff1_p0_address,
  input  logic [31:0] estimate_diff1_p0_wdata,
  input  logic        estimate_diff1_p1_enable,
  input  logic [7:0]  estimate_diff1_p1_address,
  output logic [31:0] surv_p0_rdata,
  output logic [31:0] surv_p1_rdata,
  output logic [31:0] diff0_p0_rdata,
  output logic [31:0] diff0_p1_rdata,
  output logic [31:0] diff1_p0_rdata,
  output logic [31:0] diff1_p1_rdata
);

  // ACS
  logic                     acs_valid;
  logic [1:0]               acs_cycle;
  logic [11:0]              acs_step;
  logic [ACS_UNITS-1:0]     acs_decisions;
  logic [ACS_UNITS*12-1:0]  acs_differences;
  logic                     step_done;
  logic [11:0]              step_done_index;
  logic [64*12-1:0]         metrics;

  sova_acs_array #(
    .ACS_UNITS (ACS_UNITS)
  ) u_acs_array (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .start           (start),
    .block_steps     (block_steps),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr0            (llr0),
    .llr1            (llr1),
    .acs_valid       (acs_valid),
    .acs_cycle       (acs_cycle),
    .acs_step        (acs_step),
    .acs_decisions   (acs_decisions),
    .acs_differences (acs_differences),
    .step_done       (step_done),
    .step_done_index (step_done_index),
    .metrics         (metrics)
  );

  // SURVIVOR AND DIFFERENCE WRITES
  logic        write_surv;
  logic [31:0] write_surv_data;
  logic        write_diff;
  logic [3:0]  write_diff_mask;
  logic [31:0] write_diff0_data;
  logic [31:0] write_diff1_data;
  logic [11:0] write_step;
  logic        write_word;

  sova_memory_writer u_memory_writer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .start           (start),
    .diff_shift      (config_diff_shift),
    .acs_valid       (acs_valid),
    .acs_cycle       (acs_cycle),
    .acs_step        (acs_step),
    .acs_decisions   (acs_decisions),
    .acs_differences (acs_differences),
    .surv_enable     (write_surv),
    .surv_wdata      (write_surv_data),
    .diff_enable     (write_diff),
    .diff_mask       (write_diff_mask),
    .diff0_wdata     (write_diff0_data),
    .diff1_wdata     (write_diff1_data),
    .write_step      (write_step),
    .write_word      (write_word)
  );

  // SEGMENT TRIGGER
  // Segment m decodes steps 32m to 32m+31 once step 32m+79 has its metrics.
  logic        segment_search;
  logic        best_valid;
  logic [5:0]  best_state;
  logic [11:0] best_step;

  assign segment_search = step_done && (step_done_index[4:0] == 5'd15) && (step_done_index >= 12'd79);

  sova_best_state u_best_state (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .search      (segment_search),
    .search_step (step_done_index),
    .metrics     (metrics),
    .best_valid  (best_valid),
    .best_state  (best_state),
    .best_step   (best_step)
  );

  // TRACEBACK
  logic        read_surv;
  logic        read_diff;
  logic [11:0] read_step;
  logic        read_word;
  logic        emit_valid;
  logic [11:0] emit_step;
  logic        emit_value;
  logic [1:0]  emit_reliability;
  logic [11:0] decoded_limit;

  sova_traceback u_traceback (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (start),
    .block_steps      (block_steps),
    .step_done        (step_done),
    .step_done_index  (step_done_index),
    .segment_search   (segment_search),
    .best_valid       (best_valid),
    .best_state       (best_state),
    .best_step        (best_step),
    .surv_read        (read_surv),
    .diff_read        (read_diff),
    .read_step        (read_step),
    .read_word        (read_word),
    .surv_rdata       (surv_p1_rdata),
    .diff0_rdata      (diff0_p1_rdata),
    .diff1_rdata      (diff1_p1_rdata),
    .emit_valid       (emit_valid),
    .emit_step        (emit_step),
    .emit_value       (emit_value),
    .emit_reliability (emit_reliability),
    .decoded_limit    (decoded_limit)
  );

  sova_output_buffer u_output_buffer (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (start),
    .block_steps      (block_steps),
    .emit_valid       (emit_valid),
    .emit_step        (emit_step),
    .emit_value       (emit_value),
    .emit_reliability (emit_reliability),
    .decoded_limit    (decoded_limit),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .bit_reliability  (bit_reliability),
    .done             (done)
  );

  // MEMORY REQUEST SELECT
  // Both request sets and estimate_select leave registers, so the 2:1 selects are the
  // only logic between them and the macros.
  logic [7:0] write_address;
  logic [7:0] read_address;

  assign write_address = {write_step[6:0], write_word};
  assign read_address = {read_step[6:0], read_word};

  logic        surv_p0_enable;
  logic        surv_p0_write;
  logic [3:0]  surv_p0_mask;
  logic [7:0]  surv_p0_address;
  logic [31:0] surv_p0_wdata;
  logic        surv_p1_enable;
  logic [7:0]  surv_p1_address;
  logic        diff0_p0_enable;
  logic        diff0_p0_write;
  logic [3:0]  diff0_p0_mask;
  logic [7:0]  diff0_p0_address;
  logic [31:0] diff0_p0_wdata;
  logic        diff0_p1_enable;
  logic [7:0]  diff0_p1_address;
  logic        diff1_p0_enable;
  logic        diff1_p0_write;
  logic [3:0]  diff1_p0_mask;
  logic [7:0]  diff1_p0_address;
  logic [31:0] diff1_p0_wdata;
  logic        diff1_p1_enable;
  logic [7:0]  diff1_p1_address;

  assign surv_p0_enable = estimate_select ? estimate_surv_p0_enable : write_surv;
  assign surv_p0_write = estimate_select ? estimate_surv_p0_write : 1'b1;
  assign surv_p0_mask = estimate_select ? estimate_surv_p0_mask : 4'b1111;
  assign surv_p0_address = estimate_select ? estimate_surv_p0_address : write_address;
  assign surv_p0_wdata = estimate_select ? estimate_surv_p0_wdata : write_surv_data;
  assign surv_p1_enable = estimate_select ? estimate_surv_p1_enable : read_surv;
  assign surv_p1_address = estimate_select ? estimate_surv_p1_address : read_address;

  assign diff0_p0_enable = estimate_select ? estimate_diff0_p0_enable : write_diff;
  assign diff0_p0_write = estimate_select ? estimate_diff0_p0_write : 1'b1;
  assign diff0_p0_mask = estimate_select ? estimate_diff0_p0_mask : write_diff_mask;
  assign diff0_p0_address = estimate_select ? estimate_diff0_p0_address : write_address;
  assign diff0_p0_wdata = estimate_select ? estimate_diff0_p0_wdata : write_diff0_data;
  assign diff0_p1_enable = estimate_select ? estimate_diff0_p1_enable : read_diff;
  assign diff0_p1_address = estimate_select ? estimate_diff0_p1_address : read_address;

  assign diff1_p0_enable = estimate_select ? estimate_diff1_p0_enable : write_diff;
  assign diff1_p0_write = estimate_select ? estimate_diff1_p0_write : 1'b1;
  assign diff1_p0_mask = estimate_select ? estimate_diff1_p0_mask : write_diff_mask;
  assign diff1_p0_address = estimate_select ? estimate_diff1_p0_address : write_address;
  assign diff1_p0_wdata = estimate_select ? estimate_diff1_p0_wdata : write_diff1_data;
  assign diff1_p1_enable = estimate_select ? estimate_diff1_p1_enable : read_diff;
  assign diff1_p1_address = estimate_select ? estimate_diff1_p1_address : read_address;

  // MEMORIES
  memory_256x32 u_surv (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (surv_p0_enable),
    .p0_write   (surv_p0_write),
    .p0_mask    (surv_p0_mask),
    .p0_address (surv_p0_address),
    .p0_wdata   (surv_p0_wdata),
    .p0_rdata   (surv_p0_rdata),
    .p1_enable  (surv_p1_enable),
    .p1_address (surv_p1_address),
    .p1_rdata   (surv_p1_rdata)
  );

  memory_256x32 u_diff0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (diff0_p0_enable),
    .p0_write   (diff0_p0_write),
    .p0_mask    (diff0_p0_mask),
    .p0_address (diff0_p0_address),
    .p0_wdata   (diff0_p0_wdata),
    .p0_rdata   (diff0_p0_rdata),
    .p1_enable  (diff0_p1_enable),
    .p1_address (diff0_p1_address),
    .p1_rdata   (diff0_p1_rdata)
  );

  memory_256x32 u_diff1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (diff1_p0_enable),
    .p0_write   (diff1_p0_write),
    .p0_mask    (diff1_p0_mask),
    .p0_address (diff1_p0_address),
    .p0_wdata   (diff1_p0_wdata),
    .p0_rdata   (diff1_p0_rdata),
    .p1_enable  (diff1_p1_enable),
    .p1_address (diff1_p1_address),
    .p1_rdata   (diff1_p1_rdata)
  );

  // READ WINDOW CHECK
  // A read must find a word written earlier in this pass and not yet overwritten:
  // older than every write issued before it, and less than 256 words behind the
  // newest word touched. Word index is 2 x step + word.
  logic [12:0] surv_complete;
  logic [12:0] diff_complete;
  logic [12:0] write_index;
  logic [12:0] read_index;
  logic [12:0] surv_newest;
  logic [12:0] diff_newest;

  assign write_index = {write_step, write_word};
  assign read_index = {read_step, read_word};
  assign surv_newest = write_surv ? write_index : surv_complete - 13'd1;
  assign diff_newest = write_diff ? write_index : diff_complete - 13'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_complete <= '0;
      diff_complete <= '0;
    end else if (start) begin
      surv_complete <= '0;
      diff_complete <= '0;
    end else begin
      if (write_surv) begin
        surv_complete <= write_index + 13'd1;
      end
      if (write_diff && write_diff_mask[3]) begin
        diff_complete <= write_index + 13'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n && !estimate_select) begin
      if (read_surv) begin
        assert ((read_index < surv_complete) && (surv_newest - read_index < 13'd256))
          else $error("sova_decoder: SURV read of step %0d word %0d outside the window", read_step, read_word);
      end
      if (read_diff) begin
        assert ((read_index < diff_complete) && (diff_newest - read_index < 13'd256))
          else $error("sova_decoder: DIFF read of step %0d word %0d outside the window", read_step, read_word);
      end
    end
  end

endmodule
