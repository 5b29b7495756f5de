// Maximal-ratio combiner and depuncturer
module combiner
  import srx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       cfg_combiner,
  input  logic              pair_valid,
  input  symbol_t           pair_a_symbol,
  input  symbol_t           pair_b_symbol,
  input  logic [3:0]        pair_a_snr_code,
  input  logic [3:0]        pair_b_snr_code,
  input  logic              pair_data_start,
  output logic              step_valid,
  output logic signed [3:0] step_soft0,
  output logic signed [3:0] step_soft1,
  output logic              step_erase0,
  output logic              step_erase1,
  output logic              step_frame_start
);

  localparam logic [4:0] WEIGHT_SUM = 5'd16;
  localparam int SUM_BITS = 10;
  localparam int SECOND_STEP_DELAY = 8;
  localparam logic [3:0] CHECK_CODE = 4'd5;
  localparam int SCORE_BITS = 6;
  localparam logic [SCORE_BITS-1:0] SCORE_LIMIT = 6'd34;

  // weight of stream A against the code difference A - B, 1 dB a code
  function automatic logic [4:0] weight_of_difference(logic signed [4:0] difference);
    case (difference)
      -5'sd14, -5'sd13, -5'sd12, -5'sd11, -5'sd10: return 5'd1;
      -5'sd9, -5'sd8: return 5'd2;
      -5'sd7, -5'sd6: return 5'd3;
      -5'sd5: return 5'd4;
      -5'sd4, -5'sd3: return 5'd5;
      -5'sd2: return 5'd6;
      -5'sd1: return 5'd7;
      5'sd0: return 5'd8;
      5'sd1: return 5'd9;
      5'sd2: return 5'd10;
      5'sd3, 5'sd4: return 5'd11;
      5'sd5: return 5'd12;
      5'sd6, 5'sd7: return 5'd13;
      5'sd8, 5'sd9: return 5'd14;
      default: return 5'd15;
    endcase
  endfunction

  logic [1:0]  mode;
  logic [1:0]  gain;
  logic [4:0]  weight_a;
  logic [4:0]  weight_b;
  logic signed [4:0] code_difference;

  logic        weighted_valid;
  logic        weighted_start;
  logic        weighted_zero;
  logic        weighted_check;
  logic [4:0]  weighted_a;
  logic [4:0]  weighted_b;
  symbol_t     weighted_a_symbol;
  symbol_t     weighted_b_symbol;

  logic        summed_valid;
  logic        summed_start;
  logic        summed_zero;
  logic        summed_misaligned;
  logic [1:0]  previous_a_sign;
  logic [1:0]  previous_b_sign;
  logic [1:0]  aligned_differ;
  logic [1:0]  shifted_differ [2];
  logic [SCORE_BITS:0] score_sum [2];
  logic [SCORE_BITS-1:0] score [2];
  logic [1:0]  score_limit_reached;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  logic signed [3:0] soft_i;
  logic signed [3:0] soft_q;
  logic        odd_symbol;
  logic        second_pending;
  logic [2:0]  second_count;
  logic signed [3:0] second_soft;
  logic        stopped;
  logic        stopped_next;
  logic        second_break;

  assign mode = cfg_combiner[1:0];
  assign gain = cfg_combiner[3:2];

  // weights: code 0 never contributes, the two weights add to 16
  assign code_difference = $signed({1'b0, pair_a_snr_code}) - $signed({1'b0, pair_b_snr_code});

  always_comb begin
    weight_a = '0;
    weight_b = '0;
    if (mode == 2'd1) begin
      weight_a = (pair_a_snr_code != '0) ? WEIGHT_SUM : 5'd0;
    end else if (mode == 2'd2) begin
      weight_b = (pair_b_snr_code != '0) ? WEIGHT_SUM : 5'd0;
    end else if (pair_a_snr_code == '0) begin
      weight_b = (pair_b_snr_code != '0) ? WEIGHT_SUM : 5'd0;
    end else if (pair_b_snr_code == '0) begin
      weight_a = WEIGHT_SUM;
    end else begin
      weight_a = weight_of_difference(code_difference);
      weight_b = WEIGHT_SUM - weight_a;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_start <= 1'b0;
      weighted_zero <= 1'b0;
      weighted_check <= 1'b0;
      weighted_a <= '0;
      weighted_b <= '0;
      weighted_a_symbol <= '0;
      weighted_b_symbol <= '0;
    end else begin
      weighted_valid <= pair_valid;
      if (pair_valid) begin
        weighted_start <= pair_data_start;
        weighted_zero <= (weight_a == '0) && (weight_b == '0);
        weighted_check <= (mode == 2'd0 || mode == 2'd3)
                          && pair_a_snr_code >= CHECK_CODE && pair_b_snr_code >= CHECK_CODE;
        weighted_a <= weight_a;
        weighted_b <= weight_b;
        weighted_a_symbol <= pair_a_symbol;
        weighted_b_symbol <= pair_b_symbol;
      end
    end
  end

  // compare signs: A with B, B with the previous A, A with the previous B
  function automatic logic [1:0] differ(logic [1:0] first, logic [1:0] second);
    return 2'(first[1] ^ second[1]) + 2'(first[0] ^ second[0]);
  endfunction

  assign aligned_differ = differ({weighted_a_symbol.i[5], weighted_a_symbol.q[5]},
                                 {weighted_b_symbol.i[5], weighted_b_symbol.q[5]});
  assign shifted_differ[0] = differ(previous_a_sign, {weighted_b_symbol.i[5], weighted_b_symbol.q[5]});
  assign shifted_differ[1] = differ({weighted_a_symbol.i[5], weighted_a_symbol.q[5]}, previous_b_sign);

  // Add 2 per aligned and subtract 3 per shifted difference, limited at 0. The sum carries an
  // offset of 6 so that it stays unsigned, and the scores start from 0 again after a stop.
  for (genvar n = 0; n < 2; n++) begin : g_score
    assign score_sum[n] = (stopped ? '0 : (SCORE_BITS + 1)'(score[n])) + (SCORE_BITS + 1)'(6)
                        + (SCORE_BITS + 1)'({aligned_differ, 1'b0}) - (SCORE_BITS + 1)'(3 * shifted_differ[n]);
    assign score_limit_reached[n] = score_sum[n] >= (SCORE_BITS + 1)'(SCORE_LIMIT + 6);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        score[n] <= '0;
      end else if (weighted_valid) begin
        if (!weighted_check || score_sum[n] <= (SCORE_BITS + 1)'(6)) begin
          score[n] <= '0;
        end else begin
          score[n] <= SCORE_BITS'(score_sum[n] - (SCORE_BITS + 1)'(6));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_a_sign <= '0;
      previous_b_sign <= '0;
      summed_misaligned <= 1'b0;
    end else if (weighted_valid) begin
      previous_a_sign <= {weighted_a_symbol.i[5], weighted_a_symbol.q[5]};
      previous_b_sign <= {weighted_b_symbol.i[5], weighted_b_symbol.q[5]};
      summed_misaligned <= weighted_check && score_limit_reached != '0;
    end
  end

  // weighted sums, at most 16 * 31 in magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed_valid <= 1'b0;
      summed_start <= 1'b0;
      summed_zero <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      summed_valid <= weighted_valid;
      if (weighted_valid) begin
        summed_start <= weighted_start;
        summed_zero <= weighted_zero;
        sum_i <= SUM_BITS'($signed({1'b0, weighted_a}) * weighted_a_symbol.i
                         + $signed({1'b0, weighted_b}) * weighted_b_symbol.i);
        sum_q <= SUM_BITS'($signed({1'b0, weighted_a}) * weighted_a_symbol.q
                         + $signed({1'b0, weighted_b}) * weighted_b_symbol.q);
      end
    end
  end

  // requantize to -7..+7, rounding half away from zero
  function automatic logic signed [3:0] requantize(logic signed [SUM_BITS-1:0] value, logic [1:0] gain_select);
    logic [SUM_BITS-1:0] magnitude;
    logic [SUM_BITS-1:0] scaled;
    logic [2:0] limited;
    magnitude = value[SUM_BITS-1] ? SUM_BITS'(-value) : SUM_BITS'(value);
    case (gain_select)
      2'd0: scaled = (magnitude + SUM_BITS'(32)) >> 6;
      2'd1: scaled = (magnitude + SUM_BITS'(16)) >> 5;
      2'd2: scaled = (magnitude + SUM_BITS'(8)) >> 4;
      default: scaled = (magnitude + SUM_BITS'(4)) >> 3;
    endcase
    limited = (scaled > SUM_BITS'(7)) ? 3'd7 : scaled[2:0];
    return value[SUM_BITS-1] ? -$signed({1'b0, limited}) : $signed({1'b0, limited});
  endfunction

  assign soft_i = requantize(sum_i, gain);
  assign soft_q = requantize(sum_q, gain);

  // Stop at a pair without weight and resume only at a weighted first data symbol, so the decoder
  // restarts on a frame boundary. While stopped every step is sent with both bits erased, which
  // depuncturing never produces, and the decoder takes it as a break in the stream.
  assign stopped_next = summed_zero || summed_misaligned || (stopped && !summed_start);

  // depuncture: (X1, Y1) gives one step, (Y2, X3) gives two with X2 and then Y3 erased
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      second_break <= 1'b0;
      odd_symbol <= 1'b0;
      second_pending <= 1'b0;
      second_count <= '0;
      second_soft <= '0;
      step_valid <= 1'b0;
      step_soft0 <= '0;
      step_soft1 <= '0;
      step_erase0 <= 1'b0;
      step_erase1 <= 1'b0;
      step_frame_start <= 1'b0;
    end else begin
      step_valid <= 1'b0;
      if (summed_valid) begin
        step_valid <= 1'b1;
        stopped <= stopped_next;
        if (summed_start || !odd_symbol) begin
          odd_symbol <= 1'b1;
          step_soft0 <= stopped_next ? 4'sd0 : soft_i;
          step_soft1 <= stopped_next ? 4'sd0 : soft_q;
          step_erase0 <= stopped_next;
          step_erase1 <= stopped_next;
          step_frame_start <= summed_start && !stopped_next;
        end else begin
          odd_symbol <= 1'b0;
          step_soft0 <= '0;
          step_soft1 <= stopped_next ? 4'sd0 : soft_i;
          step_erase0 <= 1'b1;
          step_erase1 <= stopped_next;
          step_frame_start <= 1'b0;
          second_pending <= 1'b1;
          second_count <= 3'(SECOND_STEP_DELAY - 1);
          second_soft <= stopped_next ? 4'sd0 : soft_q;
          second_break <= stopped_next;
        end
      end else if (second_pending) begin
        second_count <= second_count - 1'b1;
        if (second_count == '0) begin
          second_pending <= 1'b0;
          step_valid <= 1'b1;
          step_soft0 <= second_soft;
          step_soft1 <= '0;
          step_erase0 <= second_break;
          step_erase1 <= 1'b1;
          step_frame_start <= 1'b0;
        end
      end
    end
  end

  // Start the check at the first reset, because until then the registers hold their start state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // a pair never arrives while the second step of the previous one waits
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && summed_valid) begin
      assert (!second_pending)
        else $error("pair arrived before the previous second step left");
    end
  end

endmodule
