// Automatic gain control
module agc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               busy,
  input  logic [3:0]         step,
  input  logic signed [13:0] filtered_i,
  input  logic signed [13:0] filtered_q,
  input  logic [11:0]        target,
  input  logic [3:0]         step_shift,
  input  logic               hold,
  output logic signed [11:0] adjusted_i,
  output logic signed [11:0] adjusted_q,
  output logic [15:0]        gain
);

  localparam int SHIFT = 10;
  localparam int LIMIT = 2047;
  localparam logic [15:0] GAIN_MIN = 16'd2048;
  localparam logic [15:0] GAIN_RESET = 16'd8192;

  // gate: steps 13 to 15 of each sample
  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(busy && step >= 4'd13),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // one multiplier, I in step 13 and Q in step 14
  logic signed [13:0] operand;
  logic signed [16:0] product;
  logic signed [26:0] full;
  logic signed [11:0] limited;

  assign operand = (step == 4'd13) ? filtered_i : filtered_q;
  assign full = operand * $signed({1'b0, gain[15:4]});
  assign limited = (product > LIMIT) ? 12'sd2047 : (product < -LIMIT) ? -12'sd2047 : product[11:0];

  // level estimate max + min / 2 against the target, with Q taken as it is stored
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [12:0] level;
  logic [15:0] change;
  logic        lower;
  logic [16:0] moved;

  assign magnitude_i = adjusted_i[11] ? 12'(-adjusted_i) : 12'(adjusted_i);
  assign magnitude_q = limited[11] ? 12'(-limited) : 12'(limited);
  assign level = (magnitude_i >= magnitude_q) ? 13'(magnitude_i) + 13'(magnitude_q >> 1)
                                              : 13'(magnitude_q) + 13'(magnitude_i >> 1);
  assign change = gain >> step_shift;
  assign lower = level > 13'(target);
  assign moved = lower ? 17'(gain) - 17'(change) : 17'(gain) + 17'(change);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      adjusted_i <= '0;
      adjusted_q <= '0;
      gain <= GAIN_RESET;
    end else begin
      product <= 17'(full >>> SHIFT);
      if (step == 4'd14) adjusted_i <= limited;
      if (step == 4'd15) adjusted_q <= limited;
      if (step == 4'd15 && !hold) begin
        if (lower) gain <= (moved[15:0] < GAIN_MIN) ? GAIN_MIN : moved[15:0];
        else gain <= moved[16] ? 16'hffff : moved[15:0];
      end
    end
  end

endmodule
