// Reed-Solomon errors-and-erasures decoder with its block buffer RSBUF.
module rs_decoder (
  input  logic        clk,        // free clock of RSBUF
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        block_start,
  output logic        pass_done,
  output logic        block_complete,
  output logic [1:0]  codeword_failed,

  input  logic        block_rs_code,
  input  logic [7:0]  block_length0,
  input  logic [7:0]  block_length1,
  input  logic [6:0]  block_seed,
  input  logic [1:0]  block_pass,
  input  logic        block_last_pass,
  input  logic [3:0]  block_number,
  input  logic [1:0]  config_threshold,

  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [1:0]  bit_reliability,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last,
  output logic        status_valid,
  input  logic        status_ready,
  output logic [15:0] status_word,

  input  logic        estimate_select,
  input  logic        estimate_rsbuf_p1_enable,
  input  logic [7:0]  estimate_rsbuf_p1_address,
  output logic [31:0] rsbuf_p1_rdata
);

  logic [1:0]   kept;

  // INPUT
  logic         input_write_want;
  logic         input_write_grant;
  logic [7:0]   input_write_address;
  logic [3:0]   input_write_mask;
  logic [31:0]  input_write_data;
  logic         codeword_full;
  logic         full_codeword;
  logic [127:0] syndrome;
  logic [127:0] erasure_list;
  logic [4:0]   erasure_count;
  logic         take;

  rs_input u_input (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (start),
    .block_length0    (block_length0),
    .block_length1    (block_length1),
    .config_threshold (config_threshold),
    .kept             (kept),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .bit_reliability  (bit_reliability),
    .write_want       (input_write_want),
    .write_grant      (input_write_grant),
    .write_address    (input_write_address),
    .write_mask       (input_write_mask),
    .write_data       (input_write_data),
    .codeword_full    (codeword_full),
    .full_codeword    (full_codeword),
    .syndrome         (syndrome),
    .erasure_list     (erasure_list),
    .erasure_count    (erasure_count),
    .take             (take)
  );

  // DECODING ENGINE
  logic         engine_read_want;
  logic         engine_read_grant;
  logic [7:0]   engine_read_address;
  logic         engine_write_want;
  logic         engine_write_grant;
  logic [7:0]   engine_write_address;
  logic [3:0]   engine_write_mask;
  logic [31:0]  engine_write_data;
  logic         result_valid;
  logic         result_codeword;
  logic         result_ok;
  logic [4:0]   result_count;
  logic         result_fallback;
  logic [31:0]  p1_rdata;

  rs_engine u_engine (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .block_rs_code   (block_rs_code),
    .block_length0   (block_length0),
    .block_length1   (block_length1),
    .codeword_full   (codeword_full),
    .full_codeword   (full_codeword),
    .syndrome        (syndrome),
    .erasure_list    (erasure_list),
    .erasure_count   (erasure_count),
    .take            (take),
    .read_want       (engine_read_want),
    .read_grant      (engine_read_grant),
    .read_address    (engine_read_address),
    .read_data       (p1_rdata),
    .write_want      (engine_write_want),
    .write_grant     (engine_write_grant),
    .write_address   (engine_write_address),
    .write_mask      (engine_write_mask),
    .write_data      (engine_write_data),
    .result_valid    (result_valid),
    .result_codeword (result_codeword),
    .result_ok       (result_ok),
    .result_count    (result_count),
    .result_fallback (result_fallback)
  );

  // PASS AND BLOCK STATE
  logic       pass_active;
  logic [1:0] finished;
  logic [1:0] failed_now;
  logic [4:0] count [0:1];
  logic [1:0] fallback;
  logic [1:0] next_output;
  logic       second;
  logic [1:0] codeword_total;
  logic       eligible;
  logic       launch;
  logic       output_busy;
  logic       output_done;
  logic [7:0] next_length;
  logic [4:0] double_t;

  assign second = block_length1 != 8'd0;
  assign codeword_total = second ? 2'd2 : 2'd1;
  assign double_t = block_rs_code ? 5'd8 : 5'd16;
  assign next_length = next_output[0] ? block_length1 : block_length0;

  // A codeword is output once every earlier one is out, when it has decoded or, in the last pass, failed.
  assign eligible = pass_active && next_output < codeword_total
                    && (kept[next_output[0]] || (block_last_pass && failed_now[next_output[0]]));
  assign launch = eligible & ~output_busy;
  assign codeword_failed = {second & ~kept[1], ~kept[0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_done <= 1'b0;
      block_complete <= 1'b0;
      kept <= '0;
      finished <= '0;
      failed_now <= '0;
      count[0] <= '0;
      count[1] <= '0;
      fallback <= '0;
      next_output <= '0;
    end else begin
      pass_done <= 1'b0;

      if (start) begin
        pass_active <= 1'b1;
        finished <= (block_start ? 2'b00 : kept) | {~second, 1'b0};
        failed_now <= '0;
        if (block_start) begin
          kept <= '0;
          next_output <= '0;
          block_complete <= 1'b0;
        end
      end else begin
        if (result_valid) begin
          finished[result_codeword] <= 1'b1;
          count[result_codeword] <= result_count;
          fallback[result_codeword] <= result_fallback;
          if (result_ok) begin
            kept[result_codeword] <= 1'b1;
          end else begin
            failed_now[result_codeword] <= 1'b1;
          end
        end

        if (output_done) begin
          next_output <= next_output + 2'd1;
          if (next_output + 2'd1 == codeword_total) begin
            block_complete <= 1'b1;
          end
        end

        if (pass_active && finished == 2'b11 && !output_busy && !eligible && !result_valid) begin
          pass_active <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  // OUTPUT
  logic        output_read_want;
  logic        output_read_grant;
  logic [7:0]  output_read_address;
  logic [15:0] launch_status;
  logic        final_codeword;
  logic        launch_failed;

  assign final_codeword = next_output == codeword_total - 2'd1;
  assign launch_failed = ~kept[next_output[0]];
  assign launch_status = {2'b00, block_number, final_codeword, fallback[next_output[0]],
                          launch_failed ? 5'd0 : count[next_output[0]], block_pass, launch_failed};

  rs_output u_output (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .block_start   (block_start),
    .block_seed    (block_seed),
    .launch        (launch),
    .launch_base   (next_output[0] ? {1'b0, block_length0} : 9'd0),
    .launch_count  (next_length - {3'd0, double_t}),
    .launch_status (launch_status),
    .busy          (output_busy),
    .done          (output_done),
    .read_want     (output_read_want),
    .read_grant    (output_read_grant),
    .read_address  (output_read_address),
    .read_data     (p1_rdata),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_word   (status_word)
  );

  // RSBUF REQUESTS
  // Byte writes win port 0 because the input has no back-pressure; correction reads win port 1
  // because they are few and the output only loses a cycle.
  logic        p0_enable;
  logic        p0_write;
  logic [3:0]  p0_mask;
  logic [7:0]  p0_address;
  logic [31:0] p0_wdata;
  logic        own_p1_enable;
  logic [7:0]  own_p1_address;
  logic [31:0] p0_rdata;

  assign input_write_grant = input_write_want;
  assign engine_write_grant = engine_write_want & ~input_write_want;
  assign engine_read_grant = engine_read_want;
  assign output_read_grant = output_read_want & ~engine_read_want;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_enable <= 1'b0;
      p0_write <= 1'b0;
      p0_mask <= '0;
      p0_address <= '0;
      p0_wdata <= '0;
      own_p1_enable <= 1'b0;
      own_p1_address <= '0;
    end else begin
      p0_enable <= input_write_want | engine_write_want;
      p0_write <= input_write_want | engine_write_want;
      if (input_write_want) begin
        p0_mask <= input_write_mask;
        p0_address <= input_write_address;
        p0_wdata <= input_write_data;
      end else if (engine_write_want) begin
        p0_mask <= engine_write_mask;
        p0_address <= engine_write_address;
        p0_wdata <= engine_write_data;
      end

      own_p1_enable <= engine_read_want | output_read_want;
      if (engine_read_want) begin
        own_p1_address <= engine_read_address;
      end else if (output_read_want) begin
        own_p1_address <= output_read_address;
      end
    end
  end

  // RSBUF
  // Between passes the re-estimator owns port 1; the select and both request sets come from registers.
  logic       p1_enable;
  logic [7:0] p1_address;

  assign p1_enable = estimate_select ? estimate_rsbuf_p1_enable : own_p1_enable;
  assign p1_address = estimate_select ? estimate_rsbuf_p1_address : own_p1_address;
  assign rsbuf_p1_rdata = p1_rdata;

  memory_256x32 u_rsbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (p0_enable),
    .p0_write   (p0_write),
    .p0_mask    (p0_mask),
    .p0_address (p0_address),
    .p0_wdata   (p0_wdata),
    .p0_rdata   (p0_rdata),
    .p1_enable  (p1_enable),
    .p1_address (p1_address),
    .p1_rdata   (p1_rdata)
  );

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(estimate_select && own_p1_enable))
        else $error("rs_decoder: RSBUF read while the re-estimator owns port 1");
    end
  end

endmodule
