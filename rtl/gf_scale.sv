// Multiplication in GF(2^8) by the constant alpha^EXPONENT.
module gf_scale #(
  parameter int EXPONENT = 1
) (
  input  logic [7:0] a,
  output logic [7:0] product
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    int         steps;
    value = 8'h01;
    steps = ((exponent % 255) + 255) % 255;
    for (int i = 0; i < steps; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  localparam logic [7:0] CONSTANT = alpha_power(EXPONENT);

  gf_multiply u_multiply (
    .a       (a),
    .b       (CONSTANT),
    .product (product)
  );

endmodule
