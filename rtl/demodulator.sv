// QPSK demodulator
module demodulator
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  sample_t     sample,
  output logic        sample_pop,
  input  logic [15:0] cfg_control,
  input  logic [15:0] cfg_carrier_gain,
  input  logic [15:0] cfg_timing_gain,
  input  logic [15:0] cfg_agc_target,
  output logic        symbol_valid,
  output symbol_t     symbol,
  output logic [7:0]  symbol_phase,
  output logic [3:0]  snr_code,
  output logic        carrier_lock,
  output logic        timing_lock,
  output logic [15:0] status_snr,
  output logic [15:0] status_frequency,
  output logic [15:0] status_agc_gain
);

  // control fields
  logic [3:0] agc_step;
  logic       agc_hold;
  logic       wide_only;
  logic       hold_disable;

  assign agc_step = cfg_control[3:0];
  assign agc_hold = cfg_control[4];
  assign wide_only = cfg_control[5];
  assign hold_disable = cfg_control[6];

  // take no sample in the first cycle out of reset
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;
  end

  // sample schedule: a pop starts 16 steps, the next pop may share step 15
  logic       busy;
  logic [3:0] step;

  assign sample_pop = running && sample_valid && (!busy || step == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (sample_pop) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      if (step == 4'd15) busy <= 1'b0;
      step <= step + 4'd1;
    end
  end

  // the interpolator takes the previous sample's AGC output, so it skips the first schedule
  logic ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ready <= 1'b0;
    else if (busy && step == 4'd14) ready <= 1'b1;
  end

  // sample gap: more than 64 cycles without a sample once samples have started
  localparam int GAP_CYCLES = 64;

  logic [6:0] idle_count;
  logic       gap_pending;
  logic       gap_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count  <= '0;
      gap_pending <= 1'b0;
    end else begin
      if (sample_pop || !ready)
        idle_count <= '0;
      else if (idle_count != 7'(GAP_CYCLES))
        idle_count <= idle_count + 7'd1;
      if (idle_count == 7'(GAP_CYCLES - 1) && !sample_pop)
        gap_pending <= 1'b1;
      else if (gap_taken)
        gap_pending <= 1'b0;
    end
  end

  // symbols in the lock and SNR window
  logic       on_time;
  logic [7:0] symbol_count;
  logic       window_last;

  assign window_last = symbol_count == 8'd255;

  // gate: step 14 of each on-time strobe
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(on_time && step == 4'd14),
    .test_enable(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) symbol_count <= '0;
    else symbol_count <= symbol_count + 8'd1;
  end

  // matched filter
  logic signed [13:0] filtered_i;
  logic signed [13:0] filtered_q;

  matched_filter u_matched_filter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(sample_pop),
    .sample(sample),
    .busy(busy),
    .step(step),
    .filtered_i(filtered_i),
    .filtered_q(filtered_q)
  );

  // AGC
  logic signed [11:0] adjusted_i;
  logic signed [11:0] adjusted_q;
  logic [15:0]        gain;

  agc u_agc (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .busy(busy),
    .step(step),
    .filtered_i(filtered_i),
    .filtered_q(filtered_q),
    .target(cfg_agc_target[11:0]),
    .step_shift(agc_step),
    .hold(agc_hold),
    .adjusted_i(adjusted_i),
    .adjusted_q(adjusted_q),
    .gain(gain)
  );

  // timing recovery, tracking gains once timing is locked
  logic signed [11:0] point_i;
  logic signed [11:0] point_q;
  logic               hold;
  logic [7:0]         timing_gains;

  assign timing_gains = (timing_lock && !wide_only) ? cfg_timing_gain[15:8] : cfg_timing_gain[7:0];

  timing_recovery u_timing_recovery (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .busy(busy),
    .step(step),
    .ready(ready),
    .adjusted_i(adjusted_i),
    .adjusted_q(adjusted_q),
    .gains(timing_gains),
    .hold(hold),
    .window_last(window_last),
    .on_time(on_time),
    .phase(symbol_phase),
    .point_i(point_i),
    .point_q(point_q),
    .timing_lock(timing_lock)
  );

  // carrier loop, tracking gains once both loops are locked
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;
  logic signed [23:0] frequency;
  logic [7:0]         carrier_gains;

  assign carrier_gains = (carrier_lock && timing_lock && !wide_only) ? cfg_carrier_gain[15:8]
                                                                     : cfg_carrier_gain[7:0];

  costas_loop u_costas_loop (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .busy(busy),
    .step(step),
    .on_time(on_time),
    .point_i(point_i),
    .point_q(point_q),
    .gains(carrier_gains),
    .hold(hold),
    .symbol_valid(symbol_valid),
    .symbol(symbol),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .frequency(frequency)
  );

  // SNR estimate and carrier lock
  logic [3:0] code;
  logic [9:0] ratio;
  logic       fade;
  logic       gap;

  snr_estimator u_snr_estimator (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .busy(busy),
    .step(step),
    .on_time(on_time),
    .window_last(window_last),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .timing_lock(timing_lock),
    .hold_disable(hold_disable),
    .level(gain[15:4]),
    .gap_pending(gap_pending),
    .gap_taken(gap_taken),
    .carrier_lock(carrier_lock),
    .fade(fade),
    .gap(gap),
    .code(code),
    .ratio(ratio),
    .hold(hold)
  );

  // outputs
  assign snr_code = (carrier_lock && timing_lock) ? code : 4'd0;
  assign status_snr = {gap, fade, ratio, code};
  assign status_frequency = frequency[23:8];
  assign status_agc_gain = gain;

endmodule
