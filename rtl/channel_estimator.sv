// Per-carrier sums of sample times conjugate reference point, sample energy and point count.
module channel_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       block_modulation,
  input  logic [7:0]       block_length0,
  input  logic [7:0]       block_length1,
  input  logic [1:0]       failed,
  input  logic             pair_valid,
  input  logic             second_valid,
  input  logic             first_of_carrier,
  input  logic             last_of_carrier,
  input  logic [6:0]       carrier,
  input  logic             half_a,
  input  logic             half_b,
  input  logic [12:0]      position [6],
  input  logic [5:0]       position_enable,
  input  logic [31:0]      sample_data_a,
  input  logic [31:0]      sample_data_b,
  input  logic [5:0][31:0] coded_data,
  output logic             sums_valid,
  output logic [6:0]       sums_carrier,
  output logic [11:0]      sums_count,
  output logic [25:0]      sums_re,
  output logic [25:0]      sums_im,
  output logic [26:0]      sums_energy,
  output logic             busy
);

  // SKIPPED STEPS
  logic [11:0] end0;
  logic [11:0] start1;
  logic [11:0] end1;
  logic [5:0]  skip;

  assign end0   = {1'b0, block_length0, 3'd0} + 12'd6;
  assign start1 = {1'b0, block_length0, 3'd0};
  assign end1   = {block_length0, 3'd0} + {block_length1, 3'd0} + 12'd6;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      skip[index] = position_enable[index] &
                    ((failed[0] & (position[index][12:1] < end0)) |
                     (failed[1] & (position[index][12:1] >= start1) & (position[index][12:1] < end1)));
    end
  end

  // READ LATENCY
  // Walk registers reach the memories through the output register of the top, so read data
  // belongs to the walk state of three cycles earlier.
  logic [2:0]  meta_valid;
  logic [2:0]  meta_second;
  logic [2:0]  meta_first;
  logic [2:0]  meta_last;
  logic [6:0]  meta_carrier [3];
  logic [2:0]  meta_half_a;
  logic [2:0]  meta_half_b;
  logic [4:0]  meta_bit [3][6];
  logic [5:0]  meta_enable [3];
  logic [5:0]  meta_skip [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid   <= '0;
      meta_second  <= '0;
      meta_first   <= '0;
      meta_last    <= '0;
      meta_carrier <= '{default: '0};
      meta_half_a  <= '0;
      meta_half_b  <= '0;
      meta_bit     <= '{default: '{default: '0}};
      meta_enable  <= '{default: '0};
      meta_skip    <= '{default: '0};
    end else begin
      meta_valid      <= {meta_valid[1:0], pair_valid};
      meta_second     <= {meta_second[1:0], second_valid};
      meta_first      <= {meta_first[1:0], first_of_carrier};
      meta_last       <= {meta_last[1:0], last_of_carrier};
      meta_half_a     <= {meta_half_a[1:0], half_a};
      meta_half_b     <= {meta_half_b[1:0], half_b};
      meta_carrier[0] <= carrier;
      meta_enable[0]  <= position_enable;
      meta_skip[0]    <= skip;
      for (int index = 0; index < 6; index++) begin
        meta_bit[0][index] <= position[index][4:0];
      end
      for (int stage = 1; stage < 3; stage++) begin
        meta_carrier[stage] <= meta_carrier[stage - 1];
        meta_enable[stage]  <= meta_enable[stage - 1];
        meta_skip[stage]    <= meta_skip[stage - 1];
        for (int index = 0; index < 6; index++) begin
          meta_bit[stage][index] <= meta_bit[stage - 1][index];
        end
      end
    end
  end

  // SAMPLES AND LABELS
  logic [15:0] half_word_a;
  logic [15:0] half_word_b;
  logic [5:0]  label;

  assign half_word_a = meta_half_a[2] ? sample_data_a[31:16] : sample_data_a[15:0];
  assign half_word_b = meta_half_b[2] ? sample_data_b[31:16] : sample_data_b[15:0];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      label[index] = meta_enable[2][index] & coded_data[index][meta_bit[2][index]];
    end
  end

  logic              point_valid [2];
  logic signed [7:0] sample_i [2];
  logic signed [7:0] sample_q [2];
  logic [2:0]        point_label [2];
  logic              point_first;
  logic              point_last;
  logic              point_busy;
  logic [6:0]        point_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid   <= '{default: 1'b0};
      sample_i      <= '{default: '0};
      sample_q      <= '{default: '0};
      point_label   <= '{default: '0};
      point_first   <= 1'b0;
      point_last    <= 1'b0;
      point_busy    <= 1'b0;
      point_carrier <= '0;
    end else begin
      point_valid[0] <= meta_valid[2] & ~(|meta_skip[2][2:0]);
      point_valid[1] <= meta_valid[2] & meta_second[2] & ~(|meta_skip[2][5:3]);
      sample_i[0]    <= half_word_a[7:0];
      sample_q[0]    <= half_word_a[15:8];
      sample_i[1]    <= half_word_b[7:0];
      sample_q[1]    <= half_word_b[15:8];
      point_label[0] <= label[2:0];
      point_label[1] <= label[5:3];
      point_first    <= meta_valid[2] & meta_first[2];
      point_last     <= meta_valid[2] & meta_last[2];
      point_busy     <= meta_valid[2];
      point_carrier  <= meta_carrier[2];
    end
  end

  // REFERENCE POINT PRODUCTS
  // Each component is multiplied by every magnitude once, and the label picks the products.
  // The signs of the label are applied in the pair sum.
  logic signed [14:0] times24 [2][2];     // sample, then i or q
  logic signed [14:0] times45 [2][2];
  logic signed [14:0] times59 [2][2];
  logic signed [14:0] times64 [2][2];
  logic signed [14:0] component [2][2];
  logic signed [14:0] major [2][2];
  logic signed [14:0] minor [2][2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      for (int part = 0; part < 2; part++) begin
        component[index][part] = 15'(part == 0 ? sample_i[index] : sample_q[index]);
        times24[index][part]   = (component[index][part] <<< 4) + (component[index][part] <<< 3);
        times45[index][part]   = (component[index][part] <<< 5) + (component[index][part] <<< 3)
                               + (component[index][part] <<< 2) + component[index][part];
        times59[index][part]   = (component[index][part] <<< 6) - (component[index][part] <<< 2)
                               - component[index][part];
        times64[index][part]   = component[index][part] <<< 6;
        case (block_modulation)
          2'd1: begin
            major[index][part] = times64[index][part];
            minor[index][part] = 15'sd0;
          end
          2'd2: begin
            major[index][part] = times45[index][part];
            minor[index][part] = times45[index][part];
          end
          default: begin
            major[index][part] = point_label[index][2] ? times59[index][part] : times24[index][part];
            minor[index][part] = point_label[index][2] ? times24[index][part] : times59[index][part];
          end
        endcase
      end
    end
  end

  logic signed [14:0] product_i_re [2];   // i |pr|
  logic signed [14:0] product_q_im [2];   // q |pi|
  logic signed [14:0] product_q_re [2];   // q |pr|
  logic signed [14:0] product_i_im [2];   // i |pi|
  logic [1:0]         product_sign [2];
  logic [14:0]        square [2][2];
  logic               term_first;
  logic               term_last;
  logic               term_busy;
  logic [6:0]         term_carrier;
  logic [1:0]         term_count;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_re <= '{default: '0};
      product_q_im <= '{default: '0};
      product_q_re <= '{default: '0};
      product_i_im <= '{default: '0};
      product_sign <= '{default: '0};
      square       <= '{default: '{default: '0}};
      term_first   <= 1'b0;
      term_last    <= 1'b0;
      term_busy    <= 1'b0;
      term_carrier <= '0;
      term_count   <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (point_valid[index]) begin
          product_i_re[index] <= major[index][0];
          product_q_re[index] <= major[index][1];
          product_i_im[index] <= minor[index][0];
          product_q_im[index] <= minor[index][1];
          product_sign[index] <= point_label[index][1:0];
          square[index][0]    <= 15'(sample_i[index] * sample_i[index]);
          square[index][1]    <= 15'(sample_q[index] * sample_q[index]);
        end else begin
          product_i_re[index] <= '0;
          product_q_im[index] <= '0;
          product_q_re[index] <= '0;
          product_i_im[index] <= '0;
          product_sign[index] <= '0;
          square[index]       <= '{default: '0};
        end
      end
      term_first   <= point_first;
      term_last    <= point_last;
      term_busy    <= point_busy;
      term_carrier <= point_carrier;
      term_count   <= {1'b0, point_valid[0]} + {1'b0, point_valid[1]};
    end
  end

  // PAIR SUMS
  // Terms are negated as the ones' complement plus a carry, so the sum needs no separate negation.
  logic signed [17:0] flipped_re [4];
  logic signed [17:0] flipped_im [4];
  logic [17:0]        carry_re;
  logic [17:0]        carry_im;

  always_comb begin
    carry_re = '0;
    carry_im = '0;
    for (int index = 0; index < 2; index++) begin
      flipped_re[2 * index]     = 18'(product_i_re[index]) ^ {18{product_sign[index][0]}};
      flipped_re[2 * index + 1] = 18'(product_q_im[index]) ^ {18{product_sign[index][1]}};
      flipped_im[2 * index]     = 18'(product_q_re[index]) ^ {18{product_sign[index][0]}};
      flipped_im[2 * index + 1] = 18'(product_i_im[index]) ^ {18{~product_sign[index][1]}};
      carry_re = carry_re + {17'd0, product_sign[index][0]} + {17'd0, product_sign[index][1]};
      carry_im = carry_im + {17'd0, product_sign[index][0]} + {17'd0, ~product_sign[index][1]};
    end
  end

  logic signed [17:0] pair_re;
  logic signed [17:0] pair_im;
  logic [16:0]        pair_energy;
  logic [1:0]         pair_count;
  logic               pair_first;
  logic               pair_last;
  logic               pair_busy;
  logic [6:0]         pair_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_re      <= '0;
      pair_im      <= '0;
      pair_energy  <= '0;
      pair_count   <= '0;
      pair_first   <= 1'b0;
      pair_last    <= 1'b0;
      pair_busy    <= 1'b0;
      pair_carrier <= '0;
    end else begin
      pair_re      <= flipped_re[0] + flipped_re[1] + flipped_re[2] + flipped_re[3] + carry_re;
      pair_im      <= flipped_im[0] + flipped_im[1] + flipped_im[2] + flipped_im[3] + carry_im;
      pair_energy  <= {2'd0, square[0][0]} + {2'd0, square[0][1]} + {2'd0, square[1][0]} + {2'd0, square[1][1]};
      pair_count   <= term_count;
      pair_first   <= term_first;
      pair_last    <= term_last;
      pair_busy    <= term_busy;
      pair_carrier <= term_carrier;
    end
  end

  // CARRIER ACCUMULATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_re      <= '0;
      sums_im      <= '0;
      sums_energy  <= '0;
      sums_count   <= '0;
      sums_carrier <= '0;
      sums_valid   <= 1'b0;
    end else begin
      if (pair_busy) begin
        sums_re      <= (pair_first ? 26'sd0 : sums_re) + 26'(pair_re);
        sums_im      <= (pair_first ? 26'sd0 : sums_im) + 26'(pair_im);
        sums_energy  <= (pair_first ? 27'd0 : sums_energy) + {10'd0, pair_energy};
        sums_count   <= (pair_first ? 12'd0 : sums_count) + {10'd0, pair_count};
        sums_carrier <= pair_carrier;
      end
      sums_valid <= pair_busy & pair_last;
    end
  end

  assign busy = pair_valid | (|meta_valid) | point_busy | term_busy | pair_busy | sums_valid;

endmodule
