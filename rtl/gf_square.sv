// Squaring in GF(2^8), a linear map of the input bits.
module gf_square (
  input  logic [7:0] a,
  output logic [7:0] square
);

  logic [14:0] wide;

  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      wide[2 * i] = a[i];
    end

    for (int k = 14; k >= 8; k--) begin
      wide[k - 4] = wide[k - 4] ^ wide[k];
      wide[k - 5] = wide[k - 5] ^ wide[k];
      wide[k - 6] = wide[k - 6] ^ wide[k];
      wide[k - 8] = wide[k - 8] ^ wide[k];
    end

    square = wide[7:0];
  end

endmodule
