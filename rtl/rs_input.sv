// Byte assembly, RSBUF byte writes, syndromes and erasure list of the RS decoder.
module rs_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [7:0]   block_length0,
  input  logic [7:0]   block_length1,
  input  logic [1:0]   config_threshold,
  input  logic [1:0]   kept,

  input  logic         bit_valid,
  input  logic         bit_value,
  input  logic [1:0]   bit_reliability,

  output logic         write_want,
  input  logic         write_grant,
  output logic [7:0]   write_address,
  output logic [3:0]   write_mask,
  output logic [31:0]  write_data,

  output logic         codeword_full,
  output logic         full_codeword,
  output logic [127:0] syndrome,      // S_1 in bits 7:0
  output logic [127:0] erasure_list,  // alpha^-i of erased positions, first in bits 7:0
  output logic [4:0]   erasure_count, // saturates at 17
  input  logic         take
);

  // BYTE ASSEMBLY
  logic       active;
  logic       codeword;
  logic [7:0] position;
  logic [8:0] byte_address;
  logic [2:0] bit_count;
  logic [6:0] shift;
  logic [1:0] reliability_min;
  logic [1:0] bit_min;
  logic [7:0] codeword_length;
  logic       bit_taken;
  logic       byte_end;
  logic       codeword_end;

  assign codeword_length = codeword ? block_length1 : block_length0;
  assign bit_taken = bit_valid & active;
  assign byte_end = bit_taken & (bit_count == 3'd7);
  assign codeword_end = position == codeword_length - 8'd1;
  assign bit_min = (bit_reliability < reliability_min) ? bit_reliability : reliability_min;

  logic       byte_valid;
  logic [7:0] byte_value;
  logic [1:0] byte_reliability;
  logic       byte_codeword;
  logic       byte_first;
  logic       byte_last;
  logic [8:0] byte_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      codeword <= 1'b0;
      position <= '0;
      byte_address <= '0;
      bit_count <= '0;
      shift <= '0;
      reliability_min <= 2'd3;
      byte_valid <= 1'b0;
      byte_value <= '0;
      byte_reliability <= '0;
      byte_codeword <= 1'b0;
      byte_first <= 1'b0;
      byte_last <= 1'b0;
      byte_index <= '0;
    end else begin
      byte_valid <= byte_end;

      if (start) begin
        active <= 1'b1;
        codeword <= 1'b0;
        position <= '0;
        byte_address <= '0;
        bit_count <= '0;
        reliability_min <= 2'd3;
      end else if (bit_taken) begin
        bit_count <= bit_count + 3'd1;
        shift <= {shift[5:0], bit_value};
        reliability_min <= bit_min;

        if (byte_end) begin
          reliability_min <= 2'd3;
          byte_value <= {shift, bit_value};
          byte_reliability <= bit_min;
          byte_codeword <= codeword;
          byte_first <= position == 8'd0;
          byte_last <= codeword_end;
          byte_index <= byte_address;
          byte_address <= byte_address + 9'd1;

          if (!codeword_end) begin
            position <= position + 8'd1;
          end else if (!codeword && block_length1 != 8'd0) begin
            codeword <= 1'b1;
            position <= '0;
          end else begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // BYTE WRITE
  // A byte is written with its reliability and erasure flag in the upper byte of its half word.
  logic        byte_kept;
  logic        byte_erased;
  logic [15:0] byte_half;

  assign byte_kept = kept[byte_codeword];
  assign byte_erased = byte_reliability < config_threshold;
  assign byte_half = {5'd0, byte_erased, byte_reliability, byte_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_want <= 1'b0;
      write_address <= '0;
      write_mask <= '0;
      write_data <= '0;
    end else begin
      if (byte_valid && !byte_kept) begin
        write_want <= 1'b1;
        write_address <= byte_index[8:1];
        write_mask <= byte_index[0] ? 4'b1100 : 4'b0011;
        write_data <= {byte_half, byte_half};
      end else if (write_grant) begin
        write_want <= 1'b0;
      end
    end
  end

  // SYNDROMES
  logic [7:0] syndrome_value [1:16];
  logic [7:0] syndrome_scaled [1:16];

  for (genvar j = 1; j <= 16; j++) begin : g_syndrome
    gf_scale #(
      .EXPONENT (j)
    ) u_scale (
      .a       (syndrome_value[j]),
      .product (syndrome_scaled[j])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        syndrome_value[j] <= '0;
      end else if (byte_valid && !byte_kept) begin
        syndrome_value[j] <= (byte_first ? 8'd0 : syndrome_scaled[j]) ^ byte_value;
      end
    end

    assign syndrome[8 * (j - 1) +: 8] = syndrome_value[j];
  end

  // ERASURE LIST
  // Positions are kept as alpha^-i, so the locator needs only alpha^(n-1) once per codeword.
  logic [7:0] inverse_power;
  logic [7:0] current_power;
  logic [7:0] next_power;
  logic [4:0] count_base;
  logic [7:0] erasure_entry [0:15];

  assign current_power = byte_first ? 8'h01 : inverse_power;
  assign count_base = byte_first ? 5'd0 : erasure_count;

  gf_scale #(
    .EXPONENT (-1)
  ) u_step (
    .a       (current_power),
    .product (next_power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_power <= 8'h01;
      erasure_count <= '0;
    end else if (byte_valid && !byte_kept) begin
      inverse_power <= next_power;
      if (byte_erased && count_base != 5'd17) begin
        erasure_count <= count_base + 5'd1;
      end else begin
        erasure_count <= count_base;
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_erasure
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        erasure_entry[k] <= '0;
      end else if (byte_valid && !byte_kept && byte_erased && count_base == 5'(k)) begin
        erasure_entry[k] <= current_power;
      end
    end

    assign erasure_list[8 * k +: 8] = erasure_entry[k];
  end

  // HAND-OVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_full <= 1'b0;
      full_codeword <= 1'b0;
    end else begin
      if (byte_valid && !byte_kept && byte_last) begin
        codeword_full <= 1'b1;
        full_codeword <= byte_codeword;
      end else if (take) begin
        codeword_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(byte_valid && !byte_kept && byte_first && codeword_full))
        else $error("rs_input: codeword started before the previous one was taken");
      assert (!(byte_valid && !byte_kept && write_want && !write_grant))
        else $error("rs_input: byte write still pending");
    end
  end

endmodule
