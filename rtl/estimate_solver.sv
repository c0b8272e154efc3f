// Correction coefficient and LLR scale of one carrier from its sums.
module estimate_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  block_modulation,
  input  logic        load,
  input  logic [6:0]  load_carrier,
  input  logic [11:0] load_count,
  input  logic [25:0] load_re,
  input  logic [25:0] load_im,
  input  logic [26:0] load_energy,
  output logic        write_valid,
  output logic [6:0]  write_carrier,
  output logic [31:0] write_data,
  output logic        busy
);

  logic [3:0]  prepare_step;

  // SIGN AND MAGNITUDE
  logic [6:0]  magnitude_carrier;
  logic        magnitude_written;
  logic        negative_re;
  logic        negative_im;
  logic [24:0] magnitude_re;
  logic [24:0] magnitude_im;
  logic [23:0] scale_energy;
  logic [26:0] energy;
  logic [23:0] point_energy_product;

  always_comb begin
    case (block_modulation)
      2'd1:    point_energy_product = {load_count, 12'd0};
      2'd2:    point_energy_product = {load_count, 12'd0} - 24'(load_count * 6'd46);
      default: point_energy_product = {load_count, 12'd0} - 24'(load_count * 6'd39);
    endcase
  end

  // NORMALIZATION
  // One shift brings the sums to 13 bits and the energies to 17 bits.
  logic [28:0] span;
  logic [3:0]  shift;
  logic [12:0] normal_u;
  logic [12:0] normal_v;
  logic [16:0] normal_d;
  logic [16:0] normal_e;

  assign span = {magnitude_re | magnitude_im, 4'd0} | {5'd0, scale_energy} | {2'd0, energy};

  always_comb begin
    shift = 4'd0;
    for (int index = 17; index < 29; index++) begin
      if (span[index]) begin
        shift = 4'(index - 16);
      end
    end
  end

  // PRODUCTS
  // A 17 x 17 multiplier is split in two stages and serves five products in turn.
  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic [25:0] partial_low;
  logic [24:0] partial_high;
  logic [33:0] product;
  logic [26:0] power;
  logic [29:0] numerator_re;
  logic [29:0] numerator_im;
  logic signed [35:0] noise;

  always_comb begin
    case (prepare_step)
      4'd3:    begin operand_a = {4'd0, normal_u}; operand_b = {4'd0, normal_u}; end
      4'd4:    begin operand_a = {4'd0, normal_v}; operand_b = {4'd0, normal_v}; end
      4'd5:    begin operand_a = normal_d;         operand_b = {4'd0, normal_u}; end
      4'd6:    begin operand_a = normal_d;         operand_b = {4'd0, normal_v}; end
      default: begin operand_a = normal_d;         operand_b = normal_e;         end
    endcase
  end

  assign product = {8'd0, partial_low} + {partial_high, 9'd0};

  // DIVIDER OPERANDS
  logic        zero_re;
  logic        zero_im;
  logic        limit_re;
  logic        limit_im;
  logic        zero_scale;
  logic        limit_scale;
  logic [29:0] power_scaled;

  assign power_scaled = {2'd0, power, 1'b0} + {1'b0, power, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_step      <= '0;
      magnitude_carrier <= '0;
      magnitude_written <= 1'b0;
      negative_re       <= 1'b0;
      negative_im       <= 1'b0;
      magnitude_re      <= '0;
      magnitude_im      <= '0;
      scale_energy      <= '0;
      energy            <= '0;
      normal_u          <= '0;
      normal_v          <= '0;
      normal_d          <= '0;
      normal_e          <= '0;
      partial_low       <= '0;
      partial_high      <= '0;
      power             <= '0;
      numerator_re      <= '0;
      numerator_im      <= '0;
      noise             <= '0;
    end else begin
      if (load) begin
        prepare_step <= 4'd2;
      end else if (prepare_step == 4'd9) begin
        prepare_step <= 4'd0;
      end else if (prepare_step != 4'd0) begin
        prepare_step <= prepare_step + 4'd1;
      end

      // the sums change on the next cycle, so they are taken as sign and magnitude at once
      if (load) begin
        magnitude_carrier <= load_carrier;
        magnitude_written <= load_count != 12'd0;
        negative_re       <= load_re[25];
        negative_im       <= load_im[25];
        magnitude_re      <= load_re[25] ? 25'(-load_re) : load_re[24:0];
        magnitude_im      <= load_im[25] ? 25'(-load_im) : load_im[24:0];
        scale_energy      <= point_energy_product;
        energy            <= load_energy;
      end

      // normalization
      if (prepare_step == 4'd2) begin
        normal_u <= 13'(magnitude_re >> shift);
        normal_v <= 13'(magnitude_im >> shift);
        normal_d <= 17'(scale_energy >> shift);
        normal_e <= 17'(energy >> shift);
      end

      // steps 3 to 7 multiply, steps 4 to 8 add the partial products
      partial_low  <= operand_a * operand_b[8:0];
      partial_high <= operand_a * operand_b[16:9];
      case (prepare_step)
        4'd4:    power        <= product[26:0];
        4'd5:    power        <= power + product[26:0];
        4'd6:    numerator_re <= product[29:0];
        4'd7:    numerator_im <= product[29:0];
        4'd8:    noise        <= $signed({2'd0, product}) - $signed({9'd0, power});
        default: ;
      endcase
    end
  end

  assign zero_re     = numerator_re == 30'd0;
  assign zero_im     = numerator_im == 30'd0;
  assign limit_re    = numerator_re >= {power, 3'd0};
  assign limit_im    = numerator_im >= {power, 3'd0};
  assign zero_scale  = power == 27'd0;
  assign limit_scale = (noise <= 36'sd0) | ({13'd0, power_scaled} >= {noise[34:0], 8'd0});

  // DIVISION
  logic [3:0]  divide_step;
  logic        divide_load;
  logic [6:0]  divide_carrier;
  logic        divide_written;
  logic [1:0]  divide_negative;
  logic [1:0]  divide_zero;
  logic [1:0]  divide_limit;
  logic        divide_zero_scale;
  logic        divide_limit_scale;
  logic [11:0] quotient_re;
  logic [11:0] quotient_im;
  logic [7:0]  quotient_scale;

  assign divide_load = prepare_step == 4'd9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step        <= '0;
      divide_carrier     <= '0;
      divide_written     <= 1'b0;
      divide_negative    <= '0;
      divide_zero        <= '0;
      divide_limit       <= '0;
      divide_zero_scale  <= 1'b0;
      divide_limit_scale <= 1'b0;
    end else begin
      if (divide_load) begin
        divide_step        <= 4'd1;
        divide_carrier     <= magnitude_carrier;
        divide_written     <= magnitude_written;
        divide_negative    <= {negative_im, negative_re};
        divide_zero        <= {zero_im, zero_re};
        divide_limit       <= {limit_im, limit_re};
        divide_zero_scale  <= zero_scale;
        divide_limit_scale <= limit_scale;
      end else if (divide_step == 4'd13) begin
        divide_step <= 4'd0;
      end else if (divide_step != 4'd0) begin
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  // Saturated or zero cases load zeros, so the dividers never run with a numerator above range.
  estimate_divider #(
    .DIVISOR_WIDTH (27),
    .QUOTIENT_BITS (12)
  ) u_divider_re (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (divide_load),
    .step            (divide_step != 4'd0 && divide_step <= 4'd12),
    .remainder_start ((zero_re | limit_re) ? 27'd0 : numerator_re[29:3]),
    .numerator_low   ((zero_re | limit_re) ? 12'd0 : {numerator_re[2:0], 9'd0}),
    .divisor         (power),
    .quotient        (quotient_re)
  );

  estimate_divider #(
    .DIVISOR_WIDTH (27),
    .QUOTIENT_BITS (12)
  ) u_divider_im (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (divide_load),
    .step            (divide_step != 4'd0 && divide_step <= 4'd12),
    .remainder_start ((zero_im | limit_im) ? 27'd0 : numerator_im[29:3]),
    .numerator_low   ((zero_im | limit_im) ? 12'd0 : {numerator_im[2:0], 9'd0}),
    .divisor         (power),
    .quotient        (quotient_im)
  );

  estimate_divider #(
    .DIVISOR_WIDTH (34),
    .QUOTIENT_BITS (8)
  ) u_divider_scale (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (divide_load),
    .step            (divide_step != 4'd0 && divide_step <= 4'd8),
    .remainder_start ((zero_scale | limit_scale) ? 34'd0 : {12'd0, power_scaled[29:8]}),
    .numerator_low   ((zero_scale | limit_scale) ? 8'd0 : power_scaled[7:0]),
    .divisor         (noise[33:0]),
    .quotient        (quotient_scale)
  );

  // ROUNDING AND SATURATION
  logic [11:0] rounded_re;
  logic [11:0] rounded_im;
  logic [7:0]  rounded_scale;
  logic [10:0] coef_magnitude_re;
  logic [10:0] coef_magnitude_im;
  logic [6:0]  scale;
  logic [11:0] coef_re;
  logic [11:0] coef_im;

  assign rounded_re    = 12'(({1'b0, quotient_re} + 13'd1) >> 1);
  assign rounded_im    = 12'(({1'b0, quotient_im} + 13'd1) >> 1);
  assign rounded_scale = 8'(({1'b0, quotient_scale} + 9'd1) >> 1);

  always_comb begin
    if (divide_zero[0]) begin
      coef_magnitude_re = 11'd0;
    end else if (divide_limit[0] || rounded_re[11]) begin
      coef_magnitude_re = 11'd2047;
    end else begin
      coef_magnitude_re = rounded_re[10:0];
    end
    if (divide_zero[1]) begin
      coef_magnitude_im = 11'd0;
    end else if (divide_limit[1] || rounded_im[11]) begin
      coef_magnitude_im = 11'd2047;
    end else begin
      coef_magnitude_im = rounded_im[10:0];
    end
    if (divide_zero_scale) begin
      scale = 7'd1;
    end else if (divide_limit_scale || rounded_scale[7]) begin
      scale = 7'd127;
    end else if (rounded_scale == 8'd0) begin
      scale = 7'd1;
    end else begin
      scale = rounded_scale[6:0];
    end
    coef_re = divide_negative[0] ? -{1'b0, coef_magnitude_re} : {1'b0, coef_magnitude_re};
    coef_im = divide_negative[1] ? {1'b0, coef_magnitude_im} : -{1'b0, coef_magnitude_im};
  end

  // ESTIMATE WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_carrier <= '0;
      write_data    <= '0;
    end else begin
      write_valid   <= (divide_step == 4'd13) & divide_written;
      write_carrier <= divide_carrier;
      write_data    <= {1'b0, scale, coef_im, coef_re};
    end
  end

  assign busy = load | (prepare_step != 4'd0) | (divide_step != 4'd0) | write_valid;

  // A new carrier must not arrive before the solver has taken the previous one.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && prepare_step != 4'd0))
        else $error("estimate_solver: carrier %0d arrived while the previous one was prepared", load_carrier);
      assert (!(divide_load && divide_step != 4'd0 && divide_step != 4'd13))
        else $error("estimate_solver: divider loaded while busy");
    end
  end

endmodule
