// Add-compare-select for one new state, with the raw metric difference.
module sova_acs_unit (
  input  logic [11:0]       metric_even,
  input  logic [11:0]       metric_odd,
  input  logic signed [6:0] branch_even,
  input  logic signed [6:0] branch_odd,
  input  logic signed [7:0] branch_step,   // branch_odd - branch_even
  output logic [11:0]       metric,
  output logic              decision,
  output logic [11:0]       difference
);

  logic [11:0] candidate_even;
  logic [11:0] candidate_odd;

  assign candidate_even = metric_even + {{5{branch_even[6]}}, branch_even};
  assign candidate_odd = metric_odd + {{5{branch_odd[6]}}, branch_odd};

  // Written as one sum so that synthesis can merge it into a single carry chain.
  assign difference = metric_odd - metric_even + {{4{branch_step[7]}}, branch_step};

  // Ties go to the even predecessor.
  assign decision = !difference[11] && (difference != 12'd0);
  assign metric = decision ? candidate_odd : candidate_even;

endmodule
