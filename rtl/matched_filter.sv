// Root-raised-cosine matched filter
module matched_filter
  import srx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               load,
  input  sample_t            sample,
  input  logic               busy,
  input  logic [3:0]         step,
  output logic signed [13:0] filtered_i,
  output logic signed [13:0] filtered_q
);

  localparam int TAPS = 33;
  localparam int SHIFT = 9;
  localparam int LIMIT = 8191;

  // first half of the symmetric taps, center last
  function automatic logic signed [9:0] tap(input int index);
    case (index)
      0:       return 10'sd4;
      1:       return 10'sd6;
      2:       return 10'sd3;
      3:       return -10'sd6;
      4:       return -10'sd12;
      5:       return -10'sd7;
      6:       return 10'sd12;
      7:       return 10'sd31;
      8:       return 10'sd29;
      9:       return -10'sd8;
      10:      return -10'sd63;
      11:      return -10'sd93;
      12:      return -10'sd50;
      13:      return 10'sd85;
      14:      return 10'sd276;
      15:      return 10'sd444;
      16:      return 10'sd511;
      default: return 10'sd0;
    endcase
  endfunction

  // gates: delay line on each load, datapath in its compute steps
  logic line_clk;
  logic datapath_clk;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(line_clk)
  );

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(busy && step <= 4'd11),
    .test_enable(test_mode),
    .gated_clk(datapath_clk)
  );

  // delay line, newest sample at index 0
  logic signed [SAMPLE_BITS-1:0] line_i [TAPS];
  logic signed [SAMPLE_BITS-1:0] line_q [TAPS];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else begin
      line_i[0] <= sample.i;
      line_q[0] <= sample.q;
      for (int k = 1; k < TAPS; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

  // select the two symmetric pairs of step j: taps 2j and 2j+1
  logic signed [SAMPLE_BITS:0] pair_first_i;
  logic signed [SAMPLE_BITS:0] pair_first_q;
  logic signed [SAMPLE_BITS:0] pair_second_i;
  logic signed [SAMPLE_BITS:0] pair_second_q;

  always_comb begin
    pair_first_i = '0;
    pair_first_q = '0;
    pair_second_i = '0;
    pair_second_q = '0;
    for (int j = 0; j < 8; j++) begin
      if (step == 4'(j)) begin
        pair_first_i = 13'(line_i[2*j]) + 13'(line_i[TAPS-1-2*j]);
        pair_first_q = 13'(line_q[2*j]) + 13'(line_q[TAPS-1-2*j]);
        pair_second_i = 13'(line_i[2*j+1]) + 13'(line_i[TAPS-2-2*j]);
        pair_second_q = 13'(line_q[2*j+1]) + 13'(line_q[TAPS-2-2*j]);
      end
    end
    if (step == 4'd8) begin
      pair_first_i = 13'(line_i[16]);
      pair_first_q = 13'(line_q[16]);
    end
  end

  // coefficients of the multiply step, one step behind the pairs
  logic signed [9:0] coefficient_first;
  logic signed [9:0] coefficient_second;

  always_comb begin
    coefficient_first = '0;
    coefficient_second = '0;
    for (int j = 0; j < 8; j++) begin
      if (step == 4'(j + 1)) begin
        coefficient_first = tap(2 * j);
        coefficient_second = tap(2 * j + 1);
      end
    end
    if (step == 4'd9) coefficient_first = tap(16);
  end

  // pre-add, multiply, accumulate
  logic signed [SAMPLE_BITS:0] preadd_first_i;
  logic signed [SAMPLE_BITS:0] preadd_first_q;
  logic signed [SAMPLE_BITS:0] preadd_second_i;
  logic signed [SAMPLE_BITS:0] preadd_second_q;
  logic signed [22:0] product_first_i;
  logic signed [22:0] product_first_q;
  logic signed [22:0] product_second_i;
  logic signed [22:0] product_second_q;
  logic signed [23:0] accumulator_i;
  logic signed [23:0] accumulator_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;

  assign sum_i = ((step == 4'd2) ? 24'sd0 : accumulator_i) + 24'(product_first_i) + 24'(product_second_i);
  assign sum_q = ((step == 4'd2) ? 24'sd0 : accumulator_q) + 24'(product_first_q) + 24'(product_second_q);
  assign rounded_i = (accumulator_i + 24'sd256) >>> SHIFT;
  assign rounded_q = (accumulator_q + 24'sd256) >>> SHIFT;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      preadd_first_i <= '0;
      preadd_first_q <= '0;
      preadd_second_i <= '0;
      preadd_second_q <= '0;
      product_first_i <= '0;
      product_first_q <= '0;
      product_second_i <= '0;
      product_second_q <= '0;
      accumulator_i <= '0;
      accumulator_q <= '0;
      filtered_i <= '0;
      filtered_q <= '0;
    end else begin
      preadd_first_i <= pair_first_i;
      preadd_first_q <= pair_first_q;
      preadd_second_i <= pair_second_i;
      preadd_second_q <= pair_second_q;
      product_first_i <= preadd_first_i * coefficient_first;
      product_first_q <= preadd_first_q * coefficient_first;
      product_second_i <= preadd_second_i * coefficient_second;
      product_second_q <= preadd_second_q * coefficient_second;
      if (step >= 4'd2 && step <= 4'd10) begin
        accumulator_i <= sum_i;
        accumulator_q <= sum_q;
      end
      if (step == 4'd11) begin
        filtered_i <= (rounded_i > LIMIT) ? 14'sd8191 : (rounded_i < -LIMIT) ? -14'sd8191 : rounded_i[13:0];
        filtered_q <= (rounded_q > LIMIT) ? 14'sd8191 : (rounded_q < -LIMIT) ? -14'sd8191 : rounded_q[13:0];
      end
    end
  end

endmodule
