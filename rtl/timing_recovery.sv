// Interpolating timing recovery
module timing_recovery (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               busy,
  input  logic [3:0]         step,
  input  logic               ready,
  input  logic signed [11:0] adjusted_i,
  input  logic signed [11:0] adjusted_q,
  input  logic [7:0]         gains,
  input  logic               hold,
  input  logic               window_last,
  output logic               on_time,
  output logic [7:0]         phase,
  output logic signed [11:0] point_i,
  output logic signed [11:0] point_q,
  output logic               timing_lock
);

  localparam int NCO_BITS = 20;
  localparam logic [NCO_BITS-1:0] NCO_HALF = 20'h80000;
  localparam int INTEGRAL_LIMIT = 65536;
  localparam int CONTROL_LIMIT = 16384;
  localparam int LIMIT = 2047;

  logic strobe;
  logic toggle;

  // gates: sample history and NCO once a sample, interpolator and loop on strobes
  logic sample_clk;
  logic strobe_clk;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(busy && ready && step == 4'd0),
    .test_enable(test_mode),
    .gated_clk(sample_clk)
  );

  clock_gate u_strobe_gate (
    .clk(clk),
    .enable(busy && strobe && step >= 4'd1 && step <= 4'd13),
    .test_enable(test_mode),
    .gated_clk(strobe_clk)
  );

  // history, newest first: x(m+2), x(m+1), x(m), x(m-1)
  logic signed [11:0] history_i [4];
  logic signed [11:0] history_q [4];
  logic [NCO_BITS-1:0] nco;
  logic signed [15:0] control_offset;
  logic [7:0] mu;
  logic [NCO_BITS:0] difference;

  assign difference = {1'b0, nco} - {1'b0, NCO_HALF + 20'(control_offset)};

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      nco <= '0;
      mu <= '0;
      strobe <= 1'b0;
    end else begin
      history_i[0] <= adjusted_i;
      history_q[0] <= adjusted_q;
      for (int k = 1; k < 4; k++) begin
        history_i[k] <= history_i[k-1];
        history_q[k] <= history_q[k-1];
      end
      nco <= difference[NCO_BITS-1:0];
      strobe <= difference[NCO_BITS];
      mu <= nco[NCO_BITS-1] ? 8'hff : nco[NCO_BITS-2 -: 8];
    end
  end

  // history of one component: I in steps 1, 3 and 5, Q in steps 2, 4 and 6
  logic signed [11:0] component [4];
  logic               use_q;

  assign use_q = !step[0];

  always_comb begin
    for (int k = 0; k < 4; k++) component[k] = use_q ? history_q[k] : history_i[k];
  end

  // Farrow terms of the piecewise-parabolic interpolator (alpha = 1/2, doubled)
  logic signed [14:0] linear;
  logic signed [13:0] square;

  assign linear = -15'(component[3]) - 15'(component[2]) + 15'(component[1]) * 3 - 15'(component[0]);
  assign square = 14'(component[3]) - 14'(component[2]) - 14'(component[1]) + 14'(component[0]);

  // magnitude estimate max + min / 2 of the interpolant
  logic [11:0] absolute_i;
  logic [11:0] absolute_q;
  logic [11:0] magnitude;

  assign absolute_i = point_i[11] ? 12'(-point_i) : 12'(point_i);
  assign absolute_q = point_q[11] ? 12'(-point_q) : 12'(point_q);
  assign magnitude = (absolute_i >= absolute_q) ? absolute_i + (absolute_q >> 1) : absolute_q + (absolute_i >> 1);

  // lock metric: the window sum of w(on-time) x |on-time| - w(middle) x |middle|, with weights
  // 29 and 32 before lock (gained above 0) and 15 and 16 in lock (lost below 0)
  logic signed [11:0] weight;

  always_comb begin
    unique case ({timing_lock, toggle})
      2'b00:   weight = 12'sd29;
      2'b01:   weight = -12'sd32;
      2'b10:   weight = 12'sd15;
      default: weight = -12'sd16;
    endcase
  end

  // shared multiplier: Farrow products against mu, Gardner products, lock metric terms
  logic signed [13:0] curvature;
  logic signed [15:0] partial;
  logic signed [24:0] product;
  logic signed [11:0] middle_i;
  logic signed [11:0] middle_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [25:0] accumulator;
  logic signed [25:0] lock_metric;
  logic signed [15:0] operand;
  logic signed [11:0] factor;
  logic signed [27:0] full;

  always_comb begin
    operand = partial;
    factor = $signed({4'b0, mu});
    if (step <= 4'd3) operand = 16'(curvature);
    if (step == 4'd7) factor = middle_i;
    if (step == 4'd8) factor = middle_q;
    if (step == 4'd9) begin
      operand = 16'(magnitude);
      factor = weight;
    end
  end

  assign full = operand * factor;

  // one adder for the partial sums (steps 3, 4) and the on-time differences (steps 6, 7)
  logic signed [15:0] addend;
  logic signed [15:0] subtrahend;
  logic signed [15:0] partial_next;

  always_comb begin
    addend = 16'(linear);
    subtrahend = -16'(product >>> 8);
    if (step == 4'd6) begin
      addend = 16'(point_i);
      subtrahend = 16'(previous_i);
    end else if (step == 4'd7) begin
      addend = 16'(point_q);
      subtrahend = 16'(previous_q);
    end
  end

  assign partial_next = addend - subtrahend;

  // interpolant, limited to 12 bits
  logic signed [15:0] interpolated;
  logic signed [11:0] limited;

  assign interpolated = 16'(component[2]) + 16'(product >>> 9);
  assign limited = (interpolated > LIMIT) ? 12'sd2047 : (interpolated < -LIMIT) ? -12'sd2047 : interpolated[11:0];

  // loop filter with gains by lock state
  logic signed [21:0] error;
  logic signed [17:0] integral;
  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;
  logic signed [21:0] error_shifted;
  logic signed [22:0] integral_sum;
  logic signed [17:0] integral_next;
  logic signed [22:0] control_sum;

  assign error = 22'(accumulator >>> 4);
  assign proportional_shift = gains[3:0];
  assign integral_shift = gains[7:4];
  assign error_shifted = error >>> ((step == 4'd10) ? integral_shift : proportional_shift);
  assign integral_sum = 23'(integral) + 23'(error_shifted);
  assign integral_next = (integral_sum > INTEGRAL_LIMIT) ? 18'sd65536
                       : (integral_sum < -INTEGRAL_LIMIT) ? -18'sd65536 : integral_sum[17:0];
  assign control_sum = 23'(integral >>> 6) + 23'(error_shifted);

  // one adder for the Gardner sum (step 9) and the lock metric (step 10)
  logic signed [25:0] sum;

  assign sum = ((step == 4'd10) ? lock_metric : accumulator) + 26'(product);

  assign on_time = busy && strobe && !toggle && step >= 4'd2;
  assign phase = mu;

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      curvature <= '0;
      partial <= '0;
      product <= '0;
      point_i <= '0;
      point_q <= '0;
      toggle <= 1'b0;
      middle_i <= '0;
      middle_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
      accumulator <= '0;
      integral <= '0;
      control_offset <= '0;
      lock_metric <= '0;
      timing_lock <= 1'b0;
    end else begin
      // load the pipeline registers in every step, each value is read only in the step after its load
      curvature <= square;
      partial <= partial_next;
      product <= 25'(full);
      unique case (step)
        4'd1: toggle <= !toggle;
        4'd5: point_i <= limited;
        4'd6: point_q <= limited;
        4'd7: begin
          if (toggle) begin
            middle_i <= point_i;
            middle_q <= point_q;
          end else begin
            previous_i <= point_i;
            previous_q <= point_q;
          end
        end
        4'd8: accumulator <= 26'(product);
        4'd9: accumulator <= sum;
        4'd10: begin
          lock_metric <= sum;
          if (!toggle && !hold) integral <= integral_next;
        end
        4'd11: begin
          if (!toggle) control_offset <= (control_sum > CONTROL_LIMIT) ? 16'sd16384
                                       : (control_sum < -CONTROL_LIMIT) ? -16'sd16384 : control_sum[15:0];
        end
        4'd13: begin
          if (!toggle && window_last) begin
            if (timing_lock && lock_metric < 0) timing_lock <= 1'b0;
            else if (!timing_lock && lock_metric > 0) timing_lock <= 1'b1;
            lock_metric <= '0;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
