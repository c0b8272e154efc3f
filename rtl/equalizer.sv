// Equalizer and soft demapper that delivers the LLR pairs of a pass in code order.
module equalizer (
  input  logic        clk,        // free clock of EQ and its port 0 requests
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,
  input  logic [1:0]  block_modulation,
  input  logic [6:0]  block_carriers,
  input  logic [11:0] block_symbols,
  input  logic [12:0] block_columns,
  input  logic [11:0] block_steps,
  input  logic        block_set,

  output logic        fs_read_enable,
  output logic [9:0]  fs_read_address,
  input  logic [31:0] fs_read_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [5:0]  llr0,
  output logic [5:0]  llr1,

  input  logic        descriptor_eq_write,
  input  logic [7:0]  descriptor_eq_address,
  input  logic [31:0] descriptor_eq_data,
  output logic        descriptor_eq_grant,

  input  logic        estimate_select,
  input  logic        estimate_eq_p0_enable,
  input  logic        estimate_eq_p0_write,
  input  logic [3:0]  estimate_eq_p0_mask,
  input  logic [7:0]  estimate_eq_p0_address,
  input  logic [31:0] estimate_eq_p0_wdata,
  input  logic        estimate_eq_p1_enable,
  input  logic [7:0]  estimate_eq_p1_address,
  output logic [31:0] eq_p0_rdata,
  output logic [31:0] eq_p1_rdata
);

  localparam int Depth = 8;

  // PASS CONTROL
  logic        running;
  logic [12:0] bits_left;
  logic [11:0] pairs_left;
  logic [3:0]  reserved_pairs;
  logic        walk_ready;
  logic [6:0]  walk_carrier;
  logic [11:0] walk_symbol;
  logic [1:0]  walk_bit;
  logic        issue;
  logic        issue_first;
  logic        pop;

  assign issue_first = !bits_left[0];
  assign issue = running && walk_ready && bits_left != 13'd0 && (!issue_first || reserved_pairs < 4'(Depth));
  assign pop = llr_valid && llr_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      bits_left <= 13'd0;
      pairs_left <= 12'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= block_steps != 12'd0;
        done <= block_steps == 12'd0;
        bits_left <= {block_steps, 1'b0};
        pairs_left <= block_steps;
      end else begin
        if (issue) begin
          bits_left <= bits_left - 13'd1;
        end
        if (pop) begin
          pairs_left <= pairs_left - 12'd1;
          if (pairs_left == 12'd1) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_pairs <= 4'd0;
    end else if (start) begin
      reserved_pairs <= 4'd0;
    end else begin
      reserved_pairs <= reserved_pairs + 4'(issue && issue_first) - 4'(pop);
    end
  end

  interleaver_walk u_walk (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (start),
    .advance          (issue),
    .block_modulation (block_modulation),
    .block_carriers   (block_carriers),
    .block_symbols    (block_symbols),
    .block_columns    (block_columns),
    .ready            (walk_ready),
    .carrier          (walk_carrier),
    .symbol           (walk_symbol),
    .bit_index        (walk_bit)
  );

  // POSITION
  logic        position_valid;
  logic [6:0]  position_carrier;
  logic [11:0] position_symbol;
  logic [1:0]  position_bit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_carrier <= 7'd0;
      position_symbol <= 12'd0;
      position_bit <= 2'd0;
    end else begin
      position_valid <= issue;
      if (issue) begin
        position_carrier <= walk_carrier;
        position_symbol <= walk_symbol;
        position_bit <= walk_bit;
      end
    end
  end

  // READ REQUESTS
  logic [10:0] sample_address;
  logic        eq_read_enable;
  logic [7:0]  eq_read_address;
  logic        request_half;
  logic [1:0]  request_bit;

  assign sample_address = 11'(position_carrier * block_symbols) + position_symbol[10:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_read_enable <= 1'b0;
      fs_read_address <= 10'd0;
      eq_read_enable <= 1'b0;
      eq_read_address <= 8'd0;
      request_half <= 1'b0;
      request_bit <= 2'd0;
    end else begin
      fs_read_enable <= position_valid;
      eq_read_enable <= position_valid;
      if (position_valid) begin
        fs_read_address <= sample_address[10:1];
        eq_read_address <= {block_set, position_carrier};
        request_half <= sample_address[0];
        request_bit <= position_bit;
      end
    end
  end

  // READ LATENCY
  logic       wait_valid;
  logic       wait_half;
  logic [1:0] wait_bit;
  logic       data_valid;
  logic       data_half;
  logic [1:0] data_bit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_half <= 1'b0;
      wait_bit <= 2'd0;
      data_valid <= 1'b0;
      data_half <= 1'b0;
      data_bit <= 2'd0;
    end else begin
      wait_valid <= fs_read_enable;
      wait_half <= request_half;
      wait_bit <= request_bit;
      data_valid <= wait_valid;
      data_half <= wait_half;
      data_bit <= wait_bit;
    end
  end

  // POINT REGISTERS
  logic              point_valid;
  logic signed [7:0] point_i;
  logic signed [7:0] point_q;
  logic signed [11:0] point_coef_re;
  logic signed [11:0] point_coef_im;
  logic [6:0]        point_scale;
  logic [1:0]        point_bit;
  logic [15:0]       sample_half;

  assign sample_half = data_half ? fs_read_data[31:16] : fs_read_data[15:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= data_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid) begin
      point_i <= sample_half[7:0];
      point_q <= sample_half[15:8];
      point_coef_re <= eq_p1_rdata[11:0];
      point_coef_im <= eq_p1_rdata[23:12];
      point_scale <= eq_p1_rdata[30:24];
      point_bit <= data_bit;
    end
  end

  // DEMAPPER
  logic       demapped_valid;
  logic [5:0] demapped_llr;

  soft_demapper u_demapper (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .point_valid (point_valid),
    .sample_i    (point_i),
    .sample_q    (point_q),
    .coef_re     (point_coef_re),
    .coef_im     (point_coef_im),
    .llr_scale   (point_scale),
    .bit_index   (point_bit),
    .llr_valid   (demapped_valid),
    .llr         (demapped_llr)
  );

  // PAIRING
  logic       second_bit;
  logic [5:0] first_llr;
  logic       push;

  assign push = demapped_valid && second_bit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_bit <= 1'b0;
      first_llr <= 6'd0;
    end else if (start) begin
      second_bit <= 1'b0;
    end else if (demapped_valid) begin
      second_bit <= !second_bit;
      if (!second_bit) begin
        first_llr <= demapped_llr;
      end
    end
  end

  // OUTPUT FIFO
  // Pairs are reserved when their first bit is issued, so the pipeline never delivers into a full FIFO.
  logic [11:0] pair_store [Depth];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  pair_count;
  logic [3:0]  pair_count_next;

  assign pair_count_next = pair_count + 4'(push) - 4'(pop);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      pair_count <= 4'd0;
      llr_valid <= 1'b0;
    end else if (start) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      pair_count <= 4'd0;
      llr_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      pair_count <= pair_count_next;
      llr_valid <= pair_count_next != 4'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      pair_store[write_pointer] <= {demapped_llr, first_llr};
    end
  end

  assign llr0 = pair_store[read_pointer][5:0];
  assign llr1 = pair_store[read_pointer][11:6];

  // EQ PORT 0
  // The estimator's write goes first. Both request sets are registered after the choice, so the estimator's requests reach the memory one cycle after they leave its registers.
  // This stage runs on the free clock because descriptor and estimator writes arrive while the walk's clock is stopped.
  logic        estimate_write;
  logic        eq_p0_enable;
  logic        eq_p0_write;
  logic [3:0]  eq_p0_mask;
  logic [7:0]  eq_p0_address;
  logic [31:0] eq_p0_wdata;

  assign estimate_write = estimate_select && estimate_eq_p0_enable;
  assign descriptor_eq_grant = descriptor_eq_write && !estimate_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_p0_enable <= 1'b0;
      eq_p0_write <= 1'b0;
      eq_p0_mask <= 4'd0;
      eq_p0_address <= 8'd0;
      eq_p0_wdata <= 32'd0;
    end else if (estimate_write) begin
      eq_p0_enable <= 1'b1;
      eq_p0_write <= estimate_eq_p0_write;
      eq_p0_mask <= estimate_eq_p0_mask;
      eq_p0_address <= estimate_eq_p0_address;
      eq_p0_wdata <= estimate_eq_p0_wdata;
    end else begin
      eq_p0_enable <= descriptor_eq_write;
      eq_p0_write <= 1'b1;
      eq_p0_mask <= 4'hF;
      eq_p0_address <= descriptor_eq_address;
      eq_p0_wdata <= descriptor_eq_data;
    end
  end

  // EQ PORT 1
  logic       eq_p1_enable;
  logic [7:0] eq_p1_address;

  assign eq_p1_enable = estimate_select ? estimate_eq_p1_enable : eq_read_enable;
  assign eq_p1_address = estimate_select ? estimate_eq_p1_address : eq_read_address;

  memory_256x32 u_eq_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .p0_enable  (eq_p0_enable),
    .p0_write   (eq_p0_write),
    .p0_mask    (eq_p0_mask),
    .p0_address (eq_p0_address),
    .p0_wdata   (eq_p0_wdata),
    .p0_rdata   (eq_p0_rdata),
    .p1_enable  (eq_p1_enable),
    .p1_address (eq_p1_address),
    .p1_rdata   (eq_p1_rdata)
  );

  // A new pass starts only after the previous one is done.
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(start && running))
        else $error("equalizer: start while a pass runs");
      assert (!(push && pair_count == 4'(Depth)))
        else $error("equalizer: LLR pair pushed into a full FIFO");
    end
  end

endmodule
