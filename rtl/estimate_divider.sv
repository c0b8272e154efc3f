// Restoring divider for the estimate solver, one quotient bit per step.
module estimate_divider #(
  parameter int DIVISOR_WIDTH = 27,
  parameter int QUOTIENT_BITS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     load,
  input  logic                     step,
  input  logic [DIVISOR_WIDTH-1:0] remainder_start,  // numerator >> QUOTIENT_BITS, below the divisor
  input  logic [QUOTIENT_BITS-1:0] numerator_low,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH-1:0] divisor_held;
  logic [QUOTIENT_BITS-1:0] numerator_bits;
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH:0]   difference;
  logic                     fits;

  // TRIAL SUBTRACTION
  assign shifted    = {remainder, numerator_bits[QUOTIENT_BITS-1]};
  assign difference = shifted - {1'b0, divisor_held};
  assign fits       = ~difference[DIVISOR_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder      <= '0;
      divisor_held   <= '0;
      numerator_bits <= '0;
      quotient       <= '0;
    end else if (load) begin
      remainder      <= remainder_start;
      divisor_held   <= divisor;
      numerator_bits <= numerator_low;
      quotient       <= '0;
    end else if (step) begin
      remainder      <= fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      numerator_bits <= numerator_bits << 1;
      quotient       <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
  end

endmodule
