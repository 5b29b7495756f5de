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

  localparam int TAPS = 21;
  localparam int PAIRS = TAPS / 2;
  localparam int LINE_BITS = 9;
  localparam int SHIFT = 4;
  localparam int ROUND = 207;
  localparam int LIMIT = 8191;

  // first half of the symmetric taps, center last
  function automatic logic signed [7:0] tap(input logic [3:0] index);
    case (index)
      4'd0:    return 8'sd4;
      4'd1:    return 8'sd7;
      4'd2:    return 8'sd6;
      4'd3:    return -8'sd2;
      4'd4:    return -8'sd15;
      4'd5:    return -8'sd23;
      4'd6:    return -8'sd12;
      4'd7:    return 8'sd21;
      4'd8:    return 8'sd68;
      4'd9:    return 8'sd110;
      4'd10:   return 8'sd127;
      default: return 8'sd0;
    endcase
  endfunction

  // gates: delay line on each load, datapath in steps 0 to 12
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
    .enable(busy && step <= 4'd12),
    .test_enable(test_mode),
    .gated_clk(datapath_clk)
  );

  // delay line of the top 9 bits, newest sample at index 0
  logic signed [LINE_BITS-1:0] line_i [TAPS];
  logic signed [LINE_BITS-1:0] line_q [TAPS];

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else begin
      line_i[0] <= sample.i[SAMPLE_BITS-1 -: LINE_BITS];
      line_q[0] <= sample.q[SAMPLE_BITS-1 -: LINE_BITS];
      for (int k = 1; k < TAPS; k++) begin
        line_i[k] <= line_i[k-1];
        line_q[k] <= line_q[k-1];
      end
    end
  end

  // symmetric pair of step j: taps j and 20 - j, the center alone in step 10
  logic signed [LINE_BITS-1:0] early_i;
  logic signed [LINE_BITS-1:0] early_q;
  logic signed [LINE_BITS-1:0] late_i;
  logic signed [LINE_BITS-1:0] late_q;
  logic signed [LINE_BITS:0]   pair_i;
  logic signed [LINE_BITS:0]   pair_q;

  always_comb begin
    early_i = line_i[PAIRS];
    early_q = line_q[PAIRS];
    late_i = '0;
    late_q = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (step == 4'(j)) begin
        early_i = line_i[j];
        early_q = line_q[j];
        late_i = line_i[TAPS-1-j];
        late_q = line_q[TAPS-1-j];
      end
    end
  end

  assign pair_i = 10'(early_i) + 10'(late_i);
  assign pair_q = 10'(early_q) + 10'(late_q);

  // pre-add, multiply, accumulate, one product a component and step. The pipeline runs
  // freely while the gate is open. The accumulator starts from the rounding constant in
  // step 2, takes the last product in step 12 and then holds, so the AGC reads it in steps 13 and 14.
  logic signed [LINE_BITS:0] preadd_i;
  logic signed [LINE_BITS:0] preadd_q;
  logic signed [7:0]  coefficient;
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;
  logic signed [18:0] accumulator_i;
  logic signed [18:0] accumulator_q;
  logic signed [18:0] base_i;
  logic signed [18:0] base_q;

  assign coefficient = tap(step - 4'd1);
  assign base_i = (step == 4'd2) ? 19'(ROUND) : accumulator_i;
  assign base_q = (step == 4'd2) ? 19'(ROUND) : accumulator_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      preadd_i <= '0;
      preadd_q <= '0;
      product_i <= '0;
      product_q <= '0;
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      preadd_i <= pair_i;
      preadd_q <= pair_q;
      product_i <= preadd_i * coefficient;
      product_q <= preadd_q * coefficient;
      accumulator_i <= base_i + 19'(product_i);
      accumulator_q <= base_q + 19'(product_q);
    end
  end

  // output scaled and limited to 14 bits
  function automatic logic signed [13:0] limit(input logic signed [18:0] value);
    logic signed [14:0] scaled;
    scaled = 15'(value >>> SHIFT);
    if (scaled > LIMIT) return 14'sd8191;
    if (scaled < -LIMIT) return -14'sd8191;
    return scaled[13:0];
  endfunction

  assign filtered_i = limit(accumulator_i);
  assign filtered_q = limit(accumulator_q);

endmodule
