// Multiplier in GF(2^8) over x^8 + x^4 + x^3 + x^2 + 1.
module gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] wide;

  always_comb begin
    wide = '0;

    // PARTIAL PRODUCTS
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end

    // REDUCTION
    for (int k = 14; k >= 8; k--) begin
      wide[k - 4] = wide[k - 4] ^ wide[k];
      wide[k - 5] = wide[k - 5] ^ wide[k];
      wide[k - 6] = wide[k - 6] ^ wide[k];
      wide[k - 8] = wide[k - 8] ^ wide[k];
    end

    product = wide[7:0];
  end

endmodule
