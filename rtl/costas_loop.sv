// Costas loop for QPSK
module costas_loop
  import srx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               busy,
  input  logic [3:0]         step,
  input  logic               on_time,
  input  logic signed [11:0] point_i,
  input  logic signed [11:0] point_q,
  input  logic [7:0]         gains,
  input  logic               hold,
  output logic               symbol_valid,
  output symbol_t            symbol,
  output logic signed [11:0] rotated_i,
  output logic signed [11:0] rotated_q,
  output logic signed [23:0] frequency
);

  localparam int LIMIT = 2047;
  localparam int FREQUENCY_LIMIT = 1300 << 12;

  // quarter-wave table, 511 cos(2 pi k / 256)
  function automatic logic [8:0] quarter(input logic [6:0] index);
    case (index)
      0: return 9'd511;
      1: return 9'd511;
      2: return 9'd510;
      3: return 9'd510;
      4: return 9'd509;
      5: return 9'd507;
      6: return 9'd505;
      7: return 9'd503;
      8: return 9'd501;
      9: return 9'd499;
      10: return 9'd496;
      11: return 9'd492;
      12: return 9'd489;
      13: return 9'd485;
      14: return 9'd481;
      15: return 9'd477;
      16: return 9'd472;
      17: return 9'd467;
      18: return 9'd462;
      19: return 9'd456;
      20: return 9'd451;
      21: return 9'd445;
      22: return 9'd438;
      23: return 9'd432;
      24: return 9'd425;
      25: return 9'd418;
      26: return 9'd410;
      27: return 9'd403;
      28: return 9'd395;
      29: return 9'd387;
      30: return 9'd379;
      31: return 9'd370;
      32: return 9'd361;
      33: return 9'd352;
      34: return 9'd343;
      35: return 9'd334;
      36: return 9'd324;
      37: return 9'd314;
      38: return 9'd304;
      39: return 9'd294;
      40: return 9'd284;
      41: return 9'd273;
      42: return 9'd263;
      43: return 9'd252;
      44: return 9'd241;
      45: return 9'd230;
      46: return 9'd218;
      47: return 9'd207;
      48: return 9'd196;
      49: return 9'd184;
      50: return 9'd172;
      51: return 9'd160;
      52: return 9'd148;
      53: return 9'd136;
      54: return 9'd124;
      55: return 9'd112;
      56: return 9'd100;
      57: return 9'd87;
      58: return 9'd75;
      59: return 9'd63;
      60: return 9'd50;
      61: return 9'd38;
      62: return 9'd25;
      63: return 9'd13;
      64: return 9'd0;
      default: return 9'd0;
    endcase
  endfunction

  // gate: steps 5 to 13 of each on-time strobe
  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(on_time && step >= 4'd5 && step <= 4'd13),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // look up the cosine in odd steps and the sine (the cosine a quarter turn back) in even steps
  logic [15:0] phase;
  logic [7:0] index;
  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [8:0] magnitude;
  logic       mirror;
  logic       negate;
  logic signed [9:0] table_value;

  assign index = 8'((phase + 16'd128) >> 8) - (step[0] ? 8'd0 : 8'd64);
  assign quadrant = index[7:6];
  assign offset = index[5:0];
  assign mirror = quadrant[0];
  assign negate = quadrant[0] ^ quadrant[1];
  assign magnitude = quarter(mirror ? 7'd64 - 7'(offset) : 7'(offset));
  assign table_value = negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // rotator, one multiplier over four steps: I cos, Q sin, Q cos, I sin
  logic signed [9:0] trig;
  logic signed [11:0] operand;
  logic signed [21:0] product;
  logic signed [21:0] accumulator;
  logic signed [22:0] rotated_sum;
  logic signed [13:0] rotated_scaled;
  logic signed [11:0] rotated_limited;

  assign operand = (step == 4'd7 || step == 4'd8) ? point_q : point_i;
  assign rotated_sum = (step == 4'd8) ? 23'(accumulator) + 23'(product) + 23'sd256
                                      : 23'(accumulator) - 23'(product) + 23'sd256;
  assign rotated_scaled = 14'(rotated_sum >>> 9);
  assign rotated_limited = (rotated_scaled > LIMIT) ? 12'sd2047
                         : (rotated_scaled < -LIMIT) ? -12'sd2047 : rotated_scaled[11:0];

  // soft symbol, 6 bits of the rotated point
  function automatic logic signed [5:0] quantize(input logic signed [11:0] value);
    logic signed [7:0] scaled;
    scaled = 8'((13'(value) + 13'sd16) >>> 5);
    if (scaled > 31) return 6'sd31;
    if (scaled < -31) return -6'sd31;
    return scaled[5:0];
  endfunction

  // decision-directed phase error
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;

  assign term_q = rotated_i[11] ? -14'(rotated_q) : 14'(rotated_q);
  assign term_i = rotated_q[11] ? -14'(rotated_i) : 14'(rotated_i);

  // loop filter with gains by lock state
  logic signed [13:0] error;
  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;
  logic signed [29:0] frequency_sum;
  logic signed [23:0] frequency_next;

  assign proportional_shift = gains[3:0];
  assign integral_shift = gains[7:4];
  assign frequency_sum = 30'(frequency) + (30'(error) <<< integral_shift);
  assign frequency_next = (frequency_sum > FREQUENCY_LIMIT) ? 24'(FREQUENCY_LIMIT)
                        : (frequency_sum < -FREQUENCY_LIMIT) ? -24'(FREQUENCY_LIMIT) : frequency_sum[23:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig <= '0;
      product <= '0;
      accumulator <= '0;
      rotated_i <= '0;
      rotated_q <= '0;
      symbol_valid <= 1'b0;
      symbol <= '0;
      error <= '0;
      frequency <= '0;
      phase <= '0;
    end else begin
      trig <= table_value;
      product <= operand * trig;
      unique case (step)
        4'd7, 4'd9: accumulator <= product;
        4'd8: rotated_i <= rotated_limited;
        4'd10: rotated_q <= rotated_limited;
        4'd11: begin
          symbol.i <= quantize(rotated_i);
          symbol.q <= quantize(rotated_q);
          symbol_valid <= 1'b1;
          error <= term_q - term_i;
        end
        4'd12: begin
          symbol_valid <= 1'b0;
          if (!hold) frequency <= frequency_next;
        end
        4'd13: phase <= phase + 16'(frequency >>> 12) + 16'(error >>> proportional_shift);
        default: ;
      endcase
    end
  end

endmodule
