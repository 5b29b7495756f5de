// Deskew read pointer tracker
module delay_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [14:0]        cfg_frame_length,
  // snapshot of the stream to place and of the other stream
  input  logic               start,
  input  logic               start_stream,
  input  logic [10:0]        word,
  input  logic [2:0]         slot,
  input  logic [14:0]        position,
  input  logic [14:0]        other_position,
  input  logic signed [15:0] other_lag,
  input  logic               other_tracked,
  input  logic               other_coded,
  input  logic signed [12:0] arrival_difference,
  input  logic               force_trail,
  output logic               busy,
  output logic               done,
  output logic               error,
  output logic               stream,
  output logic [10:0]        result_word,
  output logic [2:0]         result_slot,
  output logic signed [15:0] result_lag,
  output logic [14:0]        result_position,
  output logic               result_other,
  output logic               result_near,
  output logic               result_blind,
  // measured skew, A minus B
  input  logic               lock_a,
  input  logic               lock_b,
  input  logic [14:0]        position_a,
  input  logic [14:0]        position_b,
  input  logic               side_known,
  input  logic               b_leads,
  output logic [15:0]        status_skew
);

  localparam logic signed [16:0] BUFFER = 17'sd10240;
  localparam logic signed [15:0] LAG_LIMIT = 16'sd10235;
  localparam int DIVIDE_STEPS = 14;
  localparam logic signed [13:0] SYMBOL = 14'sd1152;
  localparam logic signed [15:0] NEAR_BAND = 16'sd288;

  typedef enum logic [2:0] {IDLE, SKEW, LAG, TARGET, DIVIDE, FINISH} tracker_state_t;

  // reduce a difference of two positions into [-N/2, N/2)
  function automatic logic signed [15:0] reduce(input logic signed [15:0] difference, input logic [14:0] modulus);
    logic signed [15:0] half;
    half = $signed({2'b0, modulus[14:1]});
    if (difference >= half)
      return difference - $signed({1'b0, modulus});
    else if (difference < -half)
      return difference + $signed({1'b0, modulus});
    return difference;
  endfunction

  // The true position difference is the integer one plus the arrival difference of the two newest symbols
  // (1/16 cycle, 1152 a symbol), which can reach about two symbols. Near N/2 that sum, not the integer,
  // gives the side of N/2 of a placement outside a quarter symbol of N/2, and of SKEW until the pairing of
  // both streams is confirmed.
  logic signed [15:0] half, half_less_one, half_less_two, half_less_three;
  logic signed [15:0] half_negative, half_negative_one, half_negative_two, half_negative_three;

  assign half                = $signed({2'b0, cfg_frame_length[14:1]});
  assign half_less_one       = half - 16'sd1;
  assign half_less_two       = half - 16'sd2;
  assign half_less_three     = half - 16'sd3;
  assign half_negative       = -half;
  assign half_negative_one   = 16'sd1 - half;
  assign half_negative_two   = 16'sd2 - half;
  assign half_negative_three = 16'sd3 - half;

  // N to add to a difference reduced into [-N/2, N/2), from the arrival offset
  function automatic logic signed [15:0] half_wrap(input logic signed [15:0] reduced, input logic signed [13:0] offset);
    logic down, up;
    down = (reduced == half_less_one && offset > SYMBOL) || (reduced == half_less_two && offset > 2 * SYMBOL);
    up   = (reduced == half_negative && offset < 0) || (reduced == half_negative_one && offset < -SYMBOL) ||
           (reduced == half_negative_two && offset < -2 * SYMBOL);
    return down ? -$signed({1'b0, cfg_frame_length}) : up ? $signed({1'b0, cfg_frame_length}) : 16'sd0;
  endfunction

  tracker_state_t     state;
  logic               snap_force;
  logic               snap_other_coded;
  logic signed [13:0] snap_offset;
  logic [10:0]        snap_word;
  logic [2:0]         snap_slot;
  logic [14:0]        snap_other_position;
  logic signed [15:0] snap_other_lag;
  logic signed [15:0] skew;
  logic [13:0]        linear;
  logic [13:0]        dividend;
  logic [10:0]        quotient;
  logic [2:0]         remainder;
  logic [3:0]         divide_count;

  // bounds on the new lag and on the wait it imposes on the other stream
  logic signed [16:0] target, other_after;
  logic               in_range;

  assign target        = $signed({3'b0, linear}) - 17'(result_lag);
  assign other_after   = 17'(snap_other_lag) - 17'(result_lag);
  assign in_range      = (result_lag >= -LAG_LIMIT) && (result_lag <= LAG_LIMIT) &&
                         (!result_other || other_after <= 17'(LAG_LIMIT));

  // Within a quarter symbol of N/2 the timing loops' jitter can put the arrival difference on either side.
  // Such a stream is placed leading, and the reader gives it weight only when the pairing check confirms the
  // side. A placement forced by the check is trailing anywhere within three symbols of N/2. Elsewhere there
  // the true difference gives the side.
  logic               window, high_side, near;
  logic signed [2:0]  whole;
  logic signed [15:0] distance, placed_wrap;

  assign window    = result_other && ((skew >= half_less_three) || (skew <= half_negative_two));
  assign high_side = skew >= 0;
  assign whole     = high_side ? 3'(skew - half) : 3'(skew + half);
  assign distance  = 16'(whole) * 16'(SYMBOL) + 16'(snap_offset);
  assign near      = window && (snap_force || ((distance > -NEAR_BAND) && (distance < NEAR_BAND)));

  // A stream without SNR code may run on its flywheel, and its frame positions and arrival times can then be
  // more than a symbol off. A placement beside it takes the side from them as usual but keeps no check of its
  // own. The reader gives that stream no weight until it is placed again from a confirmed UW.
  logic blind;

  assign blind = result_other && !snap_other_coded && !snap_force;

  always_comb begin
    placed_wrap = 16'sd0;
    if (near) begin
      if (snap_force && high_side)
        placed_wrap = -$signed({1'b0, cfg_frame_length});
      else if (!snap_force && !high_side)
        placed_wrap = $signed({1'b0, cfg_frame_length});
    end else if (window) begin
      if (high_side && distance > 0)
        placed_wrap = -$signed({1'b0, cfg_frame_length});
      else if (!high_side && distance < 0)
        placed_wrap = $signed({1'b0, cfg_frame_length});
    end
  end

  // one bit of the divide by five
  logic [3:0] partial;

  assign partial = {remainder, dividend[13]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      stream              <= 1'b0;
      snap_word           <= '0;
      snap_slot           <= '0;
      snap_other_position <= '0;
      snap_force          <= 1'b0;
      snap_other_coded    <= 1'b0;
      snap_offset         <= '0;
      snap_other_lag      <= '0;
      skew                <= '0;
      linear              <= '0;
      dividend            <= '0;
      quotient            <= '0;
      remainder           <= '0;
      divide_count        <= '0;
      result_lag          <= '0;
      result_position     <= '0;
      result_other        <= 1'b0;
      result_near         <= 1'b0;
      result_blind        <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state               <= SKEW;
            stream              <= start_stream;
            snap_word           <= word;
            snap_slot           <= slot;
            result_position     <= position;
            snap_other_position <= other_position;
            snap_other_lag      <= other_lag;
            snap_force          <= force_trail;
            snap_other_coded    <= other_coded;
            snap_offset         <= start_stream ? 14'(arrival_difference) : -14'(arrival_difference);
            result_other        <= other_tracked;
          end
        end
        SKEW: begin
          skew   <= reduce($signed({1'b0, result_position}) - $signed({1'b0, snap_other_position}),
                           cfg_frame_length);
          linear <= {snap_word, 2'b00} + {3'b0, snap_word} + {11'b0, snap_slot};
          state  <= LAG;
        end
        LAG: begin
          result_lag  <= result_other ? snap_other_lag + skew + placed_wrap : 16'sd0;
          result_near  <= near && !snap_force && !blind;
          result_blind <= blind;
          state       <= TARGET;
        end
        TARGET: begin
          if (target < 0)
            dividend <= 14'(target + BUFFER);
          else if (target >= BUFFER)
            dividend <= 14'(target - BUFFER);
          else
            dividend <= 14'(target);
          remainder    <= '0;
          quotient     <= '0;
          divide_count <= '0;
          state        <= in_range ? DIVIDE : IDLE;
        end
        DIVIDE: begin
          dividend <= {dividend[12:0], 1'b0};
          if (partial >= 4'd5) begin
            remainder <= 3'(partial - 4'd5);
            quotient  <= {quotient[9:0], 1'b1};
          end else begin
            remainder <= partial[2:0];
            quotient  <= {quotient[9:0], 1'b0};
          end
          divide_count <= divide_count + 4'd1;
          if (divide_count == 4'(DIVIDE_STEPS - 1))
            state <= FINISH;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy        = (state != IDLE);
  assign done        = (state == FINISH);
  assign error       = (state == TARGET) && !in_range;
  assign result_word = quotient;
  assign result_slot = remainder;

  // B minus A rounded to the nearest symbol, halves up: difference, reduction and SKEW in three cycles. Near
  // N/2 the side comes from the lags of a confirmed pairing, else from the arrival times.
  logic signed [15:0] status_difference, status_reduced, status_wrap;
  logic signed [13:0] status_offset [2];
  logic [1:0]         status_locked;
  logic signed [15:0] status_round, status_value, status_side_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_difference <= '0;
      status_reduced    <= '0;
      status_offset     <= '{default: '0};
      status_locked     <= '0;
    end else begin
      status_difference <= $signed({1'b0, position_b}) - $signed({1'b0, position_a});
      status_reduced    <= reduce(status_difference, cfg_frame_length);
      status_offset[0]  <= 14'(arrival_difference);
      status_offset[1]  <= status_offset[0];
      status_locked     <= {status_locked[0], lock_a && lock_b};
    end
  end

  assign status_wrap  = half_wrap(status_reduced, status_offset[1]);
  assign status_round = (status_offset[1] >= 3 * SYMBOL / 2) ? 16'sd2 :
                        (status_offset[1] >= SYMBOL / 2)     ? 16'sd1 :
                        (status_offset[1] < -3 * SYMBOL / 2) ? -16'sd2 :
                        (status_offset[1] < -SYMBOL / 2)     ? -16'sd1 : 16'sd0;
  assign status_value = status_reduced + status_round;
  assign status_side_wrap = (b_leads && status_value <= half_negative_three) ? $signed({1'b0, cfg_frame_length}) :
                            (!b_leads && status_value >= half_less_three) ? -$signed({1'b0, cfg_frame_length}) :
                            16'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_skew <= '0;
    else if (status_locked[1])
      status_skew <= status_value + (side_known ? status_side_wrap : status_wrap);
  end

endmodule
