// Unit testbench of rs_decoder, driven and checked from a vector file.
`timescale 1ns/1ps

module rs_decoder_tb;

  // RECORD KINDS
  localparam int BLOCK = 1;
  localparam int PASS = 2;
  localparam int BIT = 3;
  localparam int BYTE = 4;
  localparam int STATUS = 5;
  localparam int END_PASS = 6;
  localparam int BUFFER = 7;
  localparam int FINISH = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  logic        start = 1'b0;
  logic        block_start = 1'b0;
  logic        pass_done;
  logic        block_complete;
  logic [1:0]  codeword_failed;
  logic        block_rs_code = 1'b0;
  logic [7:0]  block_length0 = 8'd0;
  logic [7:0]  block_length1 = 8'd0;
  logic [6:0]  block_seed = 7'd1;
  logic [1:0]  block_pass = 2'd1;
  logic        block_last_pass = 1'b0;
  logic [3:0]  block_number = 4'd0;
  logic [1:0]  config_threshold = 2'd0;
  logic        bit_valid = 1'b0;
  logic        bit_value = 1'b0;
  logic [1:0]  bit_reliability = 2'd0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [7:0]  out_data;
  logic        out_last;
  logic        status_valid;
  logic        status_ready = 1'b0;
  logic [15:0] status_word;
  logic        estimate_select = 1'b0;
  logic        estimate_rsbuf_p1_enable = 1'b0;
  logic [7:0]  estimate_rsbuf_p1_address = 8'd0;
  logic [31:0] rsbuf_p1_rdata;

  rs_decoder dut (
    .clk                       (clk),
    .gated_clk                 (clk),
    .rst_n                     (rst_n),
    .start                     (start),
    .block_start               (block_start),
    .pass_done                 (pass_done),
    .block_complete            (block_complete),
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
    .out_valid                 (out_valid),
    .out_ready                 (out_ready),
    .out_data                  (out_data),
    .out_last                  (out_last),
    .status_valid              (status_valid),
    .status_ready              (status_ready),
    .status_word               (status_word),
    .estimate_select           (estimate_select),
    .estimate_rsbuf_p1_enable  (estimate_rsbuf_p1_enable),
    .estimate_rsbuf_p1_address (estimate_rsbuf_p1_address),
    .rsbuf_p1_rdata            (rsbuf_p1_rdata)
  );

  // PASS QUEUES
  int bit_values[$];
  int bit_reliabilities[$];
  int bit_gaps[$];
  int expected_kind[$];
  int expected_value[$];
  int expected_last[$];
  int buffer_index[$];
  int buffer_value[$];

  int errors = 0;
  int checks = 0;
  int ready_mode = 0;
  longint cycle = 0;
  longint last_bit_cycle = 0;
  bit checking = 1'b0;

  longint last_result_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.result_valid) begin
      last_result_cycle <= cycle;
    end
  end

  // ENGINE TIME
  // Counted from the take to the result, with the cycles in which a correction write waited for an input write.
  longint take_cycle = 0;
  int     write_waits = 0;

  always @(posedge clk) begin
    if (dut.take) begin
      take_cycle <= cycle;
      write_waits <= 0;
    end else if (dut.engine_write_want && !dut.engine_write_grant) begin
      write_waits <= write_waits + 1;
    end
    if (dut.result_valid) begin
      $display("ENGINE t %0d length %0d ok %0d fallback %0d count %0d cycles %0d waits %0d",
               block_rs_code ? 4 : 8, dut.result_codeword ? block_length1 : block_length0, dut.result_ok,
               dut.result_fallback, dut.result_count, cycle - take_cycle + 1, write_waits);
    end
  end

  // OUTPUT MONITOR
  // Bytes and status words are checked as one ordered stream, which also checks their order.
  always @(posedge clk) begin
    if (checking && out_valid && out_ready) begin
      checks = checks + 1;
      if (expected_kind.size() == 0 || expected_kind[0] != BYTE) begin
        $display("MISMATCH cycle %0d: unexpected byte %02x", cycle, out_data);
        errors = errors + 1;
      end else begin
        if (out_data !== 8'(expected_value[0]) || out_last !== 1'(expected_last[0])) begin
          $display("MISMATCH cycle %0d: byte %02x last %0d, expected %02x last %0d",
                   cycle, out_data, out_last, expected_value[0], expected_last[0]);
          errors = errors + 1;
        end
        void'(expected_kind.pop_front());
        void'(expected_value.pop_front());
        void'(expected_last.pop_front());
      end
    end

    if (checking && status_valid && status_ready) begin
      checks = checks + 1;
      if (expected_kind.size() == 0 || expected_kind[0] != STATUS) begin
        $display("MISMATCH cycle %0d: unexpected status %04x", cycle, status_word);
        errors = errors + 1;
      end else begin
        if (status_word !== 16'(expected_value[0])) begin
          $display("MISMATCH cycle %0d: status %04x, expected %04x", cycle, status_word, expected_value[0]);
          errors = errors + 1;
        end
        void'(expected_kind.pop_front());
        void'(expected_value.pop_front());
        void'(expected_last.pop_front());
      end
    end
  end

  // Handshake protocol: valid holds with stable data until taken.
  logic        held_valid = 1'b0;
  logic [8:0]  held_byte;
  logic        held_status_valid = 1'b0;
  logic [15:0] held_status;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(out_valid && {out_last, out_data} == held_byte)) begin
        $display("MISMATCH cycle %0d: out_valid dropped or data changed before transfer", cycle);
        errors = errors + 1;
      end
      if (held_status_valid && !(status_valid && status_word == held_status)) begin
        $display("MISMATCH cycle %0d: status_valid dropped or word changed before transfer", cycle);
        errors = errors + 1;
      end
      if (out_valid && status_valid) begin
        $display("MISMATCH cycle %0d: byte and status offered together", cycle);
        errors = errors + 1;
      end
    end
    held_valid <= out_valid & ~out_ready;
    held_byte <= {out_last, out_data};
    held_status_valid <= status_valid & ~status_ready;
    held_status <= status_word;
  end

  // BACK-PRESSURE
  always @(negedge clk) begin
    if (ready_mode == 0) begin
      out_ready <= 1'b1;
      status_ready <= 1'b1;
    end else begin
      out_ready <= ($urandom % 3) != 0;
      status_ready <= ($urandom % 2) != 0;
    end
  end

  // BIT DRIVER
  task automatic drive_bits();
    while (bit_values.size() != 0) begin
      repeat (bit_gaps[0]) begin
        @(negedge clk);
        bit_valid <= 1'b0;
      end
      @(negedge clk);
      bit_valid <= 1'b1;
      bit_value <= 1'(bit_values[0]);
      bit_reliability <= 2'(bit_reliabilities[0]);
      last_bit_cycle = cycle;
      void'(bit_values.pop_front());
      void'(bit_reliabilities.pop_front());
      void'(bit_gaps.pop_front());
    end
    @(negedge clk);
    bit_valid <= 1'b0;
  endtask

  // BUFFER CHECK
  // Reads RSBUF through the re-estimator's port, as between passes.
  task automatic check_buffer();
    @(negedge clk);
    estimate_select <= 1'b1;
    while (buffer_index.size() != 0) begin
      estimate_rsbuf_p1_enable <= 1'b1;
      estimate_rsbuf_p1_address <= 8'(buffer_index[0] / 2);
      @(negedge clk);
      estimate_rsbuf_p1_enable <= 1'b0;
      @(negedge clk);
      @(negedge clk);
      checks = checks + 1;
      if (rsbuf_p1_rdata[16 * (buffer_index[0] % 2) +: 8] !== 8'(buffer_value[0])) begin
        $display("MISMATCH RSBUF byte %0d: %02x, expected %02x", buffer_index[0],
                 rsbuf_p1_rdata[16 * (buffer_index[0] % 2) +: 8], buffer_value[0]);
        errors = errors + 1;
      end
      void'(buffer_index.pop_front());
      void'(buffer_value.pop_front());
    end
    estimate_select <= 1'b0;
    @(negedge clk);
  endtask

  // MAIN SEQUENCE
  initial begin
    string  path;
    int     file;
    int     kind;
    int     field [0:6];
    int     fields;
    bit     first_pass;
    longint done_cycle;
    int     expect_complete;
    int     expect_failed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit_rs/vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    first_pass = 1'b0;
    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d\n", kind, field[0], field[1], field[2], field[3],
                       field[4], field[5], field[6]);
      if (fields != 8) begin
        $fatal(1, "bad vector record");
      end

      case (kind)
        BLOCK: begin
          block_length0 <= 8'(field[0]);
          block_length1 <= 8'(field[1]);
          block_rs_code <= 1'(field[2]);
          block_seed <= 7'(field[3]);
          block_number <= 4'(field[4]);
          config_threshold <= 2'(field[5]);
          first_pass = 1'b1;
        end
        PASS: begin
          block_pass <= 2'(field[0]);
          block_last_pass <= 1'(field[1]);
          ready_mode = field[2];
        end
        BIT: begin
          bit_values.push_back(field[0]);
          bit_reliabilities.push_back(field[1]);
          bit_gaps.push_back(field[2]);
        end
        BYTE, STATUS: begin
          expected_kind.push_back(kind);
          expected_value.push_back(field[0]);
          expected_last.push_back(field[1]);
        end
        BUFFER: begin
          buffer_index.push_back(field[0]);
          buffer_value.push_back(field[1]);
        end
        END_PASS: begin
          expect_complete = field[0];
          expect_failed = field[1];

          @(negedge clk);
          checking = 1'b1;
          start <= 1'b1;
          block_start <= first_pass;
          @(negedge clk);
          start <= 1'b0;
          block_start <= 1'b0;
          first_pass = 1'b0;

          fork
            drive_bits();
          join_none

          done_cycle = 0;
          while (done_cycle == 0) begin
            @(posedge clk);
            if (pass_done) begin
              done_cycle = cycle;
            end
            if (cycle > 400000000) begin
              $fatal(1, "time-out waiting for pass_done");
            end
          end
          wait fork;
          $display("LATENCY pass %0d ready_mode %0d length0 %0d length1 %0d decode %0d cycles %0d",
                   block_pass, ready_mode, block_length0, block_length1, last_result_cycle - last_bit_cycle,
                   done_cycle - last_bit_cycle);

          @(negedge clk);
          checks = checks + 1;
          if (expected_kind.size() != 0) begin
            $display("MISMATCH pass_done with %0d outputs missing", expected_kind.size());
            errors = errors + 1;
            expected_kind.delete();
            expected_value.delete();
            expected_last.delete();
          end
          checks = checks + 1;
          if (block_complete !== 1'(expect_complete) || codeword_failed !== 2'(expect_failed)) begin
            $display("MISMATCH block_complete %0d codeword_failed %0d, expected %0d %0d",
                     block_complete, codeword_failed, expect_complete, expect_failed);
            errors = errors + 1;
          end
          checking = 1'b0;
          check_buffer();
        end
        FINISH: begin
          $display("RESULT checks %0d errors %0d", checks, errors);
          if (errors != 0) begin
            $fatal(1, "rs_decoder_tb: %0d mismatches", errors);
          end
          $finish;
        end
        default: begin
          $fatal(1, "unknown vector record %0d", kind);
        end
      endcase
    end
  end

endmodule
