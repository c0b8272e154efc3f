// Key equation, Chien search, Forney and in-place correction of one RS codeword at a time.
module rs_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_rs_code,
  input  logic [7:0]   block_length0,
  input  logic [7:0]   block_length1,

  input  logic         codeword_full,
  input  logic         full_codeword,
  input  logic [127:0] syndrome,
  input  logic [127:0] erasure_list,
  input  logic [4:0]   erasure_count,
  output logic         take,

  output logic         read_want,
  input  logic         read_grant,
  output logic [7:0]   read_address,
  input  logic [31:0]  read_data,

  output logic         write_want,
  input  logic         write_grant,
  output logic [7:0]   write_address,
  output logic [3:0]   write_mask,
  output logic [31:0]  write_data,

  output logic         result_valid,
  output logic         result_codeword,
  output logic         result_ok,
  output logic [4:0]   result_count,
  output logic         result_fallback
);

  typedef enum logic [3:0] {
    IDLE,
    POWER,
    ERASE,
    DELTA,
    UPDATE1,
    UPDATE2,
    OMEGA,
    CHIEN,
    DRAIN,
    DECIDE,
    CORRECT_READ,
    CORRECT_WAIT,
    CORRECT_WRITE,
    FINISH
  } phase_t;

  phase_t phase;

  logic [7:0] syndrome_queue [1:16];
  logic [7:0] window [0:16];
  logic [7:0] locator [0:16];
  logic [7:0] auxiliary [0:16];
  logic [7:0] evaluator [0:15];     // holds delta x B(x) during the update
  logic [7:0] erasure_queue [0:15];

  logic [7:0] power;                // alpha^(n-1)
  logic [7:0] x_value;
  logic [7:0] delta;
  logic [7:0] gamma;
  logic [4:0] length;               // L
  logic [4:0] iteration;            // r
  logic [4:0] erasure_total;
  logic       fallback;
  logic       codeword;
  logic [7:0] codeword_length;
  logic [7:0] counter;
  logic [7:0] position;
  logic       decision_ok;
  logic       decode_ok;
  logic [4:0] root_count;
  logic [4:0] list_count;
  logic [4:0] corrected_total;
  logic       read_ready;

  logic [4:0] double_t;
  logic [7:0] take_length;
  logic       syndrome_zero;

  assign double_t = block_rs_code ? 5'd8 : 5'd16;
  assign take_length = full_codeword ? block_length1 : block_length0;
  assign syndrome_zero = block_rs_code ? (syndrome[63:0] == '0) : (syndrome == '0);
  assign take = (phase == IDLE) & codeword_full;

  // MULTIPLIER BANK
  // Product j serves coefficient j in every step of the key equation.
  logic [7:0] scalar;
  logic [7:0] bank_a [0:16];
  logic [7:0] bank_b [0:16];
  logic [7:0] bank_product [0:16];
  logic [7:0] dot;

  always_comb begin
    case (phase)
      UPDATE1: scalar = delta;
      UPDATE2: scalar = gamma;
      default: scalar = x_value;
    endcase
  end

  always_comb begin
    for (int j = 0; j <= 16; j++) begin
      if (phase == DELTA || phase == OMEGA) begin
        bank_a[j] = window[j];
      end else begin
        bank_a[j] = scalar;
      end

      if (phase == UPDATE1) begin
        bank_b[j] = (j == 0) ? 8'd0 : auxiliary[j == 0 ? 0 : j - 1];
      end else if (phase == ERASE) begin
        bank_b[j] = (j == 0) ? erasure_queue[0] : locator[j == 0 ? 0 : j - 1];
      end else begin
        bank_b[j] = locator[j];
      end
    end

    // Coefficient 0 never moves during the erasure steps, so its multiplier forms the next X.
    if (phase == ERASE) begin
      bank_a[0] = power;
    end
  end

  for (genvar j = 0; j <= 16; j++) begin : g_bank
    gf_multiply u_multiply (
      .a       (bank_a[j]),
      .b       (bank_b[j]),
      .product (bank_product[j])
    );
  end

  always_comb begin
    dot = '0;
    for (int j = 0; j <= 16; j++) begin
      dot = dot ^ bank_product[j];
    end
  end

  // POWER STEP
  logic [7:0] power_square;
  logic [7:0] power_alpha;
  logic [7:0] length_minus_one;

  assign length_minus_one = codeword_length - 8'd1;

  gf_square u_power_square (
    .a      (power),
    .square (power_square)
  );

  gf_scale #(
    .EXPONENT (1)
  ) u_power_alpha (
    .a       (power_square),
    .product (power_alpha)
  );

  // BERLEKAMP-MASSEY DECISION
  logic       change;
  logic [5:0] change_limit;

  assign change_limit = 6'(iteration) - 6'd1 + 6'(erasure_total);
  assign change = (delta != 8'd0) && ({length, 1'b0} <= change_limit);

  // A codeword decodes when the locator has exactly L roots among its positions and 2L - rho <= 2t.
  assign decode_ok = (root_count == length) && ({length, 1'b0} <= 6'(double_t) + 6'(erasure_total));

  // CHIEN SEARCH
  logic [7:0] locator_scaled [0:16];
  logic [7:0] evaluator_scaled [0:15];
  logic [7:0] root_sum;
  logic [7:0] odd_sum;
  logic [7:0] weighted_sum;

  for (genvar j = 0; j <= 16; j++) begin : g_chien_locator
    gf_scale #(
      .EXPONENT (-j)
    ) u_scale (
      .a       (locator[j]),
      .product (locator_scaled[j])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_chien_evaluator
    gf_scale #(
      .EXPONENT (-(i + 1))
    ) u_scale (
      .a       (evaluator[i]),
      .product (evaluator_scaled[i])
    );
  end

  always_comb begin
    root_sum = '0;
    odd_sum = '0;
    weighted_sum = '0;
    for (int j = 0; j <= 16; j++) begin
      root_sum = root_sum ^ locator[j];
      if (j % 2 == 1) begin
        odd_sum = odd_sum ^ locator[j];
      end
    end
    for (int i = 0; i < 16; i++) begin
      weighted_sum = weighted_sum ^ evaluator[i];
    end
  end

  // MAIN SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      for (int j = 1; j <= 16; j++) begin
        syndrome_queue[j] <= '0;
      end
      for (int j = 0; j <= 16; j++) begin
        window[j] <= '0;
        locator[j] <= '0;
        auxiliary[j] <= '0;
      end
      for (int i = 0; i < 16; i++) begin
        evaluator[i] <= '0;
        erasure_queue[i] <= '0;
      end
      power <= '0;
      x_value <= '0;
      delta <= '0;
      gamma <= '0;
      length <= '0;
      iteration <= '0;
      erasure_total <= '0;
      fallback <= 1'b0;
      codeword <= 1'b0;
      codeword_length <= '0;
      counter <= '0;
      position <= '0;
      decision_ok <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (codeword_full) begin
            for (int j = 1; j <= 16; j++) begin
              syndrome_queue[j] <= (5'(j) <= double_t) ? syndrome[8 * (j - 1) +: 8] : 8'd0;
            end
            for (int i = 0; i < 16; i++) begin
              erasure_queue[i] <= erasure_list[8 * i +: 8];
            end
            for (int j = 0; j <= 16; j++) begin
              window[j] <= '0;
              locator[j] <= (j == 0) ? 8'd1 : 8'd0;
              auxiliary[j] <= (j == 0) ? 8'd1 : 8'd0;
            end
            for (int i = 0; i < 16; i++) begin
              evaluator[i] <= '0;
            end
            // At most 2t - 1 erasures, so that one check byte is left to detect a further error.
            fallback <= erasure_count >= double_t;
            erasure_total <= (erasure_count >= double_t) ? 5'd0 : erasure_count;
            codeword <= full_codeword;
            codeword_length <= take_length;
            gamma <= 8'd1;
            power <= 8'd1;
            counter <= 8'd7;
            decision_ok <= syndrome_zero;
            phase <= syndrome_zero ? FINISH : POWER;
          end
        end

        // alpha^(n-1) by square and multiply, most significant exponent bit first
        POWER: begin
          power <= length_minus_one[counter[2:0]] ? power_alpha : power_square;
          counter <= counter - 8'd1;
          if (counter == 8'd0) begin
            counter <= '0;
            phase <= ERASE;
          end
        end

        // Erasure locator, with the syndrome window filled on the way
        ERASE: begin
          x_value <= bank_product[0];
          for (int i = 0; i < 15; i++) begin
            erasure_queue[i] <= erasure_queue[i + 1];
          end
          erasure_queue[15] <= '0;

          if (counter != 8'd0) begin
            for (int j = 1; j <= 16; j++) begin
              locator[j] <= locator[j] ^ bank_product[j];
              auxiliary[j] <= locator[j] ^ bank_product[j];
            end
          end

          window[0] <= syndrome_queue[1];
          for (int j = 1; j <= 16; j++) begin
            window[j] <= window[j - 1];
          end
          for (int j = 1; j < 16; j++) begin
            syndrome_queue[j] <= syndrome_queue[j + 1];
          end
          syndrome_queue[16] <= '0;

          counter <= counter + 8'd1;
          if (counter[4:0] == erasure_total) begin
            length <= erasure_total;
            iteration <= erasure_total + 5'd1;
            counter <= '0;
            phase <= (erasure_total == double_t) ? OMEGA : DELTA;
          end
        end

        DELTA: begin
          delta <= dot;
          phase <= UPDATE1;
        end

        UPDATE1: begin
          for (int j = 1; j <= 16; j++) begin
            evaluator[j - 1] <= bank_product[j];
          end
          phase <= UPDATE2;
        end

        UPDATE2: begin
          locator[0] <= bank_product[0];
          for (int j = 1; j <= 16; j++) begin
            locator[j] <= bank_product[j] ^ evaluator[j - 1];
          end

          if (change) begin
            for (int j = 0; j <= 16; j++) begin
              auxiliary[j] <= locator[j];
            end
            length <= iteration - length + erasure_total;
            gamma <= delta;
          end else begin
            auxiliary[0] <= '0;
            for (int j = 1; j <= 16; j++) begin
              auxiliary[j] <= auxiliary[j - 1];
            end
          end

          window[0] <= syndrome_queue[1];
          for (int j = 1; j <= 16; j++) begin
            window[j] <= window[j - 1];
          end
          for (int j = 1; j < 16; j++) begin
            syndrome_queue[j] <= syndrome_queue[j + 1];
          end
          syndrome_queue[16] <= '0;

          iteration <= iteration + 5'd1;
          phase <= (iteration == double_t) ? OMEGA : DELTA;
        end

        // Evaluator from the top coefficient down, the window sliding back one syndrome a step
        OMEGA: begin
          for (int j = 0; j < 16; j++) begin
            window[j] <= window[j + 1];
          end
          window[16] <= '0;

          if (counter == 8'd0) begin
            for (int i = 0; i < 16; i++) begin
              evaluator[i] <= '0;
            end
          end else begin
            evaluator[0] <= dot;
            for (int i = 1; i < 16; i++) begin
              evaluator[i] <= evaluator[i - 1];
            end
          end

          counter <= counter + 8'd1;
          if (counter[4:0] == double_t) begin
            position <= codeword_length - 8'd1;
            phase <= CHIEN;
          end
        end

        CHIEN: begin
          for (int j = 0; j <= 16; j++) begin
            locator[j] <= locator_scaled[j];
          end
          for (int i = 0; i < 16; i++) begin
            evaluator[i] <= evaluator_scaled[i];
          end
          position <= position - 8'd1;
          counter <= '0;
          if (position == 8'd0) begin
            phase <= DRAIN;
          end
        end

        DRAIN: begin
          counter <= counter + 8'd1;
          if (counter == 8'd4) begin
            phase <= DECIDE;
          end
        end

        DECIDE: begin
          decision_ok <= decode_ok;
          phase <= (decode_ok && list_count != 5'd0) ? CORRECT_READ : FINISH;
        end

        CORRECT_READ: begin
          if (read_grant) begin
            phase <= CORRECT_WAIT;
          end
        end

        CORRECT_WAIT: begin
          if (read_ready) begin
            phase <= CORRECT_WRITE;
          end
        end

        CORRECT_WRITE: begin
          if (write_grant) begin
            phase <= (list_count == 5'd1) ? FINISH : CORRECT_READ;
          end
        end

        FINISH: begin
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // FORNEY PIPELINE
  // The error value is X^-1 Omega(X^-1) / Lambda_odd(X^-1), the inverse taken as a^254 over three stages.
  logic       stage0_valid;
  logic [7:0] stage0_odd;
  logic [7:0] stage0_weighted;
  logic [7:0] stage0_position;
  logic       stage1_valid;
  logic [7:0] stage1_square;
  logic [7:0] stage1_cube;
  logic [7:0] stage1_weighted;
  logic [7:0] stage1_position;
  logic       stage2_valid;
  logic [7:0] stage2_fifteen;
  logic [7:0] stage2_fourteen;
  logic [7:0] stage2_weighted;
  logic [7:0] stage2_position;
  logic       stage3_valid;
  logic [7:0] stage3_inverse;
  logic [7:0] stage3_weighted;
  logic [7:0] stage3_position;
  logic       stage4_valid;
  logic [7:0] stage4_value;
  logic [7:0] stage4_position;

  logic [7:0] odd_square;
  logic [7:0] odd_cube;
  logic [7:0] cube_square;
  logic [7:0] cube_fourth;
  logic [7:0] twelve_fifteen;
  logic [7:0] twelve_fourteen;
  logic [7:0] fifteen_power [0:4];
  logic [7:0] inverse;
  logic [7:0] error_value;

  gf_square u_odd_square (
    .a      (stage0_odd),
    .square (odd_square)
  );

  gf_multiply u_odd_cube (
    .a       (odd_square),
    .b       (stage0_odd),
    .product (odd_cube)
  );

  gf_square u_cube_square (
    .a      (stage1_cube),
    .square (cube_square)
  );

  gf_square u_cube_fourth (
    .a      (cube_square),
    .square (cube_fourth)
  );

  gf_multiply u_fifteen (
    .a       (cube_fourth),
    .b       (stage1_cube),
    .product (twelve_fifteen)
  );

  gf_multiply u_fourteen (
    .a       (cube_fourth),
    .b       (stage1_square),
    .product (twelve_fourteen)
  );

  assign fifteen_power[0] = stage2_fifteen;

  for (genvar s = 0; s < 4; s++) begin : g_sixteenth
    gf_square u_square (
      .a      (fifteen_power[s]),
      .square (fifteen_power[s + 1])
    );
  end

  gf_multiply u_inverse (
    .a       (fifteen_power[4]),
    .b       (stage2_fourteen),
    .product (inverse)
  );

  gf_multiply u_error_value (
    .a       (stage3_weighted),
    .b       (stage3_inverse),
    .product (error_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_odd <= '0;
      stage0_weighted <= '0;
      stage0_position <= '0;
      stage1_valid <= 1'b0;
      stage1_square <= '0;
      stage1_cube <= '0;
      stage1_weighted <= '0;
      stage1_position <= '0;
      stage2_valid <= 1'b0;
      stage2_fifteen <= '0;
      stage2_fourteen <= '0;
      stage2_weighted <= '0;
      stage2_position <= '0;
      stage3_valid <= 1'b0;
      stage3_inverse <= '0;
      stage3_weighted <= '0;
      stage3_position <= '0;
      stage4_valid <= 1'b0;
      stage4_value <= '0;
      stage4_position <= '0;
    end else begin
      stage0_valid <= (phase == CHIEN) && (root_sum == 8'd0);
      stage0_odd <= odd_sum;
      stage0_weighted <= weighted_sum;
      stage0_position <= position;

      stage1_valid <= stage0_valid;
      stage1_square <= odd_square;
      stage1_cube <= odd_cube;
      stage1_weighted <= stage0_weighted;
      stage1_position <= stage0_position;

      stage2_valid <= stage1_valid;
      stage2_fifteen <= twelve_fifteen;
      stage2_fourteen <= twelve_fourteen;
      stage2_weighted <= stage1_weighted;
      stage2_position <= stage1_position;

      stage3_valid <= stage2_valid;
      stage3_inverse <= inverse;
      stage3_weighted <= stage2_weighted;
      stage3_position <= stage2_position;

      stage4_valid <= stage3_valid;
      stage4_value <= error_value;
      stage4_position <= stage3_position;
    end
  end

  // CORRECTION LIST
  logic [7:0] list_position [0:15];
  logic [7:0] list_value [0:15];
  logic       list_pop;

  assign list_pop = (phase == CORRECT_WRITE) & write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
      list_count <= '0;
      for (int k = 0; k < 16; k++) begin
        list_position[k] <= '0;
        list_value[k] <= '0;
      end
    end else begin
      if (take) begin
        root_count <= '0;
        list_count <= '0;
      end else if (stage4_valid) begin
        if (root_count != 5'd31) begin
          root_count <= root_count + 5'd1;
        end
        if (stage4_value != 8'd0 && list_count != 5'd16) begin
          list_position[list_count[3:0]] <= stage4_position;
          list_value[list_count[3:0]] <= stage4_value;
          list_count <= list_count + 5'd1;
        end
      end else if (list_pop) begin
        for (int k = 0; k < 15; k++) begin
          list_position[k] <= list_position[k + 1];
          list_value[k] <= list_value[k + 1];
        end
        list_count <= list_count - 5'd1;
      end
    end
  end

  // READ-MODIFY-WRITE
  // The read data is usable three cycles after the grant: request register, macro, capture register.
  logic [8:0] correct_byte;
  logic [2:0] read_pipe;
  logic [15:0] old_half;
  logic [15:0] new_half;

  assign correct_byte = (codeword ? {1'b0, block_length0} : 9'd0) + {1'b0, list_position[0]};
  assign read_want = phase == CORRECT_READ;
  assign read_address = correct_byte[8:1];
  assign read_ready = read_pipe[2];
  assign old_half = correct_byte[0] ? read_data[31:16] : read_data[15:0];
  assign new_half = {old_half[15:12], 1'b1, old_half[10:8], old_half[7:0] ^ list_value[0]};
  assign write_want = phase == CORRECT_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      write_address <= '0;
      write_mask <= '0;
      write_data <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_want & read_grant};
      if (phase == CORRECT_WAIT && read_ready) begin
        write_address <= correct_byte[8:1];
        write_mask <= correct_byte[0] ? 4'b1100 : 4'b0011;
        write_data <= {new_half, new_half};
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_codeword <= 1'b0;
      result_ok <= 1'b0;
      result_count <= '0;
      result_fallback <= 1'b0;
    end else begin
      result_valid <= phase == FINISH;
      if (phase == FINISH) begin
        result_codeword <= codeword;
        result_ok <= decision_ok;
        result_count <= decision_ok ? corrected_total : 5'd0;
        result_fallback <= fallback;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_total <= '0;
    end else if (phase == DECIDE) begin
      corrected_total <= list_count;
    end else if (take) begin
      corrected_total <= '0;
    end
  end

  // The take never passes on 2t erasures, so the jump from ERASE straight to OMEGA is no longer reached.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(phase == ERASE && erasure_total >= double_t))
        else $error("rs_engine: 2t or more erasures taken");
    end
  end

endmodule
