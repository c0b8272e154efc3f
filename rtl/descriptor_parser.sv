// Descriptor port: framing of header and estimate words, header checks and estimate writes into EQ.
module descriptor_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // DESCRIPTOR PORT
  input  logic        descriptor_valid,
  input  logic [31:0] descriptor_data,
  output logic        descriptor_ready,

  // ESTIMATE WRITES
  input  logic        descriptor_set,
  output logic        descriptor_eq_write,
  output logic [7:0]  descriptor_eq_address,
  output logic [31:0] descriptor_eq_data,
  input  logic        descriptor_eq_grant,

  // PENDING DESCRIPTOR
  output logic        descriptor_pending,
  output logic        descriptor_pending_next,
  input  logic        descriptor_release,
  output logic        descriptor_checked,
  output logic        descriptor_good,
  output logic        estimates_written,
  output logic [1:0]  header_modulation,
  output logic [6:0]  header_carriers,
  output logic [11:0] header_symbols,
  output logic        header_rs_code,
  output logic [1:0]  header_pass_limit,
  output logic [7:0]  header_length0,
  output logic [7:0]  header_length1,
  output logic [6:0]  header_seed,
  output logic [12:0] header_columns,
  output logic [11:0] header_steps
);

  localparam logic [1:0] EXPECT_A  = 2'd0;
  localparam logic [1:0] EXPECT_B  = 2'd1;
  localparam logic [1:0] ESTIMATES = 2'd2;
  localparam logic [1:0] COMPLETE  = 2'd3;

  localparam int ESTIMATE_WORDS = 72;
  localparam int MAX_AREA       = 2048;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [6:0]  index;
  logic        transfer;
  logic        is_header_a;
  logic        is_header_b;
  logic        is_estimate;
  logic        store_estimate;
  logic        last_estimate;

  logic        queue_valid;
  logic [38:0] queue_data;
  logic        queue_ready;

  // FRAMING
  // Framing acts on the word at the pin, so the ready register can close right after the last word.
  assign transfer    = descriptor_valid & descriptor_ready;
  assign is_header_a = descriptor_data[31] & ~descriptor_data[30];
  assign is_header_b = descriptor_data[31] & descriptor_data[30];
  assign is_estimate = ~descriptor_data[31];

  assign last_estimate  = (index == header_carriers - 7'd1);
  assign store_estimate = transfer & is_estimate & (state == ESTIMATES) & (index < 7'(ESTIMATE_WORDS));

  always_comb begin
    state_next = state;
    if (state == COMPLETE) begin
      if (descriptor_release) begin
        state_next = EXPECT_A;
      end
    end else if (transfer) begin
      if (is_header_a) begin
        state_next = EXPECT_B;
      end else if (is_header_b) begin
        if (state == EXPECT_B) begin
          state_next = (header_carriers == 7'd0) ? COMPLETE : ESTIMATES;
        end
      end else if (state == EXPECT_B) begin
        state_next = EXPECT_A;
      end else if (state == ESTIMATES && last_estimate) begin
        state_next = COMPLETE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_A;
      index <= 7'd0;
    end else begin
      state <= state_next;
      if (transfer && is_header_b && state == EXPECT_B) begin
        index <= 7'd0;
      end else if (transfer && is_estimate && state == ESTIMATES) begin
        index <= index + 7'd1;
      end
    end
  end

  assign descriptor_pending      = (state == COMPLETE);
  assign descriptor_pending_next = (state_next == COMPLETE);

  // HEADER FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_modulation <= 2'd0;
      header_carriers   <= 7'd0;
      header_symbols    <= 12'd0;
      header_rs_code    <= 1'b0;
      header_pass_limit <= 2'd0;
      header_length0    <= 8'd0;
      header_length1    <= 8'd0;
      header_seed       <= 7'd0;
    end else if (transfer && state != COMPLETE) begin
      if (is_header_a) begin
        header_modulation <= descriptor_data[1:0];
        header_carriers   <= descriptor_data[8:2];
        header_symbols    <= descriptor_data[20:9];
        header_rs_code    <= descriptor_data[21];
        header_pass_limit <= descriptor_data[23:22];
      end else if (is_header_b && state == EXPECT_B) begin
        header_length0    <= descriptor_data[7:0];
        header_length1    <= descriptor_data[15:8];
        header_seed       <= descriptor_data[22:16];
      end
    end
  end

  // HEADER CHECKS
  // Three stages run freely on the header registers, so the result is settled three cycles after the last header word.
  logic [1:0]  check_age;
  logic [18:0] area;
  logic [12:0] columns;
  logic [19:0] steps_full;
  logic [9:0]  codeword_bytes;
  logic [12:0] info_bits;
  logic [7:0]  min_length;
  logic        fields_good;
  logic        lengths_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_age <= 2'd0;
    end else if (transfer && (is_header_a || is_header_b) && state != COMPLETE) begin
      check_age <= 2'd0;
    end else if (check_age != 2'd3) begin
      check_age <= check_age + 2'd1;
    end
  end

  assign descriptor_checked = (check_age == 2'd3);

  // Columns are cut to 13 bits, which holds every valid header.
  always_ff @(posedge clk) begin
    area    <= header_carriers * header_symbols;
    columns <= 13'({1'b0, header_symbols} * header_modulation);
  end

  always_ff @(posedge clk) begin
    steps_full <= 20'(({2'b00, area} * header_modulation) >> 1);
  end
  assign codeword_bytes = {2'b00, header_length0} + {2'b00, header_length1};
  assign info_bits      = {codeword_bytes, 3'b000} + 13'd6;
  assign min_length     = header_rs_code ? 8'd9 : 8'd17;

  assign fields_good = (header_modulation != 2'd0)
                     & (header_pass_limit != 2'd0)
                     & (header_carriers != 7'd0)
                     & (header_carriers <= 7'(ESTIMATE_WORDS))
                     & (header_symbols != 12'd0)
                     & (header_seed != 7'd0);

  assign lengths_good = (header_length0 >= min_length)
                      & ((header_length1 == 8'd0) | (header_length1 >= min_length));

  always_ff @(posedge clk) begin
    descriptor_good <= fields_good
                     & lengths_good
                     & (area <= 19'(MAX_AREA))
                     & ({7'd0, info_bits} <= steps_full);
    header_columns  <= columns;
    header_steps    <= steps_full[11:0];
  end

  // ESTIMATE QUEUE
  skid_buffer #(
    .WIDTH (39)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (store_estimate),
    .in_data    ({index, descriptor_data}),
    .in_ready   (descriptor_ready),
    .in_hold    (descriptor_pending_next),
    .out_valid  (queue_valid),
    .out_data   (queue_data),
    .out_ready  (queue_ready)
  );

  // EQ WRITE REQUEST
  // A request stays up with its address and data until the equalizer grants it.
  assign queue_ready = ~descriptor_eq_write | descriptor_eq_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_eq_write <= 1'b0;
    end else if (queue_ready) begin
      descriptor_eq_write <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_ready && queue_valid) begin
      descriptor_eq_address <= {descriptor_set, queue_data[38:32]};
      descriptor_eq_data    <= queue_data[31:0];
    end
  end

  assign estimates_written = ~queue_valid & ~descriptor_eq_write;

endmodule
