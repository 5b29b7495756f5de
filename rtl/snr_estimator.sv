// SNR estimator, carrier lock and fade detectors
module snr_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               busy,
  input  logic [3:0]         step,
  input  logic               on_time,
  input  logic               window_last,
  input  logic signed [11:0] rotated_i,
  input  logic signed [11:0] rotated_q,
  input  logic               timing_lock,
  input  logic               hold_disable,
  input  logic [11:0]        level,
  input  logic               gap_pending,
  output logic               gap_taken,
  output logic               carrier_lock,
  output logic               fade,
  output logic               gap,
  output logic [3:0]         code,
  output logic [9:0]         ratio,
  output logic               hold
);

  localparam int HOLD_BITS = 14;
  localparam logic [9:0] LOCK_RATIO = 10'd320;
  localparam logic [9:0] UNLOCK_RATIO = 10'd360;
  localparam int FADE_SHIFT = 6;
  localparam logic [FADE_SHIFT+11:0] REFERENCE_RESET = 18'd32768;

  // code k means at least k - 1 dB, from the model's ratio at that Es/N0
  function automatic logic [3:0] code_of(input logic [9:0] value);
    logic [3:0] count;
    count = 4'd1;
    if (value <= 10'd381) count = count + 4'd1;
    if (value <= 10'd366) count = count + 4'd1;
    if (value <= 10'd349) count = count + 4'd1;
    if (value <= 10'd328) count = count + 4'd1;
    if (value <= 10'd303) count = count + 4'd1;
    if (value <= 10'd279) count = count + 4'd1;
    if (value <= 10'd252) count = count + 4'd1;
    if (value <= 10'd227) count = count + 4'd1;
    if (value <= 10'd204) count = count + 4'd1;
    if (value <= 10'd182) count = count + 4'd1;
    if (value <= 10'd163) count = count + 4'd1;
    if (value <= 10'd145) count = count + 4'd1;
    if (value <= 10'd130) count = count + 4'd1;
    if (value <= 10'd116) count = count + 4'd1;
    return count;
  endfunction

  logic divide;

  // gate: step 11 of on-time strobes, steps 0 to 11 of the division
  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(busy && ((on_time && step == 4'd11) || (divide && !on_time && step <= 4'd11))),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // |I| + |Q| and ||I| - |Q|| of each symbol
  logic [11:0] absolute_i;
  logic [11:0] absolute_q;
  logic [12:0] total_term;
  logic [11:0] difference_term;

  assign absolute_i = rotated_i[11] ? 12'(-rotated_i) : 12'(rotated_i);
  assign absolute_q = rotated_q[11] ? 12'(-rotated_q) : 12'(rotated_q);
  assign total_term = 13'(absolute_i) + 13'(absolute_q);
  assign difference_term = (absolute_i >= absolute_q) ? absolute_i - absolute_q : absolute_q - absolute_i;

  // window sums; the difference sum turns into the remainder of the restoring divider
  logic [19:0] total;
  logic [19:0] difference;
  logic [9:0] quotient;
  logic saturated;
  logic [20:0] doubled;
  logic [9:0] ratio_next;

  assign doubled = {difference, 1'b0};
  assign ratio_next = saturated ? 10'd1023 : quotient;

  // fade: the AGC gain 1.5 times its average over 64 symbols
  logic [FADE_SHIFT+11:0] reference;
  logic [11:0] reference_level;
  logic [12:0] fade_limit;
  logic fade_start;
  logic faded;

  assign reference_level = reference[FADE_SHIFT+11:FADE_SHIFT];
  assign fade_limit = 13'(reference_level) + 13'(reference_level >> 1);
  assign fade_start = carrier_lock && 13'(level) > fade_limit;

  // lock at a window end only for a window without a fade
  logic lock_next;

  assign lock_next = carrier_lock ? ratio_next <= UNLOCK_RATIO : ratio_next < LOCK_RATIO && !faded;

  // hold of the loop integrators while a locked signal is lost, counted in windows
  logic memory;
  logic [HOLD_BITS-1:0] hold_count;

  assign hold = memory && (!timing_lock || fade || gap);

  // a sample gap is taken at the next on-time strobe
  assign gap_taken = busy && on_time && step == 4'd11 && gap_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      difference <= '0;
      quotient <= '0;
      saturated <= 1'b0;
      divide <= 1'b0;
      ratio <= 10'd1023;
      code <= '0;
      carrier_lock <= 1'b0;
      memory <= 1'b0;
      hold_count <= '0;
      reference <= REFERENCE_RESET;
      fade <= 1'b0;
      faded <= 1'b0;
      gap <= 1'b0;
    end else if (on_time) begin
      total <= total + 20'(total_term);
      difference <= difference + 20'(difference_term);
      reference <= reference + (FADE_SHIFT+12)'(level) - (FADE_SHIFT+12)'(reference_level);
      if (fade_start) begin
        carrier_lock <= 1'b0;
        fade <= 1'b1;
        faded <= 1'b1;
      end
      if (gap_pending) begin
        carrier_lock <= 1'b0;
        gap <= 1'b1;
        faded <= 1'b1;
      end
      if (window_last) begin
        divide <= 1'b1;
        if (hold) begin
          hold_count <= hold_count + 1'b1;
          if (&hold_count) memory <= 1'b0;
        end else begin
          hold_count <= '0;
        end
      end
    end else begin
      if (step == 4'd0) begin
        quotient <= '0;
        saturated <= difference >= total;
      end else if (step <= 4'd10) begin
        if (doubled >= 21'(total)) begin
          difference <= 20'(doubled - 21'(total));
          quotient <= {quotient[8:0], 1'b1};
        end else begin
          difference <= doubled[19:0];
          quotient <= {quotient[8:0], 1'b0};
        end
      end else begin
        ratio <= ratio_next;
        code <= code_of(ratio_next);
        carrier_lock <= lock_next;
        if (lock_next && !carrier_lock) begin
          fade <= 1'b0;
          gap <= 1'b0;
        end
        faded <= 1'b0;
        if (lock_next && timing_lock && !hold_disable) memory <= 1'b1;
        total <= '0;
        difference <= '0;
        divide <= 1'b0;
      end
    end
  end

endmodule
