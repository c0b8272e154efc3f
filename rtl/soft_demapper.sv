// Equalizes one sample and turns one of its bits into a saturated LLR.
module soft_demapper (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              point_valid,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  input  logic signed [11:0] coef_re,
  input  logic signed [11:0] coef_im,
  input  logic [6:0]        llr_scale,
  input  logic [1:0]        bit_index,
  output logic              llr_valid,
  output logic [5:0]        llr
);

  localparam logic signed [11:0] EqualizedMax = 12'sd2047;
  localparam logic signed [11:0] EqualizedMin = -12'sd2047;

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed upper and an unsigned lower 6 bits, so that a stage holds only an 8 x 7 multiplier.
  logic               partial_valid;
  logic signed [14:0] i_re_high;
  logic signed [14:0] i_re_low;
  logic signed [14:0] q_im_high;
  logic signed [14:0] q_im_low;
  logic signed [14:0] i_im_high;
  logic signed [14:0] i_im_low;
  logic signed [14:0] q_re_high;
  logic signed [14:0] q_re_low;
  logic [6:0]         partial_scale;
  logic [1:0]         partial_bit;
  logic signed [6:0]  re_high;
  logic signed [6:0]  re_low;
  logic signed [6:0]  im_high;
  logic signed [6:0]  im_low;

  assign re_high = {coef_re[11], coef_re[11:6]};
  assign re_low = {1'b0, coef_re[5:0]};
  assign im_high = {coef_im[11], coef_im[11:6]};
  assign im_low = {1'b0, coef_im[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      i_re_high <= sample_i * re_high;
      i_re_low <= sample_i * re_low;
      q_im_high <= sample_q * im_high;
      q_im_low <= sample_q * im_low;
      i_im_high <= sample_i * im_high;
      i_im_low <= sample_i * im_low;
      q_re_high <= sample_q * re_high;
      q_re_low <= sample_q * re_low;
      partial_scale <= llr_scale;
      partial_bit <= bit_index;
    end
  end

  // PRODUCT SUMS
  logic               sum_valid;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic [6:0]         sum_scale;
  logic [1:0]         sum_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_re <= ((21'(i_re_high) - 21'(q_im_high)) <<< 6) + 21'(i_re_low) - 21'(q_im_low);
      sum_im <= ((21'(i_im_high) + 21'(q_re_high)) <<< 6) + 21'(i_im_low) + 21'(q_re_low);
      sum_scale <= partial_scale;
      sum_bit <= partial_bit;
    end
  end

  // EQUALIZED POINT
  logic               equalized_valid;
  logic signed [11:0] equalized_re;
  logic signed [11:0] equalized_im;
  logic [6:0]         equalized_scale;
  logic [1:0]         equalized_bit;
  logic signed [12:0] shifted_re;
  logic signed [12:0] shifted_im;

  assign shifted_re = 13'(sum_re >>> 8);
  assign shifted_im = 13'(sum_im >>> 8);

  function automatic logic signed [11:0] limit_equalized(input logic signed [12:0] value);
    if (value > 13'(EqualizedMax)) begin
      return EqualizedMax;
    end
    if (value < 13'(EqualizedMin)) begin
      return EqualizedMin;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized_valid <= 1'b0;
    end else begin
      equalized_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      equalized_re <= limit_equalized(shifted_re);
      equalized_im <= limit_equalized(shifted_im);
      equalized_scale <= sum_scale;
      equalized_bit <= sum_bit;
    end
  end

  // BIT METRIC
  logic               metric_valid;
  logic signed [11:0] metric;
  logic [6:0]         metric_scale;
  logic signed [11:0] magnitude_re;
  logic signed [11:0] magnitude_im;

  assign magnitude_re = equalized_re[11] ? -equalized_re : equalized_re;
  assign magnitude_im = equalized_im[11] ? -equalized_im : equalized_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= equalized_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (equalized_valid) begin
      metric_scale <= equalized_scale;
      case (equalized_bit)
        2'd0:    metric <= equalized_re;
        2'd1:    metric <= equalized_im;
        default: metric <= magnitude_im - magnitude_re;
      endcase
    end
  end

  // SCALED METRIC
  logic               scaled_valid;
  logic signed [19:0] scaled;
  logic signed [13:0] scaled_shifted;
  logic signed [7:0]  scale_signed;

  assign scale_signed = {1'b0, metric_scale};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= metric_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      scaled <= 20'(metric) * 20'(scale_signed);
    end
  end

  // LLR LIMIT
  assign scaled_shifted = 14'(scaled >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr <= 6'd0;
    end else begin
      llr_valid <= scaled_valid;
      if (scaled_valid) begin
        if (scaled_shifted > 14'sd31) begin
          llr <= 6'd31;
        end else if (scaled_shifted < -14'sd31) begin
          llr <= 6'h21;
        end else begin
          llr <= scaled_shifted[5:0];
        end
      end
    end
  end

endmodule
