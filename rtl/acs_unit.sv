// Add-compare-select unit
module acs_unit #(
  parameter int METRIC_BITS = 8
) (
  input  logic [METRIC_BITS-1:0] metric_zero,
  input  logic [METRIC_BITS-1:0] metric_one,
  input  logic [3:0]             branch_zero,
  input  logic [3:0]             branch_one,
  output logic [METRIC_BITS-1:0] metric,
  output logic                   decision
);

  logic [METRIC_BITS-1:0] sum_zero;
  logic [METRIC_BITS-1:0] sum_one;
  logic [METRIC_BITS-1:0] difference;

  // add
  assign sum_zero = metric_zero + METRIC_BITS'(branch_zero);
  assign sum_one = metric_one + METRIC_BITS'(branch_one);

  // compare modulo 2^METRIC_BITS, ties keep the zero branch
  assign difference = sum_zero - sum_one;
  assign decision = ~difference[METRIC_BITS-1] & (|difference);

  // select
  assign metric = decision ? sum_one : sum_zero;

endmodule
