module bcd_acs (
  input  logic [11:0] metric_upper,
  input  logic [11:0] metric_lower,
  input  logic [7:0]  branch_upper,
  input  logic [7:0]  branch_lower,
  output logic [11:0] metric,
  output logic        decision
);

  logic [11:0] sum_upper;
  logic [11:0] sum_lower;
  logic [11:0] difference;

  assign sum_upper = metric_upper + 12'(branch_upper);
  assign sum_lower = metric_lower + 12'(branch_lower);

  // the sign of the modulo difference is taken straight from the four operands so that it does not wait for the two sums
  assign difference = metric_lower - metric_upper + 12'(branch_lower) - 12'(branch_upper);

  // the lower predecessor wins only when strictly smaller
  assign decision = difference[11];
  assign metric = decision ? sum_lower : sum_upper;

endmodule
