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
  logic [NCO_BITS-1:0] control_word;
  logic [7:0] mu;
  logic [NCO_BITS:0] difference;

  assign difference = {1'b0, nco} - {1'b0, control_word};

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

  // Farrow coefficients of the piecewise-parabolic interpolator (alpha = 1/2, doubled)
  logic signed [14:0] linear_i;
  logic signed [14:0] linear_q;
  logic signed [13:0] square_i;
  logic signed [13:0] square_q;
  logic signed [15:0] partial_i;
  logic signed [15:0] partial_q;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic signed [12:0] change_i;
  logic signed [12:0] change_q;
  logic signed [11:0] middle_i;
  logic signed [11:0] middle_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [21:0] error;
  logic signed [17:0] integral;
  logic [19:0] sum_middle;
  logic [19:0] sum_on_time;

  // multiplier operands by step
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [12:0] factor_i;
  logic signed [12:0] factor_q;

  always_comb begin
    operand_i = 16'(square_i);
    operand_q = 16'(square_q);
    factor_i = $signed({5'b0, mu});
    factor_q = $signed({5'b0, mu});
    if (step == 4'd4) begin
      operand_i = partial_i;
      operand_q = partial_q;
    end
    if (step == 4'd7) begin
      operand_i = 16'(middle_i);
      operand_q = 16'(middle_q);
      factor_i = change_i;
      factor_q = change_q;
    end
  end

  // interpolant, limited to 12 bits
  logic signed [15:0] interpolated_i;
  logic signed [15:0] interpolated_q;
  logic signed [11:0] limited_i;
  logic signed [11:0] limited_q;

  assign interpolated_i = 16'(history_i[2]) + 16'(product_i >>> 9);
  assign interpolated_q = 16'(history_q[2]) + 16'(product_q >>> 9);
  assign limited_i = (interpolated_i > LIMIT) ? 12'sd2047 : (interpolated_i < -LIMIT) ? -12'sd2047 : interpolated_i[11:0];
  assign limited_q = (interpolated_q > LIMIT) ? 12'sd2047 : (interpolated_q < -LIMIT) ? -12'sd2047 : interpolated_q[11:0];

  // magnitude estimate max + min / 2 of the interpolant
  logic [11:0] absolute_i;
  logic [11:0] absolute_q;
  logic [11:0] magnitude;

  assign absolute_i = point_i[11] ? 12'(-point_i) : 12'(point_i);
  assign absolute_q = point_q[11] ? 12'(-point_q) : 12'(point_q);
  assign magnitude = (absolute_i >= absolute_q) ? absolute_i + (absolute_q >> 1) : absolute_q + (absolute_i >> 1);

  // loop filter with gains by lock state
  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;
  logic signed [22:0] integral_sum;
  logic signed [17:0] integral_next;
  logic signed [22:0] control_sum;
  logic signed [15:0] control_offset;

  assign proportional_shift = gains[3:0];
  assign integral_shift = gains[7:4];
  assign integral_sum = 23'(integral) + 23'(error >>> integral_shift);
  assign integral_next = (integral_sum > INTEGRAL_LIMIT) ? 18'sd65536
                       : (integral_sum < -INTEGRAL_LIMIT) ? -18'sd65536 : integral_sum[17:0];
  assign control_sum = 23'(integral >>> 6) + 23'(error >>> proportional_shift);
  assign control_offset = (control_sum > CONTROL_LIMIT) ? 16'sd16384
                        : (control_sum < -CONTROL_LIMIT) ? -16'sd16384 : control_sum[15:0];

  // lock: middle below 29/32 of on-time magnitude, lost above 15/16
  logic [24:0] middle_scaled_16;
  logic [24:0] middle_scaled_32;
  logic [24:0] on_time_scaled_15;
  logic [24:0] on_time_scaled_29;

  assign middle_scaled_16 = 25'(sum_middle) << 4;
  assign middle_scaled_32 = 25'(sum_middle) << 5;
  assign on_time_scaled_15 = (25'(sum_on_time) << 4) - 25'(sum_on_time);
  assign on_time_scaled_29 = (25'(sum_on_time) << 5) - (25'(sum_on_time) << 1) - 25'(sum_on_time);

  assign on_time = busy && strobe && !toggle && step >= 4'd2;

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      linear_i <= '0;
      linear_q <= '0;
      square_i <= '0;
      square_q <= '0;
      partial_i <= '0;
      partial_q <= '0;
      product_i <= '0;
      product_q <= '0;
      point_i <= '0;
      point_q <= '0;
      toggle <= 1'b0;
      change_i <= '0;
      change_q <= '0;
      middle_i <= '0;
      middle_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
      error <= '0;
      integral <= '0;
      control_word <= NCO_HALF;
      sum_middle <= '0;
      sum_on_time <= '0;
      timing_lock <= 1'b0;
    end else begin
      unique case (step)
        4'd1: begin
          linear_i <= -15'(history_i[3]) - 15'(history_i[2]) + 15'(history_i[1]) * 3 - 15'(history_i[0]);
          linear_q <= -15'(history_q[3]) - 15'(history_q[2]) + 15'(history_q[1]) * 3 - 15'(history_q[0]);
          square_i <= 14'(history_i[3]) - 14'(history_i[2]) - 14'(history_i[1]) + 14'(history_i[0]);
          square_q <= 14'(history_q[3]) - 14'(history_q[2]) - 14'(history_q[1]) + 14'(history_q[0]);
          toggle <= !toggle;
        end
        4'd2, 4'd4, 4'd7: begin
          product_i <= operand_i * factor_i;
          product_q <= operand_q * factor_q;
        end
        4'd3: begin
          partial_i <= 16'(linear_i) + 16'(product_i >>> 8);
          partial_q <= 16'(linear_q) + 16'(product_q >>> 8);
        end
        4'd5: begin
          point_i <= limited_i;
          point_q <= limited_q;
        end
        4'd6: begin
          if (toggle) begin
            middle_i <= point_i;
            middle_q <= point_q;
            sum_middle <= sum_middle + 20'(magnitude);
          end else begin
            change_i <= 13'(point_i) - 13'(previous_i);
            change_q <= 13'(point_q) - 13'(previous_q);
            previous_i <= point_i;
            previous_q <= point_q;
            sum_on_time <= sum_on_time + 20'(magnitude);
          end
        end
        4'd8: if (!toggle) error <= 22'((26'(product_i) + 26'(product_q)) >>> 4);
        4'd9: if (!toggle && !hold) integral <= integral_next;
        4'd10: if (!toggle) control_word <= NCO_HALF + 20'(control_offset);
        4'd13: begin
          if (!toggle && window_last) begin
            if (timing_lock && middle_scaled_16 > on_time_scaled_15) timing_lock <= 1'b0;
            else if (!timing_lock && middle_scaled_32 < on_time_scaled_29) timing_lock <= 1'b1;
            sum_middle <= '0;
            sum_on_time <= '0;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
