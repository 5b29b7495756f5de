// Receiver chip testbench
module srx_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import srx_tb_pkg::*;
  import srx_transmitter_pkg::*;
  import srx_channel_pkg::*;
  import srx_monitor_pkg::*;

  // chip pins
  logic [9:0] adc_a;
  logic [9:0] adc_b;
  logic       adc_clk;
  logic       core_clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic       ring_clk;
  wire        ring_cs;
  wire        ring_di;
  wire        ring_do;
  wire        ring_irq;
  wire        out_clk;
  wire  [3:0] out_data;
  wire        out_valid;
  wire        out_sof;
  wire        out_lock;

  srx_chip dut (
    .adc_a     (adc_a),
    .adc_b     (adc_b),
    .adc_clk   (adc_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_lock  (out_lock),
    .ring_clk  (ring_clk),
    .ring_cs   (ring_cs),
    .ring_di   (ring_di),
    .ring_do   (ring_do),
    .ring_irq  (ring_irq)
  );

  srx_ring_host ring (
    .ring_clk (ring_clk),
    .ring_cs  (ring_cs),
    .ring_di  (ring_di),
    .ring_do  (ring_do),
    .ring_irq (ring_irq)
  );

  // run settings
  string          test;
  int unsigned    seed;
  int             frame_length;
  int             skew_symbols;
  int             offset_symbols;
  int             half_skews;
  bit             near_half;
  int             near_phase;
  int             return_position;
  int             skew_reads;
  int             blocked_rounds;
  real            core_period_ns;
  real            adc_scale;
  bit             adc_stopped;
  bit             signal_on;
  bit             monitor_on;
  real            watchdog_us;
  int unsigned    random_state;
  logic [15:0]    sync_config;
  string          satellite;
  string          payload_name;

  // stored stimulus and the registers that the reference models expect after it
  localparam int  STORED_SAMPLES    = 90000;
  localparam int  STORED_WORDS      = 2048;
  localparam int  STORED_BYTES      = 2048;
  localparam int  FIRST_SAMPLE_EDGE = 3;
  localparam real ADC_HOLD_NS       = 2.0;
  localparam real ADC_SETUP_NS      = 11.0;

  logic [19:0]    stimulus [STORED_SAMPLES];
  logic [15:0]    expected_words [STORED_WORDS];
  real            stored_delay_ns;
  bit             stored_on;
  int             stored_samples;
  longint         adc_edges;
  real            adc_rise_ns;
  real            adc_exact_ns;
  real            adc_edge_ns;
  bit             adc_on_core;
  real            stored_stop_ns;
  bit             adc_clock_running;
  int unsigned    garbage_state;
  logic [7:0]     stored_bytes [STORED_BYTES];
  int             stored_byte_count;
  logic [3:0]     stored_high;
  bit             stored_high_pending;

  srx_transmitter tx;
  srx_channel     channel_a;
  srx_channel     channel_b;
  srx_monitor     monitor;

  // next core_clk edge
  real core_edge_ns;

  // Run core_clk with its edges on exact multiples of half the period, so its frequency and duty cycle are
  // exact. Outside a stored-stimulus run the same process also moves adc_clk, whose edges all fall on
  // core_clk edges there, because every process that the simulator resumes costs it a pass over the chip.
  task automatic run_core_clock();
    real edge_ns;
    forever begin
      #(core_edge_ns - $realtime);
      core_clk = ~core_clk;
      edge_ns = core_edge_ns;
      core_edge_ns += core_period_ns / 2.0;
      if (adc_on_core && edge_ns == adc_edge_ns)
        step_adc_clock();
    end
  endtask

  // Return the core_clk edge nearest to a time, or with after set the first one at or after it. The falling
  // edges of adc_clk and ring_clk are moved onto it, because the chip uses only their rising edges and every
  // time step of its own costs a whole evaluation of the chip.
  function automatic real core_edge_near(real time_ns, bit after = 1'b0);
    real edge_ns;
    edge_ns = core_edge_ns;
    while (edge_ns < time_ns - (after ? 0.0 : core_period_ns / 4.0))
      edge_ns += core_period_ns / 2.0;
    return edge_ns;
  endfunction

  // Return the falling core_clk edge of the core cycle, from rising edge to rising edge, that holds a time.
  // A rising edge of adc_clk moved there keeps its order with every rising edge of core_clk, so the chip
  // behaves cycle for cycle as with the exact edge, without a time step of its own.
  function automatic real core_fall_in_cycle(real time_ns);
    real edge_ns;
    real before_ns;
    bit rising;
    edge_ns = core_edge_ns;
    before_ns = core_edge_ns;
    rising = !core_clk;
    while (!(rising && edge_ns > time_ns)) begin
      before_ns = edge_ns;
      edge_ns += core_period_ns / 2.0;
      rising = !rising;
    end
    if (before_ns == edge_ns)
      bench_fail($sformatf("no falling core_clk edge left before %0.3f ns in its cycle", time_ns));
    return before_ns;
  endfunction

  // Take adc_clk one edge on, from the core_clk process. A rising edge is moved onto the falling core_clk
  // edge of its core cycle, and a falling one onto the nearest core_clk edge. The clock stops low at the
  // first falling edge that finds adc_stopped set.
  function automatic void step_adc_clock();
    if (!adc_clk) begin
      adc_clk = 1'b1;
      adc_rise_ns = adc_exact_ns;
      adc_exact_ns += ADC_PERIOD_NS * adc_scale / 2.0;
      adc_edge_ns = core_edge_near(adc_exact_ns);
    end else begin
      adc_clk = 1'b0;
      if (adc_stopped) begin
        adc_on_core = 1'b0;
        adc_clock_running = 1'b0;
        monitor.excuse_gap();
      end else begin
        adc_exact_ns += ADC_PERIOD_NS * adc_scale / 2.0;
        adc_edge_ns = core_fall_in_cycle(adc_exact_ns);
      end
    end
  endfunction

  // Run the converter clock of a stored-stimulus run from a time until it finds adc_stopped set at a
  // falling edge, when it stops low. Its rising edges are exact, because the pin window is measured from
  // them. Each code is driven inside the pin window only, with random codes elsewhere. The window runs from
  // 11.0 ns after a rising edge to 2.0 ns after the next one, and the codes change on the first core_clk edge
  // at or after those times, so a capture on the falling edge (6.4 to 10.6 ns after the rising one) takes
  // the random codes.
  task automatic run_adc_clock(input real start_ns);
    real next_ns;
    real rise_ns;
    longint index;
    bit stopping;
    adc_clock_running = 1'b1;
    next_ns = start_ns;
    #(next_ns - $realtime);
    stopping = adc_stopped;
    while (!stopping) begin
      next_ns += ADC_PERIOD_NS * adc_scale / 2.0;
      #(next_ns - $realtime);
      adc_clk = 1'b1;
      rise_ns = $realtime;

      // count the edge and put random codes on the pins
      adc_edges++;
      index = adc_edges - FIRST_SAMPLE_EDGE + 1;
      if (adc_edges == FIRST_SAMPLE_EDGE + stored_samples + 8) begin
        adc_stopped = 1'b1;
        stored_stop_ns = $realtime;
      end
      #(core_edge_near(rise_ns + ADC_HOLD_NS, 1'b1) - $realtime);
      adc_a = 10'(xorshift(garbage_state));
      adc_b = 10'(xorshift(garbage_state));

      next_ns += ADC_PERIOD_NS * adc_scale / 2.0;
      #(core_edge_near(next_ns) - $realtime);
      adc_clk = 1'b0;
      stopping = adc_stopped;

      // put the code on the pins for the edge after next
      #(core_edge_near(rise_ns + ADC_SETUP_NS, 1'b1) - $realtime);
      if (index >= 0 && index < stored_samples)
        {adc_a, adc_b} = stimulus[index];
      else
        {adc_a, adc_b} = {10'h200, 10'h200};
    end
    adc_clock_running = 1'b0;
  endtask

  // Start adc_clk, with its first rising edge half a period from now
  task automatic start_adc_clock();
    adc_stopped = 1'b0;
    if (adc_clock_running)
      return;
    adc_clock_running = 1'b1;
    monitor.excuse_gap();
    if (stored_on) begin
      fork
        run_adc_clock($realtime);
      join_none
    end else begin
      adc_exact_ns = $realtime + ADC_PERIOD_NS * adc_scale / 2.0;
      adc_edge_ns = core_fall_in_cycle(adc_exact_ns);
      adc_on_core = 1'b1;
    end
  endtask

  // Run the ring clock
  task automatic run_ring_clock();
    real next_ns;
    next_ns = 37.0;
    #(next_ns);
    forever begin
      next_ns += RING_PERIOD_NS / 2.0;
      #((ring_clk ? core_edge_near(next_ns) : next_ns) - $realtime);
      ring_clk = ~ring_clk;
    end
  endtask

  // converter data, launched just after the edge that the chip samples with
  always @(posedge adc_clk)
    if (!stored_on) begin
      if (signal_on) begin
        adc_a <= channel_a.sample(adc_rise_ns - 3.1);
        adc_b <= channel_b.sample(adc_rise_ns - 3.1);
      end else begin
        adc_a <= 10'h200;
        adc_b <= 10'h200;
      end
    end

  // decoded bytes of the stored stimulus, taken as launched at the last rising edge of out_clk
  always @(negedge out_clk)
    if (stored_on && out_valid === 1'b1) begin
      if (stored_high_pending) begin
        if (stored_byte_count < STORED_BYTES)
          stored_bytes[stored_byte_count] = {stored_high, out_data};
        stored_byte_count++;
      end
      stored_high = out_data;
      stored_high_pending = !stored_high_pending;
    end else begin
      stored_high_pending = 1'b0;
    end

  // output port, taken as the value launched at the last rising edge
  always @(negedge out_clk)
    if (monitor_on)
      monitor.sample(out_data, out_valid, out_sof, out_lock);

  // output changes against the last rising edge of out_clk
  real        out_clk_rise_ns;
  logic       out_clk_seen;
  logic [6:0] port_seen;
  real        reset_fall_ns;
  real        lock_fall_launch_ns;

  always @(negedge rst_n)
    reset_fall_ns = $realtime;

  // Follow out_clk and the outputs in one process. An output launched at a rising edge changes in the time
  // step of that edge, after out_clk has taken its new value, so the edge is always counted first. Only
  // rst_n may change the outputs at another time.
  always @(out_clk or out_data or out_valid or out_sof or out_lock) begin
    logic [6:0] changed;
    if (out_clk === 1'b1 && out_clk_seen !== 1'b1)
      out_clk_rise_ns = $realtime;
    out_clk_seen = out_clk;
    changed = {out_data, out_valid, out_sof, out_lock} ^ port_seen;
    if (changed !== 7'b0) begin
      if (changed[0] === 1'b1 && out_lock === 1'b0)
        lock_fall_launch_ns = $realtime - out_clk_rise_ns;
      if (monitor != null && rst_n === 1'b1 && $realtime != reset_fall_ns)
        monitor.check_launch(port_names(changed), $realtime - out_clk_rise_ns, 8.0 * core_period_ns);
      port_seen = {out_data, out_valid, out_sof, out_lock};
    end
  end

  // Name the output ports in a change mask
  function automatic string port_names(input logic [6:0] changed);
    string names;
    names = "";
    if (changed[6:3] !== 4'b0)
      names = "out_data";
    if (changed[2] !== 1'b0)
      names = {names, (names == "") ? "" : ", ", "out_valid"};
    if (changed[1] !== 1'b0)
      names = {names, (names == "") ? "" : ", ", "out_sof"};
    if (changed[0] !== 1'b0)
      names = {names, (names == "") ? "" : ", ", "out_lock"};
    return names;
  endfunction

  // Assert the chip reset. Once the monitor runs, the outputs must stay 0 from 380 ns after it.
  task automatic assert_chip_reset();
    if (monitor_on && rst_n === 1'b1)
      fork
        check_reset_outputs();
      join_none
    rst_n = 1'b0;
  endtask

  // Check that the outputs are held at 0 through a chip reset
  task automatic check_reset_outputs();
    #(380.0);
    if (!rst_n && (out_valid !== 1'b0 || out_sof !== 1'b0 || out_lock !== 1'b0 || ring_irq !== 1'b0 || ring_do !== 1'b0))
      bench_fail($sformatf("outputs not reset: valid %b sof %b lock %b irq %b do %b",
                           out_valid, out_sof, out_lock, ring_irq, ring_do));
  endtask

  // End the run after its expected length in simulated time
  task automatic run_watchdog();
    while ($realtime < watchdog_us * 1000.0)
      #(10000.0);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f us", test, watchdog_us));
  endtask

  // Return a random number below a bound
  function automatic int unsigned random_below(int unsigned bound);
    return xorshift(random_state) % bound;
  endfunction

  // Read a register and reject unknown bits
  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    ring.read(address, value);
    if ($isunknown(value))
      bench_fail($sformatf("ring: read of 0x%02h gives %b", address, value));
  endtask

  // Write a register
  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    ring.write(address, value);
  endtask

  // Read a register and compare the masked bits
  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                           what, address, value, expected, mask));
  endtask

  // Show the receiver state
  task automatic show_status(input string what);
    logic [15:0] status;
    logic [15:0] sync_status;
    logic [15:0] skew;
    reg_read(REG_STATUS, status);
    reg_read(REG_SYNC_STATUS, sync_status);
    reg_read(REG_SKEW, skew);
    $display("%s: STATUS 0x%04h SYNC_STATUS 0x%04h SKEW %0d at %0.1f us",
             what, status, sync_status, $signed(skew), $realtime / 1000.0);
  endtask

  // Wait for exact frames from the output port
  task automatic wait_frames(input int count, input real timeout_us, input string what);
    int target;
    real limit_ns;
    target = monitor.frames_exact + count;
    limit_ns = $realtime + timeout_us * 1000.0;
    while (monitor.frames_exact < target) begin
      if ($realtime > limit_ns) begin
        show_status(what);
        bench_fail($sformatf("%s: %0d exact frames not seen within %0.0f us (%0d exact in all)",
                             what, count, timeout_us, monitor.frames_exact));
      end
      #(2000.0);
    end
  endtask

  // Wait for a number of symbol periods
  task automatic wait_symbols(input real symbols);
    #(symbols * SAMPLES_PER_SYMBOL * ADC_PERIOD_NS);
  endtask

  // Wait for STATUS bits to be set, polling the ring
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] expected, input real timeout_us,
                             input string what);
    logic [15:0] status;
    real limit_ns;
    limit_ns = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == expected)
        break;
      if ($realtime > limit_ns)
        bench_fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h under 0x%04h within %0.0f us",
                             what, status, expected, mask, timeout_us));
      #(5000.0);
    end
  endtask

  // Set frame length and front-end configuration under both soft resets, then SYNC_CONFIG if the run
  // needs another value. SYNC_CONFIG is written after the release so that the release comes at the same
  // time in every run: one ring frame later, the first unique word after lock is missed and acquisition
  // takes a frame longer.
  task automatic configure(input logic [15:0] fe_config);
    reg_write(REG_CTRL, CTRL_DP_RESET | CTRL_FE_RESET);
    reg_write(REG_FRAME_LENGTH, 16'(frame_length));
    reg_write(REG_FE_CONFIG, fe_config);
    reg_expect(REG_FRAME_LENGTH, 16'(frame_length), 16'h7FFF, "configure");
    reg_expect(REG_FE_CONFIG, fe_config, 16'h0007, "configure");
    reg_write(REG_CTRL, 16'h0000);
    if (sync_config != SYNC_CONFIG_RESET)
      reg_write(REG_SYNC_CONFIG, sync_config);
  endtask

  // Hold the chip reset for a time, then wait until the ring is served
  task automatic chip_reset(input real low_ns);
    assert_chip_reset();
    #(low_ns);
    @(posedge ring_clk);
    #(5.0);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  // Start the chip and the receiver
  task automatic power_on(input logic [15:0] fe_config);
    $display("power on: frame length %0d, %0d bytes a frame", frame_length, frame_bytes(frame_length));
    chip_reset(1000.0);
    monitor_on = 1'b1;
    ring.check_do = 1'b1;
    configure(fe_config);
  endtask

  // Check the error flags at the end of a reception run
  task automatic check_flags(input string what);
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h0018, {what, ": no FIFO or output overflow"});
    reg_expect(REG_FE_STATUS, 16'h0000, 16'h0003, {what, ": sample FIFOs"});
    reg_expect(REG_OUT_STATUS, 16'h0000, 16'h0001, {what, ": byte FIFO"});
  endtask

  // Pass the run
  task automatic finish_run();
    $display("port timing: latest output change %0.2f ns after a rising edge of out_clk, limit %0.2f ns",
             monitor.latest_launch_ns, LAUNCH_LIMIT * 8.0 * core_period_ns);
    $display("summary: %0d exact frames, %0d cut, %0d tolerated, %0d bit errors counted, %0d tolerated, %0d bytes, largest byte gap %0.1f us, %0.1f us",
             monitor.frames_exact, monitor.frames_truncated, monitor.frames_tolerated, monitor.bit_errors,
             monitor.tolerated_bit_errors, monitor.bytes_seen, monitor.largest_gap_ns / 1000.0, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  endtask

  // Place both satellites on the air from the start; positive skew makes B trail A. The trailing one
  // reaches its first frame start about 600 symbols in, when its demodulator can first be locked, so
  // acquisition does not wait a whole frame for the next unique word.
  task automatic place_satellites(input int skew);
    longint start;
    start = frame_length - ACQUISITION_SYMBOLS % frame_length;
    channel_a.delay_samples = 700 - (start + ((skew > 0) ? skew : 0)) * SAMPLES_PER_SYMBOL;
    channel_b.delay_samples = 711 - (start + ((skew < 0) ? -skew : 0)) * SAMPLES_PER_SYMBOL;
  endtask

  localparam int ACQUISITION_SYMBOLS = 600;

  // Return A minus B of the placed delays in symbols
  function automatic real placed_skew();
    return (real'(channel_a.delay_samples - channel_b.delay_samples) + channel_a.delay_fraction
            - channel_b.delay_fraction) / SAMPLES_PER_SYMBOL;
  endfunction

  // Check SKEW against the placed delays
  task automatic check_skew(input string what);
    logic [15:0] value;
    int expected;
    expected = int'($floor(placed_skew() + 0.5));
    reg_read(REG_SKEW, value);
    $display("%s: SKEW reads %0d, placed %0d, at %0.1f us", what, $signed(value), expected, $realtime / 1000.0);
    if ($signed(value) - expected > 1 || expected - $signed(value) > 1)
      bench_fail($sformatf("%s: SKEW reads %0d, expected %0d", what, $signed(value), expected));
  endtask

  // Apply a soft reset as two back-to-back ring frames
  task automatic soft_reset(input logic [15:0] bits, input string what);
    real set_ns;
    monitor.disturb(bits[1]);
    reg_write(REG_CTRL, bits);
    monitor.disturb(bits[1]);
    set_ns = ring.last_edge_ns;
    if (bits[0])
      monitor.quiet = 1'b1;
    reg_write(REG_CTRL, 16'h0000);
    monitor.quiet = 1'b0;
    $display("%s: CTRL 0x%04h held %0.2f us", what, bits, (ring.last_edge_ns - set_ns) / 1000.0);
  endtask

  // Ramp a satellite's gain over a number of symbols
  task automatic ramp_gain(input srx_channel channel, input real target, input real symbols);
    real start;
    int steps;
    start = channel.gain;
    steps = int'(symbols / 4.0) + 1;
    for (int n = 1; n <= steps; n++) begin
      wait_symbols(4.0);
      channel.gain = start + (target - start) * n / steps;
    end
  endtask

  // Place the 32nd edge of a ring write a number of converter cycles after a reference, plus a fraction
  task automatic write_at(input logic [6:0] address, input logic [15:0] value, input real reference_ns,
                          input int cycle, input real fraction);
    real period;
    real end_ns;
    real phase;
    period = ADC_PERIOD_NS * adc_scale;
    forever begin
      @(posedge ring_clk);
      end_ns = $realtime + 32.0 * RING_PERIOD_NS;
      phase = (end_ns - reference_ns) / period;
      phase = phase - 9.0 * $floor(phase / 9.0);
      if (phase >= cycle + fraction && phase < cycle + fraction + 0.45)
        break;
    end
    ring.ready_ns = $realtime;
    #(0.0);
    reg_write(address, value);
  endtask

  // Return the duration of a frame in us
  function automatic real frame_us();
    return frame_length * SAMPLES_PER_SYMBOL * ADC_PERIOD_NS / 1000.0;
  endfunction

  // Runs that stop the samples drop a shifted stream after two missed unique words instead of four.
  localparam logic [15:0] SYNC_CONFIG_TWO_MISSES = 16'h120C;

  // replace_pairs needs each stream to drop at its first missed unique word.
  localparam logic [15:0] SYNC_CONFIG_ONE_MISS = 16'h110C;

  // near_half_blocked keeps a blocked satellite's frame lock through 15 missed unique words.
  localparam logic [15:0] SYNC_CONFIG_FIFTEEN_MISSES = 16'h1F0C;

  // Per-run frame length, skew, synchronizer setting and watchdog
  function automatic void run_defaults();
    int length;
    int skew;
    real frames;
    case (test)
      "workload":     begin length = 576;   skew = -25;    frames = 20; end
      "bist":         begin length = 288;   skew = 40;     frames = 12; end
      "ring":         begin length = 288;   skew = 0;      frames = 24; end
      "resets_min":   begin length = 288;   skew = 20;     frames = 70; end
      "skew":         begin length = 2032;  skew = 1000;   frames = 7; end
      "skew_reads":   begin length = 288;   skew = 40;     frames = 12 + skew_reads * 0.022; end
      "loss":         begin length = 288;   skew = 40;     frames = 26; end
      "blockage":     begin length = 2032;  skew = -1000;  frames = 8; end
      "adc_fast":     begin length = 288;   skew = 60;     frames = offset_symbols / 288 + 22; end
      "adc_slow":     begin length = 288;   skew = -60;    frames = offset_symbols / 288 + 14; end
      "fifo_resets":  begin length = 288;   skew = 15;     frames = 120; end
      "fade":         begin length = 288;   skew = -100;   frames = 12; end
      "skew_max":     begin length = 20368; skew = 10168;  frames = 7; end
      "end_slips":    begin length = 288;   skew = 40;     frames = 400; end
      "replace_pairs": begin length = 288;  skew = -5;     frames = 12; end
      "out_port_reset": begin length = 288; skew = 40;     frames = 150; end
      "late_placement": begin length = 640; skew = 297;    frames = 80; end
      "skew_half":    begin length = 1056;  skew = -528;   frames = 50; end
      "alone_slips":  begin length = 544;   skew = 40;     frames = 240; end
      "near_half_noise", "near_half_fraction":
                      begin length = 288;   skew = 144;    frames = 240; end
      "near_half_same", "near_half_fixed", "near_half_fixed_close", "near_half_held", "near_half_margin":
                      begin length = 544;   skew = 272;    frames = 300; end
      "both_return":  begin length = 640;   skew = (satellite == "B") ? -212 : 212; frames = 100; end
      "near_half_blocked":
                      begin length = 544;   skew = 272;    frames = 12; end
      default:        bench_fail($sformatf("unknown run %s", test));
    endcase
    if (sync_config == 16'h0000)
      case (test)
        "adc_fast", "fifo_resets": sync_config = SYNC_CONFIG_TWO_MISSES;
        "replace_pairs", "both_return": sync_config = SYNC_CONFIG_ONE_MISS;
        "near_half_blocked":       sync_config = SYNC_CONFIG_FIFTEEN_MISSES;
        default:                   sync_config = SYNC_CONFIG_RESET;
      endcase
    if (frame_length == 0)
      frame_length = length;
    if (skew_symbols == 0)
      skew_symbols = skew;
    watchdog_us = frames * frame_length * SAMPLES_PER_SYMBOL * ADC_PERIOD_NS / 1000.0 + 2000.0;
  endfunction

  // The decode rate is fitted over at least this many symbols, whatever the frame length.
  localparam int RATE_WINDOW_SYMBOLS = 4000;

  // Sustained decode of both satellites and the throughput figure
  task automatic run_workload();
    logic [15:0] value;
    real cycles;
    int bytes_before;
    int bytes_after;
    int misses_a;
    int misses_b;
    int rate_frames;

    rate_frames = (RATE_WINDOW_SYMBOLS + frame_length - 1) / frame_length;
    power_on(16'h0000);
    wait_frames(1, 12 * frame_us(), "workload: acquisition");
    wait_status(16'h008F, 16'h008F, 3 * frame_us(), "workload: both satellites locked");
    reg_expect(REG_DEMOD_A + DEMOD_STATUS, 16'h0003, 16'h0003, "workload: demodulator A locked");
    reg_expect(REG_DEMOD_B + DEMOD_STATUS, 16'h0003, 16'h0003, "workload: demodulator B locked");
    reg_expect(REG_IRQ_STATUS, 16'h0003, 16'h0003, "workload: lock changes raised");
    check_skew("workload");

    // throughput over a window of frames
    $display("workload: measuring the decode rate");
    reg_read(REG_UW_MISSES_A, value);
    misses_a = value;
    reg_read(REG_UW_MISSES_B, value);
    misses_b = value;
    wait_frames(1, 2 * frame_us(), "workload: start of the window");
    monitor.start_rate();
    $display("FIGURE decode_start_ns %0.0f", $realtime);
    wait_frames(rate_frames, (rate_frames + 2) * frame_us(), "workload: sustained decode");
    $display("FIGURE decode_end_ns %0.0f", $realtime);
    cycles = monitor.byte_period_ns() * frame_bytes(frame_length) / frame_length / core_period_ns;
    $display("FIGURE cycles_per_symbol %0.3f", cycles);
    if (cycles > 72.4)
      bench_fail($sformatf("workload: %0.3f core cycles a symbol, limit 72.4", cycles));
    reg_expect(REG_UW_MISSES_A, 16'(misses_a), 16'hFFFF, "workload: no unique word of A missed");
    reg_expect(REG_UW_MISSES_B, 16'(misses_b), 16'hFFFF, "workload: no unique word of B missed");
    reg_expect(REG_SYNC_STATUS, 16'h00C3, 16'h00C3, "workload: both streams locked and confirmed");

    // byte counter against the port
    bytes_before = monitor.bytes_seen;
    reg_read(REG_BYTE_COUNT, value);
    bytes_after = monitor.bytes_seen;
    $display("workload: BYTE_COUNT %0d, port %0d to %0d", value, bytes_before, bytes_after);
    if (16'(value - 16'(bytes_before - 1)) > 16'(bytes_after - bytes_before + 2))
      bench_fail($sformatf("workload: BYTE_COUNT %0d, port saw %0d to %0d bytes", value, bytes_before, bytes_after));

    // each satellite alone through the combiner
    reg_write(REG_COMBINER, 16'h0001);
    $display("workload: combiner on satellite A");
    wait_frames(1, 3 * frame_us(), "workload: satellite A alone");
    reg_write(REG_COMBINER, 16'h0002);
    $display("workload: combiner on satellite B");
    wait_frames(1, 3 * frame_us(), "workload: satellite B alone");
    reg_write(REG_COMBINER, 16'h0000);

    // output disabled for a frame
    $display("workload: output port disabled");
    reg_write(REG_OUT_CONFIG, 16'h0000);
    monitor.restart();
    #(1000.0);
    monitor.quiet = 1'b1;
    #(frame_us() * 500.0);
    monitor.quiet = 1'b0;
    reg_write(REG_OUT_CONFIG, 16'h0001);
    wait_frames(1, 3 * frame_us(), "workload: output enabled again");

    check_flags("workload");
    finish_run();
  endtask

  // Poll BIST_STATUS until the run ends and return the time
  task automatic wait_bist(input real timeout_us, output real done_ns);
    logic [15:0] value;
    real limit_ns;
    limit_ns = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(REG_BIST_STATUS, value);
      if (!value[0])
        break;
      if ($realtime > limit_ns)
        bench_fail($sformatf("bist: still busy after %0.0f us", timeout_us));
    end
    done_ns = ring.last_edge_ns;
  endtask

  // self-test length, from the 32nd edge of the starting write to the rise of ring_irq
  localparam real BIST_IRQ_MIN_US = 43.3;
  localparam real BIST_IRQ_MAX_US = 44.0;

  // time of the last rise of ring_irq
  real irq_rise_ns;
  always @(posedge ring_irq)
    irq_rise_ns = $realtime;

  // Check the self-test length from the end of the starting write to the rise of ring_irq
  task automatic check_bist_length(input real start_ns, input string what);
    real length_us;
    length_us = (irq_rise_ns - start_ns) / 1000.0;
    $display("%s: ring_irq rose %0.2f us after the starting write", what, length_us);
    if (irq_rise_ns < start_ns || length_us < BIST_IRQ_MIN_US || length_us > BIST_IRQ_MAX_US)
      bench_fail($sformatf("%s: ring_irq rose %0.2f us after the starting write, expected %0.1f to %0.1f us",
                           what, length_us, BIST_IRQ_MIN_US, BIST_IRQ_MAX_US));
  endtask

  // A trailing satellite placed more than this many symbols behind ends the frame under way early, except in
  // the first data symbols of the first frame decoded after a datapath reset, which is held and sent whole
  // (interface chapter, Output port).
  localparam int    HELD_BEHIND_SYMBOLS = 32;
  localparam int    HELD_DATA_SYMBOLS   = 234;

  // datapath resets that bist adds when neither acquisition after a self-test held its first frame
  localparam int    HELD_RESETS         = 8;

  // Time both frame locks after a datapath reset and judge the first frame decoded, the one whose unique word
  // gave the first lock. Positions are taken at the converter and each lock at the end of the read that shows
  // it. Both come late, so a late reading can only leave a held frame unjudged.
  task automatic check_first_frame(input real timeout_us, input string what, output bit judged);
    logic [15:0] status;
    srx_channel first;
    srx_channel second;
    real lock_ns [2];
    real limit_ns;
    real behind;
    longint frame;
    longint position;

    // time both frame locks
    judged = 1'b0;
    lock_ns = '{-1.0, -1.0};
    limit_ns = $realtime + timeout_us * 1000.0;
    while (lock_ns[0] < 0.0 || lock_ns[1] < 0.0) begin
      reg_read(REG_STATUS, status);
      for (int n = 0; n < 2; n++)
        if (lock_ns[n] < 0.0 && status[ST_FRAME_LOCK_A + n])
          lock_ns[n] = ring.last_edge_ns;
      if ($realtime > limit_ns)
        bench_fail($sformatf("%s: STATUS 0x%04h, both frame locks not seen within %0.0f us", what, status, timeout_us));
    end
    if (lock_ns[0] == lock_ns[1]) begin
      $display("%s: both frame locks seen in one read at %0.1f us, first frame not judged", what, lock_ns[0] / 1000.0);
      return;
    end

    // position of the first satellite's frame when the second locked
    first = (lock_ns[0] < lock_ns[1]) ? channel_a : channel_b;
    second = (lock_ns[0] < lock_ns[1]) ? channel_b : channel_a;
    frame = first.symbol_at(lock_ns[first == channel_b] - 3.1) / frame_length;
    position = first.symbol_at(lock_ns[second == channel_b] - 3.1) - frame * frame_length;
    behind = (real'(second.delay_samples - first.delay_samples) + second.delay_fraction - first.delay_fraction)
             / SAMPLES_PER_SYMBOL;
    $display("%s: %s locked first in frame %0d, %s %0.2f symbols behind locked at position %0d", what, first.name,
             frame, second.name, behind, position);
    if (behind <= HELD_BEHIND_SYMBOLS || position >= 32 + HELD_DATA_SYMBOLS) begin
      $display("%s: frame %0d not held, not judged", what, frame);
      return;
    end

    // the held frame leaves whole, first after the reset
    limit_ns = $realtime + 3 * frame_us() * 1000.0;
    while (monitor.last_frame < frame) begin
      if ($realtime > limit_ns)
        bench_fail($sformatf("%s: frame %0d, held for %s, not sent within %0.0f us", what, frame, second.name,
                             3 * frame_us()));
      #(1000.0);
    end
    if (monitor.last_frame != frame)
      bench_fail($sformatf("%s: frame %0d, held for %s placed at position %0d, not sent, frame %0d came first", what,
                           frame, second.name, position, monitor.last_frame));
    else if (!monitor.last_complete)
      bench_fail($sformatf("%s: frame %0d, held for %s placed at position %0d, cut after %0d bytes", what, frame,
                           second.name, position, monitor.last_cut_bytes));
    else begin
      judged = 1'b1;
      $display("%s: frame %0d held for %s and sent whole", what, frame, second.name);
    end
  endtask

  // Memory self-test, idle and during reception
  task automatic run_bist();
    real start_ns;
    real done_ns;
    bit reached;
    bit judged;
    int held;

    power_on(16'h0000);
    reg_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_BIST_DONE);
    if (ring_irq !== 1'b0)
      bench_fail("bist: ring_irq high before the run");

    // self-test, with a second start while busy
    $display("bist: start");
    reg_write(REG_BIST_CONTROL, 16'h0001);
    start_ns = ring.last_edge_ns;
    $display("FIGURE bist_start_ns %0.0f", start_ns);
    reg_expect(REG_BIST_STATUS, 16'h0001, 16'h0001, "bist: busy");
    reg_expect(REG_STATUS, 16'h0030, 16'h0030, "bist: BIST_BUSY and DP_IN_RESET");
    reg_write(REG_BIST_CONTROL, 16'h0001);
    wait_bist(400.0, done_ns);
    $display("bist: finished after %0.1f us (%0.0f core cycles)", (done_ns - start_ns) / 1000.0,
             (done_ns - start_ns) / core_period_ns);
    if (done_ns - start_ns > 7000.0 * core_period_ns)
      bench_fail("bist: the run took over 7,000 core cycles; a start while busy may have restarted it");
    reg_expect(REG_BIST_STATUS, 16'h0006, 16'h0007, "bist: done and pass");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'h03FF, "bist: no failing SRAM");
    reg_expect(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE, 16'h0001 << IRQ_BIST_DONE, "bist: BIST_DONE raised");
    if (ring_irq !== 1'b1)
      bench_fail("bist: ring_irq low with BIST_DONE enabled and raised");
    check_bist_length(start_ns, "bist");
    $display("FIGURE bist_end_ns %0.0f", irq_rise_ns);
    reg_write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
    ring.wait_irq(1'b0, 2, reached);
    if (!reached)
      bench_fail("bist: ring_irq still high four cycles after BIST_DONE was cleared");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h0001 << IRQ_BIST_DONE, "bist: BIST_DONE cleared");

    // self-test in mid-reception
    check_first_frame(12 * frame_us(), "bist: acquisition", judged);
    held = judged;
    if (!judged)
      wait_frames(1, 12 * frame_us(), "bist: acquisition");
    wait_symbols(random_below(frame_length));
    $display("bist: start during reception");
    monitor.lock_low_seen = 1'b0;
    monitor.disturb(1'b0);
    reg_write(REG_BIST_CONTROL, 16'h0001);
    start_ns = ring.last_edge_ns;
    #(1000.0);
    monitor.quiet = 1'b1;
    wait_bist(400.0, done_ns);
    monitor.quiet = 1'b0;
    $display("bist: finished after %0.1f us", (done_ns - start_ns) / 1000.0);
    if (!monitor.lock_low_seen)
      bench_fail("bist: out_lock did not fall during the self-test");
    reg_expect(REG_BIST_STATUS, 16'h0006, 16'h0007, "bist: done and pass during reception");
    reg_expect(REG_BIST_FAIL, 16'h0000, 16'h03FF, "bist: no failing SRAM during reception");
    if (ring_irq !== 1'b1)
      bench_fail("bist: ring_irq low after the second run");
    check_bist_length(start_ns, "bist: during reception");
    reg_write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
    check_first_frame(12 * frame_us(), "bist: reacquisition", judged);
    held += judged;
    if (!judged)
      wait_frames(1, 12 * frame_us(), "bist: reacquisition");

    // When the demodulators lock between the two unique words, the trailing satellite locks first and nothing
    // is held. Reset the datapath at other points of a frame until one acquisition holds its first frame.
    for (int attempt = 0; held == 0 && attempt < HELD_RESETS; attempt++) begin
      wait_symbols(random_below(frame_length));
      soft_reset(CTRL_DP_RESET, "bist: datapath reset");
      check_first_frame(12 * frame_us(), "bist: after the datapath reset", judged);
      held += judged;
      if (!judged)
        wait_frames(1, 12 * frame_us(), "bist: after the datapath reset");
    end
    if (held == 0)
      bench_fail($sformatf("bist: no first frame held in %0d acquisitions", HELD_RESETS + 2));
    $display("bist: acquisitions that held their first frame and sent it whole: %0d", held);
    check_flags("bist");
    finish_run();
  endtask

  // Check that a read-write register holds what is written, under its field mask
  task automatic check_rw(input logic [6:0] address, input logic [15:0] mask, input string name);
    logic [15:0] patterns [4];
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    foreach (patterns[n]) begin
      reg_write(address, patterns[n]);
      reg_expect(address, patterns[n] & mask, 16'hFFFF, {"ring: read-back of ", name});
    end
  endtask

  // Check a register whose fields the map leaves to the unit, and restore it
  task automatic check_rw_unknown(input logic [6:0] address, input string name);
    logic [15:0] saved;
    logic [15:0] mask;
    reg_read(address, saved);
    reg_write(address, 16'hFFFF);
    reg_read(address, mask);
    if (mask == 16'h0000)
      bench_fail($sformatf("ring: %s (0x%02h) holds no written bit", name, address));
    reg_write(address, 16'h0000);
    reg_expect(address, 16'h0000, 16'hFFFF, {"ring: clear of ", name});
    reg_write(address, 16'hA5A5);
    reg_expect(address, 16'hA5A5 & mask, 16'hFFFF, {"ring: read-back of ", name});
    reg_write(address, 16'h5A5A);
    reg_expect(address, 16'h5A5A & mask, 16'hFFFF, {"ring: read-back of ", name});
    reg_write(address, saved);
    reg_expect(address, saved, 16'hFFFF, {"ring: restore of ", name});
    $display("ring: %s holds bits 0x%04h, reset value 0x%04h", name, mask, saved);
  endtask

  // Register access, cut frames, unmapped addresses and the interrupt
  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] unused;
    logic [6:0] address;
    bit reached;
    int unmapped;

    // stored stimulus with default settings, from the first reset
    signal_on = 1'b0;
    run_stored("defaults");

    chip_reset(1000.0);
    monitor_on = 1'b1;

    // reset values
    $display("ring: reset values");
    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "ring: CTRL");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "ring: IRQ_ENABLE");
    reg_expect(REG_FE_CONFIG, 16'h0000, 16'hFFFF, "ring: FE_CONFIG");
    reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, 16'hFFFF, "ring: CHIP_ID");
    reg_expect(REG_VERSION, VERSION_VALUE, 16'hFFFF, "ring: VERSION");
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, "ring: STATUS");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "ring: IRQ_STATUS");
    reg_expect(REG_FE_STATUS, 16'h0000, 16'hFFFF, "ring: FE_STATUS");
    reg_expect(REG_FRAME_LENGTH, 16'(FRAME_LENGTH_RESET), 16'hFFFF, "ring: FRAME_LENGTH");
    reg_expect(REG_COMBINER, 16'h0000, 16'hFFFF, "ring: COMBINER");
    reg_expect(REG_OUT_CONFIG, 16'h0001, 16'hFFFF, "ring: OUT_CONFIG");
    reg_expect(REG_OUT_STATUS, 16'h0000, 16'hFFFF, "ring: OUT_STATUS");
    reg_expect(REG_BYTE_COUNT, 16'h0000, 16'hFFFF, "ring: BYTE_COUNT");
    reg_expect(REG_BIST_CONTROL, 16'h0000, 16'hFFFF, "ring: BIST_CONTROL");
    reg_expect(REG_BIST_STATUS, 16'h0000, 16'h0003, "ring: BIST_STATUS");
    reg_expect(REG_SYNC_STATUS, 16'h0000, 16'h0003, "ring: SYNC_STATUS");

    // read-only registers ignore writes
    $display("ring: read-only registers");
    reg_write(REG_CHIP_ID, 16'h0000);
    reg_write(REG_VERSION, 16'hFFFF);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_FE_STATUS, 16'hFFFF);
    reg_write(REG_BYTE_COUNT, 16'h1234);
    reg_write(REG_BIST_STATUS, 16'hFFFF);
    reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, 16'hFFFF, "ring: CHIP_ID after a write");
    reg_expect(REG_VERSION, VERSION_VALUE, 16'hFFFF, "ring: VERSION after a write");
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, "ring: STATUS after a write");
    reg_expect(REG_FE_STATUS, 16'h0000, 16'hFFFF, "ring: FE_STATUS after a write");
    reg_expect(REG_BYTE_COUNT, 16'h0000, 16'hFFFF, "ring: BYTE_COUNT after a write");

    // read-write registers
    $display("ring: read-write registers");
    check_rw(REG_IRQ_ENABLE, 16'h003F, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    reg_write(REG_CTRL, CTRL_DP_RESET);
    reg_expect(REG_STATUS, 16'h0020, 16'h0060, "ring: DP_IN_RESET alone");
    reg_write(REG_CTRL, CTRL_FE_RESET);
    reg_expect(REG_STATUS, 16'h0040, 16'h0060, "ring: FE_IN_RESET alone");
    check_rw(REG_CTRL, 16'h0003, "CTRL");
    reg_write(REG_CTRL, CTRL_DP_RESET);
    check_rw(REG_FRAME_LENGTH, 16'h7FFF, "FRAME_LENGTH");
    reg_write(REG_FRAME_LENGTH, 16'(FRAME_LENGTH_RESET));
    reg_write(REG_CTRL, 16'h0000);
    reg_expect(REG_STATUS, 16'h0000, 16'h0060, "ring: both soft resets released");
    foreach (patterns_combiner[n]) begin
      reg_write(REG_COMBINER, patterns_combiner[n]);
      reg_expect(REG_COMBINER, patterns_combiner[n] & 16'h000F, 16'hFFFF, "ring: read-back of COMBINER");
    end
    check_rw(REG_OUT_CONFIG, 16'h0001, "OUT_CONFIG");
    reg_write(REG_OUT_CONFIG, 16'h0001);
    for (int node = 1; node <= 2; node++)
      for (int index = 0; index < 4; index++)
        check_rw_unknown(7'(node * 16 + index), $sformatf("demodulator %0d register %0d", node, index));
    check_rw_unknown(REG_SYNC_CONFIG, "SYNC_CONFIG");

    // unmapped addresses read 0 and ignore writes
    $display("ring: unmapped addresses");
    unmapped = 0;
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (mapped(address))
        continue;
      reg_write(address, 16'hFFFF);
      reg_expect(address, 16'h0000, 16'hFFFF, $sformatf("ring: unmapped 0x%02h", address));
      unmapped++;
    end
    $display("ring: %0d unmapped addresses read 0", unmapped);
    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "ring: CTRL after unmapped writes");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "ring: IRQ_ENABLE after unmapped writes");
    reg_expect(REG_FRAME_LENGTH, 16'(FRAME_LENGTH_RESET), 16'hFFFF, "ring: FRAME_LENGTH after unmapped writes");
    reg_expect(REG_COMBINER, 16'h0001, 16'hFFFF, "ring: COMBINER after unmapped writes");
    reg_expect(REG_OUT_CONFIG, 16'h0001, 16'hFFFF, "ring: OUT_CONFIG after unmapped writes");
    reg_expect(REG_BIST_CONTROL, 16'h0000, 16'h0001, "ring: BIST_CONTROL after unmapped writes");

    // frames cut short
    $display("ring: frames cut short");
    foreach (cut_lengths[n]) begin
      ring.transfer(1'b1, REG_COMBINER, 16'h0002, unused, cut_lengths[n]);
      ring.transfer(1'b1, REG_CTRL, CTRL_DP_RESET, unused, cut_lengths[n]);
      ring.transfer(1'b0, REG_CHIP_ID, 16'h0000, unused, cut_lengths[n]);
      reg_expect(REG_COMBINER, 16'h0001, 16'hFFFF, $sformatf("ring: write cut after %0d bits", cut_lengths[n]));
    end
    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "ring: CTRL after cut writes");
    reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, 16'hFFFF, "ring: read after cut reads");

    // back-to-back frames with the shortest gap
    $display("ring: back-to-back frames");
    for (int n = 0; n < 8; n++) begin
      reg_write(REG_IRQ_ENABLE, 16'(n * 7));
      reg_expect(REG_IRQ_ENABLE, 16'(n * 7) & 16'h003F, 16'hFFFF, "ring: back-to-back write and read");
    end
    for (int n = 0; n < 4; n++)
      reg_write(REG_COMBINER, 16'(n % 3));
    reg_expect(REG_COMBINER, 16'h0000, 16'hFFFF, "ring: last of four back-to-back writes");
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // configuration error and the interrupt
    $display("ring: FE_CONFIG outside a front-end reset, ring_irq");
    reg_write(REG_FE_CONFIG, 16'h0007);
    reg_expect(REG_FE_CONFIG, 16'h0000, 16'hFFFF, "ring: FE_CONFIG write without FE_RESET ignored");
    reg_expect(REG_IRQ_STATUS, 16'h0020, 16'hFFFF, "ring: CONFIG_ERROR raised");
    ring.wait_irq(1'b1, 4, reached);
    if (reached)
      bench_fail("ring: ring_irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 16'h0001 << IRQ_CONFIG_ERROR);
    ring.wait_irq(1'b1, 2, reached);
    if (!reached)
      bench_fail("ring: ring_irq not high four cycles after CONFIG_ERROR was enabled");
    reg_write(REG_IRQ_ENABLE, 16'h001F);
    ring.wait_irq(1'b0, 2, reached);
    if (!reached)
      bench_fail("ring: ring_irq not low four cycles after CONFIG_ERROR was masked");
    reg_write(REG_IRQ_ENABLE, 16'h003F);
    ring.wait_irq(1'b1, 2, reached);
    if (!reached)
      bench_fail("ring: ring_irq not high after CONFIG_ERROR was enabled again");
    reg_write(REG_IRQ_STATUS, 16'h001F);
    reg_expect(REG_IRQ_STATUS, 16'h0020, 16'hFFFF, "ring: writing 1 to other bits keeps CONFIG_ERROR");
    if (ring_irq !== 1'b1)
      bench_fail("ring: ring_irq fell on a write to other status bits");
    reg_write(REG_IRQ_STATUS, 16'h0020);
    ring.wait_irq(1'b0, 2, reached);
    if (!reached)
      bench_fail("ring: ring_irq not low four cycles after CONFIG_ERROR was cleared");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "ring: CONFIG_ERROR cleared");

    // FE_CONFIG under FE_RESET
    reg_write(REG_CTRL, CTRL_FE_RESET);
    reg_write(REG_FE_CONFIG, 16'h0005);
    reg_expect(REG_FE_CONFIG, 16'h0005, 16'hFFFF, "ring: FE_CONFIG written under FE_RESET");
    reg_write(REG_FE_CONFIG, 16'hFFFA);
    reg_expect(REG_FE_CONFIG, 16'h0002, 16'hFFFF, "ring: FE_CONFIG reserved bits");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "ring: no CONFIG_ERROR under FE_RESET");
    reg_write(REG_CTRL, 16'h0000);
    reg_write(REG_FE_CONFIG, 16'h0000);
    reg_expect(REG_FE_CONFIG, 16'h0002, 16'hFFFF, "ring: FE_CONFIG kept after FE_RESET");
    if (ring_irq !== 1'b1)
      bench_fail("ring: ring_irq low after a second configuration error");
    reg_write(REG_IRQ_STATUS, 16'h0020);
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // frames during a chip reset are ignored
    $display("ring: access during a chip reset");
    assert_chip_reset();
    #(400.0);
    reg_write(REG_IRQ_ENABLE, 16'h003F);
    reg_read(REG_CHIP_ID, value);
    if (value !== 16'h0000)
      bench_fail($sformatf("ring: read during a chip reset gives 0x%04h", value));
    @(posedge ring_clk);
    #(5.0);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "ring: write during a chip reset ignored");
    reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, 16'hFFFF, "ring: CHIP_ID after a chip reset");
    reg_expect(REG_FE_CONFIG, 16'h0000, 16'hFFFF, "ring: FE_CONFIG after a chip reset");
    reg_expect(REG_COMBINER, 16'h0000, 16'hFFFF, "ring: COMBINER after a chip reset");
    $display("ring: %0d frames", ring.frames);

    // stored stimulus with other settings
    run_stored("tuned");
    finish_run();
  endtask

  // Run the stored stimulus from a chip reset and compare the frozen status with the models
  task automatic run_stored(input string name);
    string path;
    int errors;
    int expected_bytes;
    logic [15:0] value;
    logic [6:0] status_address [15];
    string status_name [15];

    status_address = '{REG_DEMOD_A + 4, REG_DEMOD_A + 5, REG_DEMOD_A + 6, REG_DEMOD_A + 7,
                       REG_DEMOD_B + 4, REG_DEMOD_B + 5, REG_DEMOD_B + 6, REG_DEMOD_B + 7,
                       REG_SYNC_STATUS, REG_SKEW, REG_DESKEW_STATUS, REG_UW_MISSES_A, REG_UW_MISSES_B,
                       REG_DECODER_STATUS, REG_BYTE_COUNT};
    status_name = '{"DEMOD_STATUS A", "SNR A", "FREQUENCY A", "AGC_GAIN A", "DEMOD_STATUS B", "SNR B",
                    "FREQUENCY B", "AGC_GAIN B", "SYNC_STATUS", "SKEW", "DESKEW_STATUS", "UW_MISSES_A",
                    "UW_MISSES_B", "DECODER_STATUS", "BYTE_COUNT"};

    // load the case
    path = {"tests/cases/bench/expected_", name, ".hex"};
    expected_words[27] = 'x;
    $readmemh(path, expected_words);
    if ($isunknown(expected_words[27]))
      bench_fail($sformatf("stored %s: %s not read", name, path));
    stored_samples = {expected_words[1], expected_words[0]};
    expected_bytes = expected_words[27];
    if (stored_samples > STORED_SAMPLES || expected_bytes > STORED_BYTES)
      bench_fail($sformatf("stored %s: case larger than the testbench holds", name));
    stimulus[stored_samples - 1] = 'x;
    $readmemh("tests/cases/bench/stimulus.hex", stimulus);
    if ($isunknown(stimulus[stored_samples - 1]))
      bench_fail($sformatf("stored %s: stimulus shorter than %0d samples", name, stored_samples));
    $display("stored %s: %0d samples, %0d decoded bytes expected", name, stored_samples, expected_bytes);

    // reset and configure with adc_clk stopped, so the first sample falls on a known edge
    monitor_on = 1'b0;
    adc_stopped = 1'b1;
    #(2.0 * ADC_PERIOD_NS);
    stored_on = 1'b1;
    adc_edges = 0;
    stored_byte_count = 0;
    chip_reset(1000.0);
    ring.check_do = 1'b1;
    reg_write(REG_CTRL, CTRL_DP_RESET | CTRL_FE_RESET);
    reg_write(REG_FRAME_LENGTH, expected_words[2]);
    reg_write(REG_COMBINER, expected_words[3]);
    for (int n = 0; n < 4; n++) begin
      reg_write(7'(REG_DEMOD_A + n), expected_words[4 + n]);
      reg_write(7'(REG_DEMOD_B + n), expected_words[8 + n]);
    end
    reg_write(REG_CTRL, 16'h0000);
    #(stored_delay_ns);

    // run adc_clk until it stops once the last sample is through the front end
    start_adc_clock();
    while (!adc_stopped)
      #(10000.0);
    $display("stored %s: adc_clk stopped after %0d edges", name, adc_edges);
    #(stored_stop_ns + 100000.0 - $realtime);

    // frozen status against the models
    errors = 0;
    foreach (status_address[n]) begin
      reg_read(status_address[n], value);
      if (value !== expected_words[12 + n]) begin
        errors++;
        $display("stored %s: %s reads 0x%04h, expected 0x%04h", name, status_name[n], value, expected_words[12 + n]);
      end
    end
    if (stored_byte_count != expected_bytes) begin
      errors++;
      $display("stored %s: %0d bytes decoded, expected %0d", name, stored_byte_count, expected_bytes);
    end
    for (int n = 0; n < expected_bytes && n < stored_byte_count; n++)
      if (stored_bytes[n] !== expected_words[28 + n][7:0]) begin
        errors++;
        $display("stored %s: byte %0d is %02h, expected %02h", name, n, stored_bytes[n], expected_words[28 + n][7:0]);
        break;
      end
    if (errors || $test$plusargs("dump")) begin
      for (int n = 0; n < stored_byte_count && n < STORED_BYTES; n += 16) begin
        string line;
        line = "";
        for (int k = n; k < n + 16 && k < stored_byte_count; k++)
          line = {line, $sformatf(" %02h", stored_bytes[k])};
        $display("stored %s: bytes %0d:%s", name, n, line);
      end
    end
    if (errors)
      bench_fail($sformatf("stored %s: %0d mismatches with the reference models", name, errors));
    else
      $display("stored %s: every status register and all %0d bytes match", name, expected_bytes);
    stored_on = 1'b0;
    start_adc_clock();
  endtask

  localparam logic [15:0] patterns_combiner [4] = '{16'h0001, 16'h0002, 16'hFFFC, 16'h0001};
  localparam int cut_lengths [5] = '{1, 8, 16, 24, 31};

  // Return whether the register map holds an address
  function automatic bit mapped(input logic [6:0] address);
    case (address[6:4])
      3'd0: return address[3:0] <= 4'd7;
      3'd1, 3'd2: return address[3:0] <= 4'd7;
      3'd3: return address[3:0] <= 4'd6;
      3'd4: return address[3:0] <= 4'd1;
      3'd5: return address[3:0] <= 4'd2;
      3'd6: return address[3:0] <= 4'd2;
      default: return 1'b0;
    endcase
  endfunction

  // Check that only reset values or the value of a first-cycle write remain
  task automatic check_after_chip_reset(input string what);
    logic [15:0] value;
    reg_read(REG_IRQ_ENABLE, value);
    if (value !== 16'h0000 && value !== 16'h0024)
      bench_fail($sformatf("%s: IRQ_ENABLE reads 0x%04h after a write in the first cycle", what, value));
    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, {what, ": CTRL"});
    reg_expect(REG_FE_CONFIG, 16'h0000, 16'hFFFF, {what, ": FE_CONFIG"});
    reg_expect(REG_FRAME_LENGTH, 16'(FRAME_LENGTH_RESET), 16'hFFFF, {what, ": FRAME_LENGTH"});
    reg_expect(REG_COMBINER, 16'h0000, 16'hFFFF, {what, ": COMBINER"});
    reg_expect(REG_OUT_CONFIG, 16'h0001, 16'hFFFF, {what, ": OUT_CONFIG"});
    reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, 16'hFFFF, {what, ": CHIP_ID"});
    reg_write(REG_IRQ_ENABLE, 16'h0000);
  endtask

  // Release the chip reset just after a ring edge and access the ring in that cycle
  task automatic release_with_access(input real offset_ns, input string what);
    logic [15:0] value;
    @(posedge ring_clk);
    #(offset_ns);
    rst_n = 1'b1;
    ring.ready_ns = $realtime;
    reg_write(REG_IRQ_ENABLE, 16'h0024);
    reg_read(REG_CHIP_ID, value);
    if (value !== 16'h0000 && value !== CHIP_ID_VALUE)
      bench_fail($sformatf("%s: CHIP_ID reads 0x%04h just after the reset", what, value));
    check_after_chip_reset(what);
  endtask

  // Resets at their shortest, alone and together, and swept across clock crossings
  task automatic run_resets_min();
    logic [15:0] value;
    logic [15:0] combinations [3];
    real reference_ns;
    real target_ns;
    real period;

    combinations = '{CTRL_DP_RESET, CTRL_FE_RESET, CTRL_DP_RESET | CTRL_FE_RESET};
    power_on(16'h0000);
    reference_ns = $realtime;
    wait_frames(1, 12 * frame_us(), "resets_min: acquisition");

    // chip reset of 400 ns from a random point
    wait_symbols(random_below(frame_length));
    $display("resets_min: rst_n for 400 ns");
    monitor.disturb(1'b0);
    assert_chip_reset();
    #(400.0);
    release_with_access(20.0, "resets_min: after rst_n");
    configure(16'h0000);
    wait_frames(1, 12 * frame_us(), "resets_min: after rst_n");

    // soft resets as short as the ring makes them, alone and together
    foreach (combinations[n]) begin
      wait_symbols(random_below(frame_length));
      soft_reset(combinations[n], "resets_min");
      reg_expect(REG_FRAME_LENGTH, 16'(frame_length), 16'hFFFF, "resets_min: access right after the soft reset");
      wait_frames(1, 12 * frame_us(), "resets_min: after a soft reset");
    end

    // chip reset inside both soft resets
    $display("resets_min: rst_n during DP_RESET and FE_RESET");
    monitor.disturb(1'b1);
    reg_write(REG_CTRL, CTRL_DP_RESET | CTRL_FE_RESET);
    monitor.quiet = 1'b1;
    assert_chip_reset();
    #(400.0);
    release_with_access(50.0, "resets_min: after rst_n in soft resets");
    monitor.quiet = 1'b0;
    configure(16'h0000);
    wait_frames(1, 12 * frame_us(), "resets_min: after rst_n in soft resets");

    // chip reset swept across a ring write crossing into the core
    $display("resets_min: rst_n swept across a ring write");
    for (int k = -4; k <= 40; k += 2) begin
      monitor.disturb(1'b1);
      @(posedge ring_clk);
      ring.ready_ns = $realtime;
      target_ns = $realtime + 32.0 * RING_PERIOD_NS + k * core_period_ns;
      fork
        reg_write(REG_COMBINER, 16'h0002);
        begin
          #(target_ns - $realtime);
          assert_chip_reset();
        end
      join
      #(400.0);
      release_with_access(10.0 + 8.0 * (k & 7), $sformatf("resets_min: rst_n %0d core cycles after a write", k));
      reg_write(REG_COMBINER, 16'h0002);
      reg_expect(REG_COMBINER, 16'h0002, 16'hFFFF, "resets_min: ring works after the sweep step");
      reg_write(REG_COMBINER, 16'h0000);
    end

    // chip reset swept across the converter sample cadence
    $display("resets_min: rst_n swept across the sample cadence");
    period = ADC_PERIOD_NS * adc_scale;
    reference_ns = $realtime;
    for (int k = 0; k < 9; k++) begin
      target_ns = reference_ns + 9.0 * period * ($floor(($realtime - reference_ns) / (9.0 * period)) + 20.0)
                  + (k + 0.3 * (k % 3)) * period;
      #(target_ns - $realtime);
      monitor.disturb(1'b0);
      assert_chip_reset();
      #(400.0);
      release_with_access(30.0, $sformatf("resets_min: rst_n at sample cycle %0d", k));
      reference_ns = $realtime;
      configure(16'h0000);
      wait_status(16'h000C, 16'h000C, 4 * frame_us(), $sformatf("resets_min: carrier lock after cycle %0d", k));
      check_flags("resets_min: sweep step");
    end
    wait_frames(1, 12 * frame_us(), "resets_min: after the sweeps");
    check_flags("resets_min");
    finish_run();
  endtask

  // Wait until the monitor has judged an exact frame that began after the last disturbance or slip
  task automatic wait_clear(input real timeout_us, input string what);
    real limit_ns;
    limit_ns = $realtime + timeout_us * 1000.0;
    while (monitor.truncation_allowed || monitor.tolerant) begin
      if ($realtime > limit_ns) begin
        show_status(what);
        bench_fail($sformatf("%s: no exact frame begun after the event within %0.0f us", what, timeout_us));
      end
      #(2000.0);
    end
  endtask

  // Wait until a frame that the transmitter began after the last disturbance is under way at the port, with
  // its first eight bytes right. The rest of the frame is judged as it comes.
  task automatic wait_new_frame(input real timeout_us, input string what);
    real limit_ns;
    limit_ns = $realtime + timeout_us * 1000.0;
    while (!monitor.new_frame_open(8)) begin
      if ($realtime > limit_ns) begin
        show_status(what);
        bench_fail($sformatf("%s: no new frame under way within %0.0f us", what, timeout_us));
      end
      #(1000.0);
    end
  endtask

  // Wait for the first out_sof from now, which shows that the combiner is sending frames
  task automatic wait_frame_start(input real timeout_us, input string what);
    real from_ns;
    from_ns = $realtime;
    while (!(monitor.in_frame && monitor.frame_sof_ns > from_ns)) begin
      if ($realtime > from_ns + timeout_us * 1000.0)
        bench_fail($sformatf("%s: no frame start within %0.0f us", what, timeout_us));
      #(1000.0);
    end
  endtask

  // Acquire both satellites at the run's skew and wait until combined frames are sent
  task automatic acquire_skewed(input string what);
    $display("%s: satellite %s leads by %0d symbols", what, (skew_symbols > 0) ? "A" : "B",
             (skew_symbols > 0) ? skew_symbols : -skew_symbols);
    power_on(16'h0000);
    wait_status(16'h0003, 16'h0003, 6 * frame_us(), {what, ": both frame locks"});
    check_skew(what);
    reg_expect(REG_DESKEW_STATUS, 16'h0003, 16'h0033, {what, ": both streams tracked"});
    wait_frame_start(2 * frame_us(), {what, ": combined"});
  endtask

  // Slip the trailing satellite by one symbol at a random point, then wait for an exact frame after it
  task automatic slip_trailing(input string what);
    srx_channel trailer;
    longint symbol;
    string direction;
    trailer = (skew_symbols > 0) ? channel_b : channel_a;
    direction = (skew_symbols > 0) ? "later" : "earlier";
    wait_symbols(random_below(frame_length));
    symbol = trailer.symbol_at($realtime - 3.1);
    $display("%s: %s slips one symbol %s at position %0d", what, trailer.name, direction, symbol % frame_length);
    trailer.delay_samples += ((skew_symbols > 0) ? 1 : -1) * SAMPLES_PER_SYMBOL;
    monitor.slip(symbol / frame_length + 1);
    wait_clear(4 * frame_us(), {what, ": after the slip"});
    check_skew({what, ": after the slip"});
  endtask

  // Large skew with A leading, and a slip of the trailing satellite
  task automatic run_skew();
    acquire_skewed("skew");
    slip_trailing("skew");
    check_flags("skew");
    finish_run();
  endtask

  // In skew_reads B is moved 1.1 samples and A 2 samples later than in the other runs, so B's interpolator
  // phase stays about a sample boundary and A minus B is 40.28 symbols. B's timing loop is then set to its
  // widest tracking gain, which makes its strobe cross the boundary more often.
  localparam int          READS_SHIFT_A     = 2;
  localparam int          READS_SHIFT_B     = 1;
  localparam real         READS_FRACTION_B  = 0.1;
  localparam logic [15:0] READS_TIMING_GAIN = 16'h4052;

  // SKEW read again and again while both satellites are decoded, every reading the placed skew rounded
  task automatic run_skew_reads();
    logic [15:0] value;
    int expected;
    int wrong;

    channel_a.delay_samples += READS_SHIFT_A;
    channel_b.delay_samples += READS_SHIFT_B;
    channel_b.set_fraction(READS_FRACTION_B);
    acquire_skewed("skew_reads");
    reg_write(REG_DEMOD_B + DEMOD_TIMING_GAIN, READS_TIMING_GAIN);
    wait_frames(1, 3 * frame_us(), "skew_reads: combined");

    // Space the reads by 0 to 5 extra ring cycles, so they fall in every core cycle of a symbol.
    expected = int'($floor(placed_skew() + 0.5));
    wrong = 0;
    $display("skew_reads: A minus B %0.3f symbols, %0d readings of SKEW, each must be %0d", placed_skew(), skew_reads,
             expected);
    for (int n = 1; n <= skew_reads; n++) begin
      repeat (random_below(6)) @(posedge ring_clk);
      reg_read(REG_SKEW, value);
      if ($signed(value) != expected) begin
        wrong++;
        if (wrong <= 10)
          $display("skew_reads: reading %0d of SKEW is %0d, expected %0d, at %0.3f us", n, $signed(value), expected,
                   ring.last_edge_ns / 1000.0);
      end
      if (n % 1000 == 0)
        $display("skew_reads: %0d readings, %0d wrong, at %0.1f us", n, wrong, $realtime / 1000.0);
    end
    if (wrong != 0)
      bench_fail($sformatf("skew_reads: %0d of %0d readings of SKEW not %0d, A minus B %0.3f symbols", wrong,
                           skew_reads, expected, placed_skew()));
    check_flags("skew_reads");
    finish_run();
  endtask

  // Loss of each satellite in turn, and a long blockage of the trailing one
  task automatic run_loss();
    power_on(16'h0000);
    monitor.bounded = 1'b1;
    wait_frames(1, 12 * frame_us(), "loss: acquisition");
    wait_status(16'h0003, 16'h0003, 3 * frame_us(), "loss: both frame locks");
    reg_write(REG_IRQ_STATUS, 16'h0003);

    // long blockage of the trailing satellite
    $display("loss: satellite B blocked");
    channel_b.gain = 0.0;
    wait_status(16'h0003, 16'h0001, 12 * frame_us(), "loss: B lost frame lock, A kept it");
    wait_frames(1, 2 * frame_us(), "loss: A alone");
    reg_expect(REG_IRQ_STATUS, 16'h0002, 16'h0003, "loss: LOCK_B_CHANGE alone");
    $display("loss: satellite B back");
    channel_b.gain = 1.0;
    wait_status(16'h0003, 16'h0003, 6 * frame_us(), "loss: B reacquired");
    wait_frames(1, 3 * frame_us(), "loss: both again");

    // loss and return of the leading satellite
    reg_write(REG_IRQ_STATUS, 16'h0003);
    $display("loss: satellite A blocked");
    channel_a.gain = 0.0;
    wait_status(16'h0003, 16'h0002, 12 * frame_us(), "loss: A lost frame lock, B kept it");
    wait_frames(1, 2 * frame_us(), "loss: B alone");
    $display("loss: satellite A back");
    channel_a.gain = 1.0;
    wait_status(16'h0003, 16'h0003, 6 * frame_us(), "loss: A reacquired");
    wait_frames(1, 3 * frame_us(), "loss: both again");
    check_error_bound("loss");
    check_flags("loss");
    finish_run();
  endtask

  // Fail when the decoded bit errors pass the bound for symbols of a blocked satellite
  task automatic check_error_bound(input string what);
    $display("%s: %0d decoded bit errors, bound %0d", what, monitor.bit_errors, ERROR_BOUND);
    if (monitor.bit_errors > ERROR_BOUND)
      bench_fail($sformatf("%s: %0d decoded bit errors, bound %0d", what, monitor.bit_errors, ERROR_BOUND));
  endtask

  // Blocked symbols must get no weight; this allows a short settling of the SNR estimate at each edge.
  localparam int ERROR_BOUND = 64;

  // Large skew with B leading, a slip of the trailing satellite, then a blockage of the leading one
  task automatic run_blockage();
    srx_channel leader;
    int skew;
    leader = (skew_symbols > 0) ? channel_a : channel_b;
    skew = (skew_symbols > 0) ? skew_symbols : -skew_symbols;
    acquire_skewed("blockage");
    slip_trailing("blockage");
    monitor.bounded = 1'b1;

    $display("blockage: satellite %s, leading by %0d symbols, blocked for %0d symbols", leader.name, skew, skew / 2);
    leader.gain = 0.0;
    wait_symbols(skew / 2);
    leader.gain = 1.0;
    $display("blockage: satellite %s back", leader.name);
    wait_symbols(skew);
    wait_frames(1, 3 * frame_us(), "blockage: after the blocked symbols left the deskew buffer");
    check_error_bound("blockage");
    check_flags("blockage");
    finish_run();
  endtask

  // Converter clock off nominal for thousands of symbols, then stopped
  task automatic run_adc(input real ppm, input bit stop, input logic [15:0] fe_config);
    int bytes;
    adc_scale = 1.0 - ppm * 1.0e-6;
    $display("%s: adc_clk %0.0f ppm %s", test, (ppm < 0) ? -ppm : ppm, (ppm > 0) ? "fast" : "slow");
    power_on(fe_config);
    wait_frames(1, 12 * frame_us(), {test, ": acquisition"});
    wait_frames(int'($ceil(real'(offset_symbols) / frame_length)),
                ($ceil(real'(offset_symbols) / frame_length) + 2.0) * frame_us(),
                $sformatf("%s: sustained decode over %0d symbols", test, offset_symbols));
    check_flags(test);

    if (stop) begin
      wait_symbols(random_below(frame_length));
      $display("%s: adc_clk stopped", test);
      monitor.disturb(1'b1);
      adc_stopped = 1'b1;
      wait_symbols(100.0);
      bytes = monitor.bytes_seen;
      wait_symbols(100.0);
      if (monitor.bytes_seen != bytes)
        bench_fail($sformatf("%s: %0d bytes sent with adc_clk stopped", test, monitor.bytes_seen - bytes));
      start_adc_clock();
      monitor.disturb(1'b1);
      $display("%s: adc_clk running again", test);
      wait_frames(1, 12 * frame_us(), {test, ": after adc_clk restarted"});
      check_flags(test);
    end
    finish_run();
  endtask

  // Front-end and datapath resets placed at each cycle of the sample cadence. The first of each kind also
  // reads the status under the reset and the registers in the first ring frame after it.
  task automatic run_fifo_resets();
    real reference_ns;
    string kind;
    power_on(16'h0000);
    reference_ns = ring.last_edge_ns;
    wait_frames(1, 12 * frame_us(), "fifo_resets: acquisition");

    for (int side = 0; side < 2; side++)
      for (int k = 0; k < 9; k++) begin
        kind = side ? "DP_RESET" : "FE_RESET";
        wait_symbols(random_below(frame_length / 2));
        $display("fifo_resets: %s at sample cycle %0d", kind, k);

        // Allow cut and withheld frames but no wrong byte after either reset. A front-end reset is a loss
        // of lock for both satellites, and the frame under way must end early with every sent byte right.
        monitor.disturb(1'b0);
        monitor.lock_low_seen = 1'b0;
        write_at(REG_CTRL, side ? CTRL_DP_RESET : CTRL_FE_RESET, reference_ns, k, 0.5 * (k % 2));
        monitor.disturb(1'b0);
        if (side)
          monitor.quiet = 1'b1;
        if (k == 0 && side) begin
          reg_expect(REG_STATUS, 16'h0020, 16'h00EF, "fifo_resets: STATUS under DP_RESET");
          reg_expect(REG_SYNC_STATUS, 16'h0000, 16'h00C3, "fifo_resets: SYNC_STATUS under DP_RESET");
        end
        if (k == 0 && !side)
          reg_expect(REG_STATUS, 16'h0040, 16'h0070, "fifo_resets: STATUS under FE_RESET");
        reg_write(REG_CTRL, 16'h0000);
        monitor.quiet = 1'b0;
        if (!side)
          reference_ns = ring.last_edge_ns;

        // registers in the first ring frame after the release
        if (k == 0) begin
          reg_expect(REG_FRAME_LENGTH, 16'(frame_length), 16'hFFFF, {"fifo_resets: FRAME_LENGTH right after ", kind});
          if (side) begin
            reg_write(REG_COMBINER, 16'h0000);
            reg_expect(REG_COMBINER, 16'h0000, 16'hFFFF, "fifo_resets: COMBINER after DP_RESET");
          end else begin
            reg_expect(REG_FE_CONFIG, 16'h0000, 16'hFFFF, "fifo_resets: FE_CONFIG after FE_RESET");
          end
        end
        if (side && !monitor.lock_low_seen)
          bench_fail("fifo_resets: out_lock did not fall in DP_RESET");

        // Reacquisition is shown by a frame begun after the reset, and the last step of each kind waits
        // for it to end exact.
        wait_new_frame(12 * frame_us(), "fifo_resets: reacquisition");
        check_flags("fifo_resets");
        if (k == 8)
          wait_frames(1, 2 * frame_us(), {"fifo_resets: a whole frame after the last ", kind});
      end
    finish_run();
  endtask

  // In fade B leads by N/2 less FADE_BELOW_HALF symbols, inside the quarter symbol around N/2 where a
  // satellite placed beside the other gets weight only after a pairing check. The arrival times read about
  // 0.04 symbol farther from N/2 than set. B takes the delay that place_satellites gives a trailing
  // satellite, so its first frame start after the demodulators lock comes N/2 before A's, and A is placed
  // beside B.
  localparam real FADE_BELOW_HALF = 0.125;

  // Both satellites are moved by this many samples so that at A's unique word end B's symbol of the same
  // frame position comes in the next decimated sample. The writers then differ by N/2 - 1, and only the
  // arrival times, almost a symbol, place A near N/2. Three to seven samples do.
  localparam int  FADE_PHASE_SAMPLES = 5;

  // A pairing check and its move to trailing take about two frames of 288 symbols.
  localparam int  FADE_CHECK_FRAMES = 12;

  // Judge a satellite placed beside the other near N/2 once it is in lock: both tracked within the time
  // limit, the trailing one pacing, no error flag and SKEW of the skew's sign, then a whole frame of both
  // with every byte right. The frame under way at the placement may end early once.
  task automatic judge_near_placement(input bit a_leads, input int frames, input string what);
    logic [15:0] status;
    logic [15:0] skew;
    int misses;
    int total;
    int ended;
    real placed_ns;

    ended = monitor.frames_ended_early;
    placed_ns = $realtime;
    monitor.cuts_allowed = 1;
    wait_both_tracked(frames * frame_us(), {what, ": both tracked"});
    $display("%s: both tracked %0.0f symbols after the lock", what,
             ($realtime - placed_ns) / (SAMPLES_PER_SYMBOL * ADC_PERIOD_NS));
    read_near_half(a_leads, {what, ": tracked"}, total, status, skew);
    wait_frames(1, 3 * frame_us(), {what, ": a whole frame of both"});
    read_near_half(a_leads, {what, ": combined"}, misses, status, skew);
    total += misses;
    monitor.cuts_allowed = 0;
    $display("%s: %0d frames ended early after the placement", what, monitor.frames_ended_early - ended);
    if (total != 0)
      bench_fail($sformatf("%s: DESKEW_STATUS 0x%04h and SKEW %0d with %s leading by %0.2f symbols", what, status,
                           $signed(skew), a_leads ? "A" : "B", frame_length / 2.0 - FADE_BELOW_HALF));
  endtask

  // Fade of one satellite ending in mid-frame, with B leading by just under N/2. A is placed beside B at
  // the acquisition and B beside A after the fade, which drops it at its first missed unique word.
  task automatic run_fade();
    logic [15:0] value;
    longint start;
    real lead;
    real limit_ns;

    start = frame_length - ACQUISITION_SYMBOLS % frame_length;
    lead = (frame_length / 2.0 - FADE_BELOW_HALF) * SAMPLES_PER_SYMBOL;
    set_lead(channel_b, channel_a, 700 + FADE_PHASE_SAMPLES - start * SAMPLES_PER_SYMBOL + longint'($floor(lead)), lead);
    if (sync_config == SYNC_CONFIG_RESET)
      sync_config = SYNC_CONFIG_ONE_MISS;
    watchdog_us += 2 * FADE_CHECK_FRAMES * frame_us();
    $display("fade: B leads by %0.3f symbols, N/2 = %0d, SYNC_CONFIG 0x%04h, watchdog %0.0f us", placed_skew(),
             frame_length / 2, sync_config, watchdog_us);
    power_on(16'h0000);

    // B in lock first, then A placed beside it
    limit_ns = $realtime + 12 * frame_us() * 1000.0;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[1:0] != 2'b00)
        break;
      if ($realtime > limit_ns)
        bench_fail($sformatf("fade: STATUS 0x%04h, no frame lock within %0.0f us", value, 12 * frame_us()));
      #(2000.0);
    end
    $display("fade: first frame lock STATUS 0x%04h at %0.1f us", value, $realtime / 1000.0);
    if (value[1:0] != 2'b10)
      bench_fail($sformatf("fade: STATUS 0x%04h, the run needs B in frame lock first", value));
    wait_status(16'h0003, 16'h0003, 3 * frame_us(), "fade: both frame locks");
    $display("fade: A placed beside B at %0.1f us", $realtime / 1000.0);
    judge_near_placement(1'b0, FADE_CHECK_FRAMES, "fade: acquisition");

    $display("fade: satellite B fades by 30 dB");
    ramp_gain(channel_b, 0.03, 200.0);
    wait_symbols(1.5 * frame_length);
    wait_symbols(random_below(frame_length / 2) + frame_length / 4);
    reg_expect(REG_STATUS, 16'h0001, 16'h0003, "fade: B out of frame lock, A kept");
    show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", 16'h0001, 16'h0037, "fade: A tracked alone");
    $display("fade: satellite B recovers in mid-frame");
    ramp_gain(channel_b, 1.0, 100.0);
    wait_status(16'h0003, 16'h0003, 6 * frame_us(), "fade: B back in lock");
    $display("fade: B placed beside A at %0.1f us", $realtime / 1000.0);
    judge_near_placement(1'b0, FADE_CHECK_FRAMES / 2, "fade: B back");
    check_flags("fade");
    finish_run();
  endtask

  // Largest skew, with both satellites decoded together
  task automatic run_skew_max();
    logic [15:0] value;
    acquire_skewed("skew_max");
    $display("skew_max: decoding both satellites");
    wait_frames(2, 3 * frame_us(), "skew_max: combined decoding");
    reg_read(REG_DESKEW_STATUS, value);
    $display("skew_max: DESKEW_STATUS 0x%04h, LEVEL %0d (largest lag %0d to %0d symbols)", value, value[15:8],
             value[15:8] * 64, value[15:8] * 64 + 63);
    reg_expect(REG_DESKEW_STATUS, 16'h0003, 16'h0033, "skew_max: both streams still tracked");
    check_skew("skew_max: after decoding");
    check_flags("skew_max");
    finish_run();
  endtask

  // Slip a satellite by a symbol at a frame position, then judge every byte until an exact frame follows
  task automatic slip_and_judge(input srx_channel channel, input int position, input int symbols,
                                output bit clean, output bit withheld, input string what = "end_slips");
    longint now_symbol;
    longint target;
    int tolerated;
    int strays;
    int errors;
    string direction;
    string verdict;

    // schedule the slip at the next frame that still has the position ahead
    now_symbol = channel.symbol_at($realtime - 3.1);
    target = (now_symbol / frame_length) * frame_length + position;
    if (target < now_symbol + 8)
      target += frame_length;
    channel.slip_at(target, symbols);
    wait_symbols(real'(target - now_symbol) + 1.0);
    if (channel.slip_symbols != 0)
      bench_fail($sformatf("%s: slip at symbol %0d not applied", what, target));

    // count what the chip sends until the first exact frame begun after the slip
    tolerated = monitor.frames_tolerated;
    strays = monitor.stray_bytes;
    errors = monitor.tolerated_bit_errors;
    monitor.disturb(1'b1);
    monitor.clear_from = target / frame_length + 1;
    wait_clear(6 * frame_us(), $sformatf("%s: slip at position %0d", what, position));

    // the frame after the slipped one must be the exact frame that ended the wait
    clean = monitor.frames_tolerated == tolerated && monitor.stray_bytes == strays;
    withheld = monitor.last_frame != monitor.clear_from;
    direction = (symbols > 0) ? "late" : "early";
    if (clean)
      verdict = "no wrong byte";
    else
      verdict = $sformatf("%0d wrong frames (%0d bit errors), %0d bytes outside a frame",
                          monitor.frames_tolerated - tolerated, monitor.tolerated_bit_errors - errors,
                          monitor.stray_bytes - strays);
    if (withheld)
      verdict = $sformatf("%s, frames %0d to %0d withheld", verdict, monitor.clear_from, monitor.last_frame - 1);
    $display("%s: %s %s at position %0d: %s", what, channel.name, direction, position, verdict);
  endtask

  localparam int END_SLIP_POSITIONS = 30;

  // table entry of one slip: FAIL for a wrong byte, held for a withheld frame
  function automatic string slip_verdict(bit clean, bit withheld);
    return !clean ? "FAIL" : (withheld ? "held" : "pass");
  endfunction

  // One-symbol slips of one satellite, late and early, at each of the last positions of a frame
  task automatic run_end_slips();
    srx_channel channel;
    bit clean_late [END_SLIP_POSITIONS];
    bit clean_early [END_SLIP_POSITIONS];
    bit withheld_late [END_SLIP_POSITIONS];
    bit withheld_early [END_SLIP_POSITIONS];
    int first;
    int failures;
    int withheld;

    channel = (satellite == "B") ? channel_b : channel_a;
    first = frame_length - END_SLIP_POSITIONS;
    acquire_skewed("end_slips");
    wait_frames(1, 3 * frame_us(), "end_slips: combined");
    $display("end_slips: satellite %s slips at positions %0d to %0d", satellite, first, frame_length - 1);

    for (int n = 0; n < END_SLIP_POSITIONS; n++) begin
      slip_and_judge(channel, first + n, 1, clean_late[n], withheld_late[n]);
      slip_and_judge(channel, first + n, -1, clean_early[n], withheld_early[n]);
    end
    check_skew("end_slips");

    // table of the positions
    failures = 0;
    withheld = 0;
    $display("end_slips: position  late   early");
    for (int n = 0; n < END_SLIP_POSITIONS; n++) begin
      $display("end_slips: %8d  %s   %s", first + n, slip_verdict(clean_late[n], withheld_late[n]),
               slip_verdict(clean_early[n], withheld_early[n]));
      failures += !clean_late[n] + !clean_early[n];
      withheld += withheld_late[n] + withheld_early[n];
    end
    $display("FIGURE end_slips_failed %0d", failures);
    $display("FIGURE end_slips_withheld %0d", withheld);
    if (failures != 0)
      bench_fail($sformatf("end_slips: %0d of %0d slips of satellite %s sent wrong bytes", failures,
                           2 * END_SLIP_POSITIONS, satellite));
    if (withheld != 0)
      bench_fail($sformatf("end_slips: %0d of %0d slips of satellite %s withheld the next frame", withheld,
                           2 * END_SLIP_POSITIONS, satellite));
    check_flags("end_slips");
    finish_run();
  endtask

  // pairs without weight after the last tracked stream is lost, and the cycles of a placement
  localparam int LOST_PAIRS_CYCLES = 170 * 24;
  localparam int PLACEMENT_CYCLES  = 18;

  // The bytes of a frame cut by that loss go out on the 255 break steps of the pairs. The traceback of the
  // last block may wait for the one before it, each takes about 880 cycles to read and send, and 160 cycles
  // cover the step queue and the output port.
  localparam int CUT_FRAME_CYCLES = LOST_PAIRS_CYCLES + 2 * 880 + 160;

  // times of the last fall and rise of out_lock
  real lock_fall_ns;
  real lock_rise_ns;
  int  lock_falls;
  always @(negedge out_lock) begin
    lock_fall_ns = $realtime;
    lock_falls++;
  end
  always @(posedge out_lock)
    lock_rise_ns = $realtime;

  // Return the time at which the converter takes the first sample of a transmitted symbol of a satellite
  function automatic real symbol_start_ns(input srx_channel channel, input longint symbol);
    return (real'(symbol * SAMPLES_PER_SYMBOL + channel.delay_samples) + channel.delay_fraction) * ADC_PERIOD_NS + 3.1;
  endfunction

  // Read a register, show it and compare the masked bits
  task automatic show_expect(input logic [6:0] address, input string name, input logic [15:0] expected,
                             input logic [15:0] mask, input string what);
    logic [15:0] value;
    reg_read(address, value);
    $display("%s: %s 0x%04h at %0.1f us", what, name, value, $realtime / 1000.0);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: %s reads 0x%04h, expected 0x%04h under mask 0x%04h", what, name, value,
                           expected, mask));
  endtask

  // Satellite A loses frame lock and B, the last tracked stream, drops a few symbols before A's confirming
  // unique word, so A is placed while the pairs after B's loss are still going out
  task automatic run_replace_pairs();
    logic [15:0] value;
    logic [15:0] misses;
    longint now_symbol;
    longint frame;
    longint combined;
    real limit_ns;
    real loss_ns;
    real read_ns;
    real cut_end_ns;
    real low_cycles;
    int lead;
    int falls;
    int truncated;

    if (sync_config[11:8] > 4'd1)
      bench_fail($sformatf("replace_pairs: SYNC_CONFIG 0x%04h, the run needs MISS_LIMIT 1", sync_config));
    acquire_skewed("replace_pairs");
    wait_frames(1, 3 * frame_us(), "replace_pairs: combined");

    // A slips three symbols later at the start of a unique word, beyond the one-symbol window, so it
    // misses that unique word, finds it at once and confirms it one frame later
    reg_read(REG_UW_MISSES_A, misses);
    now_symbol = channel_a.symbol_at($realtime - 3.1);
    frame = now_symbol / frame_length + 1;
    if (frame * frame_length < now_symbol + 8)
      frame++;
    channel_a.slip_at(frame * frame_length, 3);
    $display("replace_pairs: A slips three symbols at the unique word of frame %0d", frame);
    #(symbol_start_ns(channel_a, frame * frame_length + 60) - $realtime);
    if (channel_a.slip_symbols != 0)
      bench_fail("replace_pairs: slip of A not applied");
    reg_expect(REG_UW_MISSES_A, misses + 16'd1, 16'hFFFF, "replace_pairs: A missed one unique word");
    show_expect(REG_SYNC_STATUS, "SYNC_STATUS", 16'h0082, 16'h00C3, "replace_pairs: A lost, B locked and confirmed");
    show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", 16'h000E, 16'h003F,
                "replace_pairs: B tracked alone, pacing and held");
    reg_read(REG_UW_MISSES_B, misses);

    // Block B from the first sample of its next unique word, set half a sample early because the converter
    // edge may be moved by up to 4.2 ns. The frame under way may lose its end, with every byte that is sent
    // right, and the next frame comes from A alone.
    truncated = monitor.frames_truncated;
    falls = lock_falls;
    #(symbol_start_ns(channel_b, (frame + 1) * frame_length) - ADC_PERIOD_NS / 2.0 - $realtime);
    monitor.truncation_allowed = 1'b1;
    monitor.clear_from = frame + 1;
    channel_b.gain = 0.0;
    lead = int'($floor(real'(channel_a.delay_samples - channel_b.delay_samples) / SAMPLES_PER_SYMBOL + 0.5));
    $display("replace_pairs: B blocked from the unique word of frame %0d, %0d symbols before A's", frame + 1, lead);

    // B drops at its unique word, and A locks within the pairs
    limit_ns = symbol_start_ns(channel_a, (frame + 1) * frame_length + 60);
    while (!(lock_falls > falls && lock_rise_ns > lock_fall_ns)) begin
      if ($realtime > limit_ns)
        bench_fail($sformatf("replace_pairs: out_lock %s by symbol 60 of A's frame %0d",
                             (lock_falls > falls) ? "did not rise again" : "did not fall", frame + 1));
      #(100.0);
    end
    if (lock_falls != falls + 1)
      bench_fail($sformatf("replace_pairs: out_lock fell %0d times", lock_falls - falls));
    loss_ns = lock_fall_ns;
    low_cycles = (lock_rise_ns - lock_fall_ns) / core_period_ns;
    $display("replace_pairs: out_lock low from %0.2f to %0.2f us, %0.0f core cycles", lock_fall_ns / 1000.0,
             lock_rise_ns / 1000.0, low_cycles);
    $display("FIGURE replace_pairs_lock_low_cycles %0.0f", low_cycles);
    if (low_cycles + PLACEMENT_CYCLES > LOST_PAIRS_CYCLES)
      bench_fail($sformatf("replace_pairs: A locked %0.0f cycles after the loss of B, after the %0d cycles of pairs",
                           low_cycles, LOST_PAIRS_CYCLES));

    // A placed alone while the pairs go on
    reg_read(REG_DESKEW_STATUS, value);
    read_ns = ring.last_edge_ns;
    $display("replace_pairs: DESKEW_STATUS 0x%04h, LEVEL %0d, %0.0f core cycles after out_lock fell", value,
             value[15:8], (read_ns - loss_ns) / core_period_ns);
    if ((value & 16'hFF37) != 16'h0001)
      bench_fail($sformatf("replace_pairs: DESKEW_STATUS 0x%04h, expected A tracked alone at LEVEL 0", value));
    if (read_ns - loss_ns > LOST_PAIRS_CYCLES * core_period_ns)
      bench_fail("replace_pairs: DESKEW_STATUS read after the pairs");
    show_expect(REG_SYNC_STATUS, "SYNC_STATUS", 16'h0041, 16'h00C3, "replace_pairs: A locked and confirmed, B lost");
    reg_expect(REG_UW_MISSES_B, misses + 16'd1, 16'hFFFF, "replace_pairs: B missed one unique word");

    // B returns once the pairs are out
    #(loss_ns + LOST_PAIRS_CYCLES * core_period_ns + 2000.0 - $realtime);
    show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", 16'h0001, 16'hFF37, "replace_pairs: A tracked after the pairs");
    channel_b.gain = 1.0;
    $display("replace_pairs: B back");

    // the cut frame leaves on the pairs, ahead of the first byte from A alone. Its out_sof may leave after
    // the loss of B, so the frame is told by its number, which the monitor sets at the next out_sof.
    limit_ns = $realtime + 2 * frame_us() * 1000.0;
    while (monitor.last_frame < frame) begin
      if ($realtime > limit_ns)
        bench_fail($sformatf("replace_pairs: frame %0d not ended within %0.0f us", frame, 2 * frame_us()));
      #(500.0);
    end
    cut_end_ns = monitor.end_ns[frame % FRAME_HISTORY];
    $display("replace_pairs: last byte of frame %0d %0.0f core cycles after out_lock fell, next frame start %0.1f us after it rose",
             monitor.last_frame, (cut_end_ns - loss_ns) / core_period_ns, (monitor.frame_sof_ns - lock_rise_ns) / 1000.0);
    $display("FIGURE replace_pairs_cut_frame_cycles %0.0f", (cut_end_ns - loss_ns) / core_period_ns);
    if (monitor.last_frame != frame || monitor.frames_truncated != truncated + 1)
      bench_fail($sformatf("replace_pairs: frame %0d not cut, last frame judged %0d", frame, monitor.last_frame));
    if (cut_end_ns - loss_ns > CUT_FRAME_CYCLES * core_period_ns)
      bench_fail($sformatf("replace_pairs: frame %0d sent %0.0f core cycles after the loss of B, limit %0d",
                           frame, (cut_end_ns - loss_ns) / core_period_ns, CUT_FRAME_CYCLES));

    // the next frame exact from A alone
    limit_ns = $realtime + 2 * frame_us() * 1000.0;
    while (monitor.truncation_allowed) begin
      if ($realtime > limit_ns)
        bench_fail($sformatf("replace_pairs: frame %0d not exact", frame + 1));
      #(2000.0);
    end
    if (monitor.last_frame != frame + 1)
      bench_fail($sformatf("replace_pairs: frame %0d cut, first exact frame %0d", frame + 1, monitor.last_frame));

    // both combined again
    wait_status(16'h0003, 16'h0003, 6 * frame_us(), "replace_pairs: B reacquired");
    show_expect(REG_SYNC_STATUS, "SYNC_STATUS", 16'h00C3, 16'h00C3, "replace_pairs: both locked and confirmed");
    show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", 16'h0003, 16'h0033, "replace_pairs: both tracked");
    combined = channel_a.symbol_at($realtime - 3.1) / frame_length + 1;
    limit_ns = $realtime + 3 * frame_us() * 1000.0;
    while (monitor.last_frame < combined) begin
      if ($realtime > limit_ns)
        bench_fail($sformatf("replace_pairs: combined frame %0d not sent", combined));
      #(2000.0);
    end
    $display("replace_pairs: frame %0d combined and exact", combined);
    check_skew("replace_pairs");
    check_flags("replace_pairs");
    finish_run();
  endtask

  // out_valid just after the 32nd edge of the last write_at_out_phase
  logic valid_at_write;

  // Start a ring write whose 32nd edge falls in one eighth of the out_clk period, counted from its rising edge
  task automatic write_at_out_phase(input logic [6:0] address, input logic [15:0] value, input int eighth);
    real period;
    real end_ns;
    real phase;
    period = 8.0 * core_period_ns;
    forever begin
      @(posedge ring_clk);
      end_ns = $realtime + 32.0 * RING_PERIOD_NS;
      phase = (end_ns - out_clk_rise_ns) / period;
      phase = phase - $floor(phase);
      if (phase >= eighth / 8.0 && phase < (eighth + 1) / 8.0)
        break;
    end
    ring.ready_ns = $realtime;
    fork
      begin
        #(end_ns + 1.0 - $realtime);
        valid_at_write = out_valid;
      end
    join_none
    #(0.0);
    reg_write(address, value);
  endtask

  // Return the time from the last rising edge of out_clk to a moment
  function automatic real out_phase_ns(input real time_ns);
    real period;
    period = 8.0 * core_period_ns;
    return (time_ns - out_clk_rise_ns) - period * $floor((time_ns - out_clk_rise_ns) / period);
  endfunction

  // Phases at which the self-test is started in out_port_reset
  localparam int BIST_EIGHTHS [4] = '{2, 3, 4, 6};

  // Datapath resets and self-tests at each phase of out_clk, half of them in a byte burst, then rst_n
  task automatic run_out_port_reset();
    bit bist;
    int eighth;
    int late_before;
    real start_ns;
    real done_ns;
    string kind;

    power_on(16'h0000);
    monitor.launch_counted = 1'b1;
    wait_frames(1, 12 * frame_us(), "out_port_reset: acquisition");

    for (int step = 0; step < 8 + $size(BIST_EIGHTHS); step++) begin
      bist = step >= 8;
      eighth = bist ? BIST_EIGHTHS[step - 8] : step;
      kind = bist ? "BIST_CONTROL = 1" : "CTRL = 0x0001";
      wait_status(16'h0083, 16'h0083, 6 * frame_us(), "out_port_reset: both satellites locked, out_lock high");

      // start half of the writes with a burst, so a byte is under way when the reset takes effect
      if (step % 2 == 0)
        @(posedge out_valid);
      late_before = monitor.late_changes;
      monitor.disturb(1'b0);
      monitor.lock_low_seen = 1'b0;
      write_at_out_phase(bist ? REG_BIST_CONTROL : REG_CTRL, bist ? 16'h0001 : CTRL_DP_RESET, eighth);
      start_ns = ring.last_edge_ns;
      monitor.disturb(1'b0);
      if (bist) begin
        #(1000.0);
        monitor.quiet = 1'b1;
        wait_bist(400.0, done_ns);
      end else begin
        monitor.quiet = 1'b1;
        reg_write(REG_CTRL, 16'h0000);
      end
      monitor.quiet = 1'b0;
      if (!monitor.lock_low_seen)
        bench_fail($sformatf("out_port_reset: out_lock did not fall after %s", kind));
      $display("out_port_reset: %s, 32nd edge %0.1f ns after out_clk rose, byte under way %0d, out_lock fell %0.2f ns after out_clk rose, %0d late changes",
               kind, out_phase_ns(start_ns), valid_at_write, lock_fall_launch_ns, monitor.late_changes - late_before);
      if (bist)
        reg_write(REG_IRQ_STATUS, 16'h0001 << IRQ_BIST_DONE);
      wait_new_frame(12 * frame_us(), "out_port_reset: reacquisition");
    end

    // rst_n in mid-period and in a burst clears the outputs at once
    wait_status(16'h0083, 16'h0083, 6 * frame_us(), "out_port_reset: locked before rst_n");
    @(posedge out_valid);
    #(3.5 * core_period_ns);
    monitor.disturb(1'b0);
    $display("out_port_reset: rst_n falls %0.1f ns after out_clk rose, out_valid %b out_lock %b",
             $realtime - out_clk_rise_ns, out_valid, out_lock);
    assert_chip_reset();
    #(1.0);
    if (out_data !== 4'h0 || out_valid !== 1'b0 || out_sof !== 1'b0 || out_lock !== 1'b0)
      bench_fail($sformatf("out_port_reset: 1 ns after rst_n fell, data %h valid %b sof %b lock %b",
                           out_data, out_valid, out_sof, out_lock));
    $display("out_port_reset: rst_n cleared the outputs at once");
    #(400.0);
    @(posedge ring_clk);
    #(5.0);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    configure(16'h0000);
    wait_frames(1, 12 * frame_us(), "out_port_reset: after rst_n");

    $display("FIGURE out_port_reset_late_changes %0d", monitor.late_changes);
    if (monitor.late_changes != 0)
      bench_fail($sformatf("out_port_reset: %0d output changes later than %0.0f%% of the out_clk period after its rising edge",
                           monitor.late_changes, LAUNCH_LIMIT * 100.0));
    check_flags("out_port_reset");
    finish_run();
  endtask

  // Wait until DESKEW_STATUS shows both streams tracked
  task automatic wait_both_tracked(input real timeout_us, input string what);
    logic [15:0] value;
    real limit_ns;
    limit_ns = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(REG_DESKEW_STATUS, value);
      if (value[1:0] == 2'b11)
        break;
      if ($realtime > limit_ns)
        bench_fail($sformatf("%s: DESKEW_STATUS 0x%04h, both streams not tracked within %0.0f us", what, value,
                             timeout_us));
      #(5000.0);
    end
  endtask

  // Lag of the late satellite behind the other one at each placement in late_placement, in symbols. The
  // first is set by the run, and a negative lag makes the late satellite lead.
  localparam int LATE_SKEWS [4] = '{0, -250, 275, -300};

  // One satellite comes on the air while the other is decoded alone, four times at different skews
  task automatic run_late_placement();
    srx_channel late;
    srx_channel early;
    logic [15:0] value;
    longint placed_frame;
    real limit_ns;
    int ended;

    early = (satellite == "B") ? channel_b : channel_a;
    late = (satellite == "B") ? channel_a : channel_b;
    late.gain = 0.0;
    channel_a.configure(-12.0, 14.0, 7000.0);
    channel_b.configure(-15.0, 14.0, -11000.0);
    power_on(16'h0000);
    wait_frames(2, 12 * frame_us(), {"late_placement: ", early.name, " alone"});
    show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", (early == channel_a) ? 16'h0001 : 16'h0006, 16'h0037,
                {"late_placement: ", early.name, " tracked alone"});

    for (int n = 0; n < $size(LATE_SKEWS); n++) begin
      // move the silent satellite to its next lag
      if (n > 0) begin
        late.delay_samples = early.delay_samples + LATE_SKEWS[n] * SAMPLES_PER_SYMBOL + 11;
        late.cached_symbol = -1;
      end

      // bring the silent satellite on at a random point of a frame
      wait_clear(4 * frame_us(), {"late_placement: ", early.name, " alone"});
      wait_symbols(random_below(frame_length));
      $display("late_placement: satellite %s on the air, B minus A %0.2f symbols", late.name,
               real'(channel_b.delay_samples - channel_a.delay_samples) / SAMPLES_PER_SYMBOL);
      // Allow the frame under way at the placement to end early, with every byte sent right. No frame may
      // be lost or wrong, and the byte gap limit holds throughout.
      ended = monitor.frames_ended_early;
      monitor.cuts_allowed = 1;
      late.gain = 1.0;
      wait_status(16'h0003, 16'h0003, 8 * frame_us(), {"late_placement: ", late.name, " acquired"});
      wait_both_tracked(2 * frame_us(), {"late_placement: ", late.name, " placed"});
      check_skew("late_placement");
      reg_read(REG_DESKEW_STATUS, value);
      $display("late_placement: DESKEW_STATUS 0x%04h", value);
      if (value[2] != (channel_b.delay_samples > channel_a.delay_samples))
        bench_fail($sformatf("late_placement: DESKEW_STATUS 0x%04h, the leading satellite paces", value));

      // require whole frames after the one under way at the placement
      placed_frame = early.symbol_at($realtime - 3.1) / frame_length;
      limit_ns = $realtime + 4 * frame_us() * 1000.0;
      while (monitor.last_frame <= placed_frame) begin
        if ($realtime > limit_ns)
          bench_fail($sformatf("late_placement: frame %0d not sent whole after the placement", placed_frame + 1));
        #(2000.0);
      end
      monitor.cuts_allowed = 0;
      $display("late_placement: frames ended early at the placement %0d, frame %0d sent whole from out_sof",
               monitor.frames_ended_early - ended, monitor.last_frame);
      wait_frames(1, 2 * frame_us(), "late_placement: combined");
      $display("late_placement: largest byte gap so far %0.1f us", monitor.largest_gap_ns / 1000.0);

      // take the satellite off the air again until its stream is dropped
      if (n + 1 < $size(LATE_SKEWS)) begin
        $display("late_placement: satellite %s off the air", late.name);
        monitor.disturb(1'b0);
        late.gain = 0.0;
        wait_status(16'h0003, (early == channel_a) ? 16'h0001 : 16'h0002, 12 * frame_us(),
                    {"late_placement: ", late.name, " lost"});
        wait_frames(1, 3 * frame_us(), {"late_placement: ", early.name, " alone again"});
      end
    end
    check_flags("late_placement");
    finish_run();
  endtask

  // skews of skew_half in samples, 527.78 down to 527.58 symbols
  localparam int HALF_SKEWS [4] = '{19000, 18997, 18995, 18993};

  // skews of skew_half with +near_half, 1 to 8 samples below N/2, and the trailing delay modulo 9 samples
  localparam int NEAR_HALF_SKEWS [4] = '{19007, 19005, 19003, 19000};

  // Skews just below N/2, each acquired after a datapath reset
  task automatic run_skew_half();
    srx_channel leader;
    srx_channel trailer;
    logic [15:0] value;
    int skews [4];
    int skew;
    int misses;
    int combine_frames;
    string expected;

    if (near_half)
      skews = NEAR_HALF_SKEWS;
    else
      skews = HALF_SKEWS;
    leader = (skew_symbols > 0) ? channel_a : channel_b;
    trailer = (skew_symbols > 0) ? channel_b : channel_a;
    channel_a.configure(-12.0, 12.0, 4000.0);
    channel_b.configure(-15.0, 12.0, -3000.0);
    channel_a.sigma = 0.0;
    channel_b.sigma = 0.0;
    misses = 0;

    // At phase 2 both newest symbols come in one core cycle at every listed skew, which release 1.4 refused.
    if (near_half)
      trailer.delay_samples += ((near_phase - trailer.delay_samples) % 9 + 9) % 9;
    power_on(16'h0000);

    for (int n = 0; n < half_skews; n++) begin
      // A minus B, in symbols, so negative when A leads
      skew = (skew_symbols > 0) ? -skews[n] : skews[n];
      monitor.disturb(1'b0);
      reg_write(REG_CTRL, CTRL_DP_RESET);
      monitor.quiet = 1'b1;
      leader.delay_samples = trailer.delay_samples - skews[n];
      leader.cached_symbol = -1;
      reg_write(REG_CTRL, 16'h0000);
      monitor.quiet = 1'b0;
      $display("skew_half: %s leads by %0.2f symbols (A minus B %0.2f), N/2 = %0d", leader.name,
               skews[n] / 36.0, skew / 36.0, frame_length / 2);
      $display("skew_half: delays A %0d, B %0d samples", channel_a.delay_samples, channel_b.delay_samples);

      // both tracked with the trailing satellite pacing, and SKEW either integer next to the skew
      wait_status(16'h0003, 16'h0003, 6 * frame_us(), "skew_half: both frame locks");
      wait_both_tracked(2 * frame_us(), "skew_half: both placed");

      // An exact frame before both are tracked came from one satellite alone for over a frame. Placing the
      // trailing one beside it then cuts the frame under way, and the next frame waits up to N/2 for the
      // trailing symbols (deskew chapter, Pointer placement).
      combine_frames = 2;
      if (!monitor.truncation_allowed) begin
        $display("skew_half: one satellite decoded alone before the other was placed, one cut frame allowed");
        monitor.cuts_allowed = 1;
        combine_frames = 3;
      end
      reg_read(REG_DESKEW_STATUS, value);
      expected = (skew_symbols > 0) ? "B" : "A";
      $display("skew_half: DESKEW_STATUS 0x%04h, %s paces, expected %s", value, value[2] ? "B" : "A", expected);
      if ((value & 16'h0037) != ((skew_symbols > 0) ? 16'h0007 : 16'h0003)) begin
        misses++;
        $display("skew_half: DESKEW_STATUS 0x%04h, expected both tracked with %s, the trailing satellite, pacing",
                 value, expected);
      end
      reg_read(REG_SKEW, value);
      $display("skew_half: SKEW reads %0d, expected %0d or %0d", $signed(value), skew / 36,
               (skew > 0) ? skew / 36 + 1 : skew / 36 - 1);
      if (!($signed(value) == skew / 36 || $signed(value) == ((skew > 0) ? skew / 36 + 1 : skew / 36 - 1))) begin
        misses++;
        $display("skew_half: SKEW reads %0d, wrong for A minus B = %0.2f symbols", $signed(value), skew / 36.0);
      end

      if (misses != 0)
        bench_fail($sformatf("skew_half: %0d wrong status readings at A minus B = %0.2f symbols", misses, skew / 36.0));

      // every byte right, from a frame begun after the reset
      wait_clear(4 * frame_us(), "skew_half: combined");
      wait_frames(1, combine_frames * frame_us(), "skew_half: combined");
      monitor.cuts_allowed = 0;
    end
    check_flags("skew_half");
    finish_run();
  endtask

  // slip positions and rounds of alone_slips
  localparam int ALONE_FIRST_POSITION = 485;
  localparam int ALONE_POSITIONS      = 5;
  localparam int ALONE_ROUNDS         = 10;
  localparam int ALONE_MUTED_BYTES    = 24;

  // One-symbol slips 55 to 59 data symbols before the frame end, of a satellite decoded alone
  task automatic run_alone_slips();
    srx_channel channel;
    bit clean;
    bit withheld;
    int position;
    int symbols;
    int ended;
    string direction;
    int slips;
    int failures;
    int short_cuts;
    int sent;

    channel = (satellite == "B") ? channel_b : channel_a;
    channel_a.configure(-12.0, 14.0, 7000.0);
    channel_b.configure(-15.0, 14.0, -11000.0);
    acquire_skewed("alone_slips");
    reg_write(REG_COMBINER, (satellite == "B") ? 16'h0002 : 16'h0001);
    wait_frames(2, 3 * frame_us(), {"alone_slips: ", channel.name, " alone"});
    $display("alone_slips: satellite %s alone slips at positions %0d to %0d, %0d to %0d data symbols before the frame end",
             channel.name, ALONE_FIRST_POSITION, ALONE_FIRST_POSITION + ALONE_POSITIONS - 1,
             frame_length - ALONE_FIRST_POSITION - ALONE_POSITIONS + 1, frame_length - ALONE_FIRST_POSITION);

    for (int round = 0; round < ALONE_ROUNDS; round++)
      for (int n = 0; n < 2 * ALONE_POSITIONS; n++) begin
        position = ALONE_FIRST_POSITION + n / 2;
        symbols = (n % 2) ? 1 : -1;
        direction = (symbols > 0) ? "late" : "early";
        ended = monitor.frames_ended_early;
        slip_and_judge(channel, position, symbols, clean, withheld, "alone_slips");
        slips++;
        sent = (monitor.frames_ended_early > ended) ? monitor.last_cut_bytes : frame_bytes(frame_length);
        if (!clean || withheld) begin
          failures++;
          $display("alone_slips: round %0d, %s slip at position %0d failed", round, direction, position);
        end
        if (frame_bytes(frame_length) - sent < ALONE_MUTED_BYTES) begin
          short_cuts++;
          $display("alone_slips: slipped frame sent %0d of %0d bytes, the last %0d or more must be muted", sent,
                   frame_bytes(frame_length), ALONE_MUTED_BYTES);
        end
      end

    $display("FIGURE alone_slips_failed %0d", failures);
    if (failures != 0 || short_cuts != 0)
      bench_fail($sformatf("alone_slips: %0d of %0d slips of satellite %s alone sent a wrong byte or withheld a frame, %0d cut fewer than %0d bytes",
                           failures, slips, channel.name, short_cuts, ALONE_MUTED_BYTES));
    check_flags("alone_slips");
    finish_run();
  endtask

  // Put the trailing satellite a number of samples behind the leading one. The trailing satellite keeps a
  // given whole delay and takes the fraction of a sample as a delay of its pulses.
  function automatic void set_lead(input srx_channel leader, input srx_channel trailer, input longint trailing_delay,
                                   input real samples);
    trailer.delay_samples = trailing_delay;
    trailer.set_fraction(samples - $floor(samples));
    trailer.cached_symbol = -1;
    leader.delay_samples = trailing_delay - longint'($floor(samples));
    leader.set_fraction(0.0);
    leader.cached_symbol = -1;
  endfunction

  // Read DESKEW_STATUS and SKEW and count the readings that do not show both satellites tracked, the
  // trailing one pacing and no error flag, or a SKEW more than a symbol from the placed skew. Below N/2 that
  // range holds only integers of the skew's own sign.
  task automatic read_near_half(input bit a_leads, input string what, output int misses,
                                output logic [15:0] status, output logic [15:0] skew);
    int lowest;
    int highest;
    lowest = int'($ceil(placed_skew() - 1.0));
    highest = int'($floor(placed_skew() + 1.0));
    misses = 0;
    reg_read(REG_DESKEW_STATUS, status);
    reg_read(REG_SKEW, skew);
    $display("%s: DESKEW_STATUS 0x%04h (%s paces), SKEW %0d, expected %s pacing, no error and SKEW %0d to %0d", what,
             status, status[2] ? "B" : "A", $signed(skew), a_leads ? "B" : "A", lowest, highest);
    if ((status & 16'h003F) != (a_leads ? 16'h0007 : 16'h0003))
      misses++;
    if ($signed(skew) < lowest || $signed(skew) > highest)
      misses++;
  endtask

  // Return a skew in converter samples, drawn between two distances below N/2 given in symbols
  function automatic real draw_near_half(input real closest, input real farthest);
    return SAMPLES_PER_SYMBOL * (frame_length / 2.0 - closest - (farthest - closest) * random_below(1001) / 1000.0);
  endfunction

  // rounds of the near_half runs, and the skews of near_half_fraction in symbols below N/2
  localparam int  NEAR_HALF_ROUNDS     = 14;
  localparam real NEAR_HALF_CLOSEST    = 1.0 / 256.0;
  localparam real NEAR_HALF_FARTHEST   = 1.0 / 40.0;

  // Skews just below N/2, with the leading satellite drawn in each round and each acquired after a
  // datapath reset. near_half_noise takes one sample below N/2 at 8 dB Es/N0, near_half_fraction a fraction
  // of a sample below N/2 without noise.
  task automatic run_near_half(input bit fraction);
    srx_channel leader;
    srx_channel trailer;
    logic [15:0] status;
    logic [15:0] skew;
    longint trailing_delay;
    real samples;
    real set_ns;
    int misses;
    int ended;
    bit a_leads;

    channel_a.configure(-12.0, 8.0, 4000.0);
    channel_b.configure(-15.0, 8.0, -3000.0);
    if (fraction) begin
      channel_a.sigma = 0.0;
      channel_b.sigma = 0.0;
    end
    trailing_delay = channel_b.delay_samples;
    power_on(16'h0000);

    for (int round = 0; round < NEAR_HALF_ROUNDS; round++) begin
      // draw the leading satellite and the skew
      a_leads = random_below(2) == 0;
      leader = a_leads ? channel_a : channel_b;
      trailer = a_leads ? channel_b : channel_a;
      if (fraction)
        samples = draw_near_half(NEAR_HALF_CLOSEST, NEAR_HALF_FARTHEST);
      else
        samples = SAMPLES_PER_SYMBOL * frame_length / 2.0 - 1.0;

      // move the satellites under a datapath reset
      monitor.disturb(1'b0);
      reg_write(REG_CTRL, CTRL_DP_RESET);
      set_ns = ring.last_edge_ns;
      monitor.quiet = 1'b1;
      set_lead(leader, trailer, trailing_delay, samples);
      #(set_ns + 2000.0 - $realtime);
      reg_write(REG_CTRL, 16'h0000);
      monitor.quiet = 1'b0;
      $display("%s: round %0d, %s leads by %0.4f symbols (%0.3f samples below N/2 = %0d), DP_RESET held %0.2f us",
               test, round, leader.name, samples / SAMPLES_PER_SYMBOL, SAMPLES_PER_SYMBOL * frame_length / 2.0 - samples,
               frame_length / 2, (ring.last_edge_ns - set_ns) / 1000.0);

      // both acquired and placed
      wait_status(16'h0003, 16'h0003, 12 * frame_us(), {test, ": both frame locks"});
      wait_both_tracked(3 * frame_us(), {test, ": both placed"});
      read_near_half(a_leads, {test, ": placed"}, misses, status, skew);

      // Placing the trailing satellite may end the frame under way early, once, with every byte sent right.
      ended = monitor.frames_ended_early;
      monitor.cuts_allowed = 1;
      wait_frames(3, 8 * frame_us(), {test, ": three frames from both satellites"});
      monitor.cuts_allowed = 0;

      read_near_half(a_leads, $sformatf("%s: round %0d", test, round), misses, status, skew);
      $display("%s: round %0d, %0d frames ended early after the placement, largest byte gap so far %0.1f us", test,
               round, monitor.frames_ended_early - ended, monitor.largest_gap_ns / 1000.0);
      if (misses != 0)
        bench_fail($sformatf("%s: round %0d, DESKEW_STATUS 0x%04h and SKEW %0d with %s leading by %0.4f symbols",
                             test, round, status, $signed(skew), leader.name, samples / SAMPLES_PER_SYMBOL));
    end
    check_flags(test);
    finish_run();
  endtask

  // rounds, skews in symbols below N/2, noise and carrier offsets of the payload runs near N/2
  localparam int  PAYLOAD_ROUNDS     = 10;
  localparam int  HELD_ROUNDS        = 6;
  localparam int  HELD_FRAMES        = 8;
  localparam int  TRACK_FRAMES       = 6;
  localparam real WIDE_CLOSEST       = 0.5;
  localparam real WIDE_FARTHEST      = 2.5;
  localparam real MARGIN_CLOSEST     = 0.30;
  localparam real MARGIN_FARTHEST    = 0.45;
  localparam real MARGIN_ESN0_DB     = 7.0;
  localparam real OFFSET_LIMIT_HZ    = 5000.0;

  // Return a carrier offset in Hz drawn within OFFSET_LIMIT_HZ either way
  function automatic real draw_offset();
    return OFFSET_LIMIT_HZ * (2.0 * random_below(1001) / 1000.0 - 1.0);
  endfunction

  // Skews near N/2 in rounds as in run_near_half, each with the payload of the run. Where the payload repeats
  // from frame to frame, a pairing a frame off agrees in nearly every bit of the first data symbols.
  // near_half_same changes to random bytes once both streams are tracked and near_half_held after
  // HELD_FRAMES frames. The other runs keep their payload throughout.
  task automatic run_near_half_payload();
    srx_channel leader;
    srx_channel trailer;
    logic [15:0] status;
    logic [15:0] skew;
    longint trailing_delay;
    payload_t first_payload;
    real closest;
    real farthest;
    real samples;
    real offset_a;
    real offset_b;
    real set_ns;
    int rounds;
    int misses;
    int ended;
    bit a_leads;
    bit noisy;

    // payload, skews, noise and rounds of the run
    rounds = PAYLOAD_ROUNDS;
    noisy = 1'b0;
    case (test)
      "near_half_same":        begin first_payload = PAYLOAD_REPEATED; closest = WIDE_CLOSEST; farthest = WIDE_FARTHEST; end
      "near_half_fixed":       begin first_payload = PAYLOAD_HEADER; closest = WIDE_CLOSEST; farthest = WIDE_FARTHEST; end
      "near_half_fixed_close": begin first_payload = PAYLOAD_HEADER; closest = NEAR_HALF_CLOSEST; farthest = NEAR_HALF_FARTHEST; end
      "near_half_held":        begin
                                 first_payload = PAYLOAD_REPEATED;
                                 closest = NEAR_HALF_CLOSEST;
                                 farthest = NEAR_HALF_FARTHEST;
                                 rounds = HELD_ROUNDS;
                               end
      "near_half_margin":      begin
                                 first_payload = PAYLOAD_RANDOM;
                                 closest = MARGIN_CLOSEST;
                                 farthest = MARGIN_FARTHEST;
                                 noisy = 1'b1;
                               end
      default:                 bench_fail($sformatf("unknown payload run %s", test));
    endcase
    case (payload_name)
      "":         ;
      "random":   first_payload = PAYLOAD_RANDOM;
      "repeated": first_payload = PAYLOAD_REPEATED;
      "header":   first_payload = PAYLOAD_HEADER;
      default:    bench_fail($sformatf("payload=%s, the payloads are random, repeated and header", payload_name));
    endcase
    tx.set_payload(first_payload);
    trailing_delay = channel_b.delay_samples;
    power_on(16'h0000);

    for (int round = 0; round < rounds; round++) begin
      // draw the leading satellite, the skew and both carrier offsets
      a_leads = random_below(2) == 0;
      leader = a_leads ? channel_a : channel_b;
      trailer = a_leads ? channel_b : channel_a;
      samples = draw_near_half(closest, farthest);
      offset_a = draw_offset();
      offset_b = draw_offset();

      // move the satellites and restart the payload under a datapath reset
      monitor.disturb(1'b0);
      reg_write(REG_CTRL, CTRL_DP_RESET);
      set_ns = ring.last_edge_ns;
      monitor.quiet = 1'b1;
      set_lead(leader, trailer, trailing_delay, samples);
      channel_a.configure(-12.0, MARGIN_ESN0_DB, offset_a);
      channel_b.configure(-15.0, MARGIN_ESN0_DB, offset_b);
      if (!noisy) begin
        channel_a.sigma = 0.0;
        channel_b.sigma = 0.0;
      end
      if (tx.payload != first_payload)
        tx.set_payload(first_payload);
      #(set_ns + 2000.0 - $realtime);
      reg_write(REG_CTRL, 16'h0000);
      monitor.quiet = 1'b0;
      $display("%s: round %0d, %s leads by %0.4f symbols (%0.4f symbols below N/2 = %0d), offsets A %0.0f Hz, B %0.0f Hz, payload %s, DP_RESET held %0.2f us",
               test, round, leader.name, samples / SAMPLES_PER_SYMBOL, frame_length / 2.0 - samples / SAMPLES_PER_SYMBOL,
               frame_length / 2, offset_a, offset_b, tx.payload.name(), (ring.last_edge_ns - set_ns) / 1000.0);

      wait_status(16'h0003, 16'h0003, 12 * frame_us(), {test, ": both frame locks"});

      // Placing the trailing satellite may end the frame under way early, once, with every byte sent right.
      ended = monitor.frames_ended_early;
      monitor.cuts_allowed = 1;

      // hold the repeated payload for HELD_FRAMES frames, showing DESKEW_STATUS once a frame
      if (test == "near_half_held") begin
        for (int frame = 1; frame <= HELD_FRAMES; frame++) begin
          #(frame_us() * 1000.0);
          reg_read(REG_DESKEW_STATUS, status);
          reg_read(REG_SKEW, skew);
          $display("%s: round %0d, held frame %0d, DESKEW_STATUS 0x%04h, SKEW %0d, %0d exact frames, %0d cut", test,
                   round, frame, status, $signed(skew), monitor.frames_exact, monitor.frames_truncated);
        end
        tx.set_payload(PAYLOAD_RANDOM);
        $display("%s: round %0d, random bytes from frame %0d", test, round, tx.frames_made);
      end

      // both placed, and random bytes from then on in near_half_same
      wait_both_tracked(TRACK_FRAMES * frame_us(), {test, ": both placed"});
      if (test == "near_half_same") begin
        tx.set_payload(PAYLOAD_RANDOM);
        $display("%s: round %0d, random bytes from frame %0d", test, round, tx.frames_made);
      end
      read_near_half(a_leads, {test, ": placed"}, misses, status, skew);
      wait_frames(3, 8 * frame_us(), {test, ": three frames from both satellites"});
      monitor.cuts_allowed = 0;

      read_near_half(a_leads, $sformatf("%s: round %0d", test, round), misses, status, skew);
      $display("%s: round %0d, %0d frames ended early after both frame locks, largest byte gap so far %0.1f us", test,
               round, monitor.frames_ended_early - ended, monitor.largest_gap_ns / 1000.0);
      if (misses != 0)
        bench_fail($sformatf("%s: round %0d, DESKEW_STATUS 0x%04h and SKEW %0d with %s leading by %0.4f symbols",
                             test, round, status, $signed(skew), leader.name, samples / SAMPLES_PER_SYMBOL));
    end
    check_flags(test);
    finish_run();
  endtask

  // skew, vanish lengths and rounds of both_return
  localparam real SYMBOL_NS           = SAMPLES_PER_SYMBOL * ADC_PERIOD_NS;
  localparam real RETURN_LEAD_SYMBOLS = 211.9;
  localparam int  VANISH_SHORTEST     = 900;
  localparam int  VANISH_LONGEST      = 1300;
  localparam int  RETURN_ROUNDS       = 4;
  localparam int  RETURN_TRIES        = 8;

  // Both satellites vanish together until both streams are dropped, and come back a few times
  task automatic run_both_return();
    srx_channel leader;
    srx_channel trailer;
    logic [15:0] value;
    logic [1:0] leader_bit;
    logic [1:0] first_tracked;
    string first_name;
    longint now_symbol;
    longint back_symbol;
    real start_ns;
    real back_ns;
    real first_ns;
    real both_ns;
    real relock_ns [2];
    real limit_ns;
    int vanish;
    int ended;
    int rounds;

    if (sync_config[11:8] > 4'd1)
      bench_fail($sformatf("both_return: SYNC_CONFIG 0x%04h, the run needs MISS_LIMIT 1", sync_config));
    leader = (satellite == "B") ? channel_b : channel_a;
    trailer = (satellite == "B") ? channel_a : channel_b;
    leader_bit = (satellite == "B") ? 2'b10 : 2'b01;
    channel_a.configure(-12.0, 14.0, 7000.0);
    channel_b.configure(-15.0, 14.0, -11000.0);
    set_lead(leader, trailer, trailer.delay_samples, RETURN_LEAD_SYMBOLS * SAMPLES_PER_SYMBOL);
    acquire_skewed("both_return");
    wait_frames(2, 4 * frame_us(), "both_return: both satellites decoded");

    // A return counts as a round only when the leading satellite is placed first. It can come second when
    // its demodulator misses its first unique word after the return, and such a return is judged all the
    // same but not counted.
    rounds = 0;
    for (int attempt = 0; rounds < RETURN_ROUNDS; attempt++) begin
      if (attempt == RETURN_TRIES)
        bench_fail($sformatf("both_return: %s placed first in %0d of %0d returns, the run needs %0d", leader.name,
                             rounds, attempt, RETURN_ROUNDS));

      // schedule the return into a frame of the leading satellite, the vanish before it
      vanish = VANISH_SHORTEST + random_below(VANISH_LONGEST - VANISH_SHORTEST + 1);
      now_symbol = leader.symbol_at($realtime - 3.1);
      back_symbol = (now_symbol / frame_length) * frame_length + return_position;
      while (back_symbol - vanish < now_symbol + 8)
        back_symbol += frame_length;
      start_ns = symbol_start_ns(leader, back_symbol - vanish);
      back_ns = symbol_start_ns(leader, back_symbol);

      // both signals off, noise going on
      #(start_ns - $realtime);
      ended = monitor.frames_ended_early;
      monitor.disturb(1'b0);
      channel_a.gain = 0.0;
      channel_b.gain = 0.0;
      $display("both_return: return %0d, both satellites off the air for %0d symbols", attempt, vanish);

      // both streams dropped before the signals return
      wait_status(16'h0003, 16'h0000, (back_ns - $realtime) / 1000.0 - 10.0, "both_return: both frame locks lost");
      show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", 16'h0000, 16'h0003, "both_return: neither stream tracked");
      #(back_ns - $realtime);
      channel_a.gain = 1.0;
      channel_b.gain = 1.0;
      $display("both_return: return %0d, both satellites back at position %0d of %s", attempt, return_position,
               leader.name);

      // carrier lock of both, the leading satellite placed alone, then the trailing one
      first_tracked = 2'b00;
      relock_ns = '{-1.0, -1.0};
      limit_ns = $realtime + 8 * frame_us() * 1000.0;
      forever begin
        reg_read(REG_STATUS, value);
        for (int n = 0; n < 2; n++)
          if (relock_ns[n] < 0.0 && value[ST_CARRIER_LOCK_A + n])
            relock_ns[n] = ring.last_edge_ns;
        reg_read(REG_DESKEW_STATUS, value);
        if (first_tracked == 2'b00 && value[1:0] != 2'b00) begin
          first_tracked = value[1:0];
          first_ns = ring.last_edge_ns;
        end
        if (value[1:0] == 2'b11)
          break;
        if ($realtime > limit_ns)
          bench_fail($sformatf("both_return: DESKEW_STATUS 0x%04h, both streams not tracked within %0.0f us", value,
                               8 * frame_us()));
        #(1000.0);
      end
      both_ns = ring.last_edge_ns;
      if (first_tracked == 2'b11)
        first_name = "A and B";
      else
        first_name = (first_tracked == 2'b01) ? "A" : "B";
      $display("both_return: return %0d, carrier lock of A and B %0.0f and %0.0f symbols after the return, %s placed %0.0f symbols after it, both %0.0f symbols later",
               attempt, (relock_ns[0] - back_ns) / SYMBOL_NS, (relock_ns[1] - back_ns) / SYMBOL_NS, first_name,
               (first_ns - back_ns) / SYMBOL_NS, (both_ns - first_ns) / SYMBOL_NS);
      if (first_tracked == leader_bit)
        rounds++;
      else
        $display("both_return: return %0d, %s not placed alone first, not counted", attempt, leader.name);
      show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", (trailer == channel_b) ? 16'h0007 : 16'h0003, 16'h0037,
                  "both_return: both tracked, the trailing satellite pacing");
      check_skew("both_return");

      // every byte right and no byte gap over the limit, through the frames after the return
      wait_frames(2, 4 * frame_us(), "both_return: both satellites decoded again");
      $display("both_return: return %0d, %0d frames ended early, largest byte gap so far %0.1f us", attempt,
               monitor.frames_ended_early - ended, monitor.largest_gap_ns / 1000.0);
    end
    check_flags("both_return");
    finish_run();
  endtask

  // rounds, skews below N/2, Es/N0 and waits of near_half_blocked, the waits in frames or symbols
  localparam int  BLOCKED_ROUNDS       = 24;
  localparam int  BLOCKED_ROUND_FRAMES = 24;
  localparam real BLOCKED_CLOSEST      = 0.3;
  localparam real BLOCKED_FARTHEST     = 1.2;
  localparam real BLOCKED_ESN0_DB      = 14.0;
  localparam int  BLOCKED_LOCK_FRAMES  = 8;
  localparam int  RETURN_SHORTEST      = 300;
  localparam int  RETURN_LONGEST       = 800;
  localparam int  FIRST_BYTE_FRAMES    = 3;
  localparam int  RECEPTION_FRAMES     = 8;
  localparam int  LAST_FRAMES          = 4;

  // Satellite F is decoded alone, then its signal goes off as the other one, G, comes on N/2 - 1.2 to
  // N/2 - 0.3 symbols from it. G is placed beside F while F runs on its flywheel, and F comes back before
  // the flywheel runs out. F is A, or B with +satellite=B, and either may lead.
  // A flywheel that drifts two symbols or more while F is blocked misses F's unique words after its return,
  // and F then has no weight until its flywheel runs out. A round in which F is not confirmed again within
  // TRACK_FRAMES frames of its return is therefore judged on G alone.
  task automatic run_near_half_blocked();
    srx_channel first;
    srx_channel second;
    srx_channel leader;
    srx_channel trailer;
    logic [15:0] value;
    logic [15:0] lock_status;
    logic [15:0] lock_skew;
    logic [15:0] back_status;
    logic [15:0] back_skew;
    logic [15:0] end_status;
    logic [15:0] end_skew;
    logic [15:0] tracked_sync;
    logic [15:0] tracked_status;
    logic [15:0] tracked_skew;
    logic [15:0] late_sync;
    longint trailing_delay;
    longint frame;
    string title;
    string faults;
    string verdict;
    real samples;
    real offset_a;
    real offset_b;
    real set_ns;
    real switch_ns;
    real limit_ns;
    real lock_ns;
    real weight_ns;
    real back_ns;
    real byte_ns;
    real tracked_ns;
    real end_ns;
    real closed_ns;
    real confirmed_ns;
    int first_bit;
    int second_bit;
    int return_symbols;
    int bytes;
    int misses;
    int streak;
    int exact;
    int ended;
    int unconfirmed;
    bit a_leads;
    bit confirmed;

    first = (satellite == "B") ? channel_b : channel_a;
    second = (satellite == "B") ? channel_a : channel_b;
    first_bit = (satellite == "B") ? 1 : 0;
    second_bit = 1 - first_bit;
    watchdog_us += blocked_rounds * BLOCKED_ROUND_FRAMES * frame_us();
    trailing_delay = channel_b.delay_samples;
    $display("%s: F = %s, G = %s, %0d rounds, SYNC_CONFIG 0x%04h, watchdog %0.0f us", test, first.name, second.name,
             blocked_rounds, sync_config, watchdog_us);
    power_on(16'h0000);

    unconfirmed = 0;
    for (int round = 0; round < blocked_rounds; round++) begin
      // draw the leading satellite, the skew, both carrier offsets and F's return after G's weight
      leader = (random_below(2) == 0) ? first : second;
      trailer = (leader == first) ? second : first;
      a_leads = leader == channel_a;
      samples = draw_near_half(BLOCKED_CLOSEST, BLOCKED_FARTHEST);
      offset_a = draw_offset();
      offset_b = draw_offset();
      return_symbols = RETURN_SHORTEST + random_below(RETURN_LONGEST - RETURN_SHORTEST + 1);
      title = $sformatf("%s: round %0d, %s leads by %0.4f symbols, F = %s", test, round, leader.name,
                        samples / SAMPLES_PER_SYMBOL, first.name);
      faults = "";

      // move the satellites under a datapath reset, with only F on the air
      monitor.disturb(1'b0);
      reg_write(REG_CTRL, CTRL_DP_RESET);
      set_ns = ring.last_edge_ns;
      monitor.quiet = 1'b1;
      set_lead(leader, trailer, trailing_delay, samples);
      channel_a.configure(-12.0, BLOCKED_ESN0_DB, offset_a);
      channel_b.configure(-15.0, BLOCKED_ESN0_DB, offset_b);
      first.gain = 1.0;
      second.gain = 0.0;
      #(set_ns + 2000.0 - $realtime);
      reg_write(REG_CTRL, 16'h0000);
      monitor.quiet = 1'b0;
      $display("%s (%0.4f symbols below N/2 = %0d), offsets A %0.0f Hz, B %0.0f Hz, DP_RESET held %0.2f us", title,
               frame_length / 2.0 - samples / SAMPLES_PER_SYMBOL, frame_length / 2, offset_a, offset_b,
               (ring.last_edge_ns - set_ns) / 1000.0);

      // F acquired, placed alone and decoded for 2N symbols
      wait_status(16'h0003, (first_bit == 1) ? 16'h0002 : 16'h0001, 12 * frame_us(),
                  $sformatf("%s: round %0d, F in frame lock alone", test, round));
      show_expect(REG_DESKEW_STATUS, "DESKEW_STATUS", (first_bit == 1) ? 16'h0006 : 16'h0001, 16'h0037,
                  $sformatf("%s: round %0d, F tracked alone", test, round));
      wait_symbols(2 * frame_length);

      // F off the air and G on at one instant, the noise of both going on
      monitor.disturb(1'b0);
      first.gain = 0.0;
      second.gain = 1.0;
      switch_ns = $realtime;
      $display("%s: round %0d, F (%s) off the air and G (%s) on at %0.1f us", test, round, first.name, second.name,
               switch_ns / 1000.0);

      // G in frame lock and confirmed, with F still locked on its flywheel
      limit_ns = $realtime + BLOCKED_LOCK_FRAMES * frame_us() * 1000.0;
      forever begin
        reg_read(REG_SYNC_STATUS, value);
        if (value[second_bit] && value[6 + second_bit])
          break;
        if ($realtime > limit_ns)
          bench_fail($sformatf("%s: SYNC_STATUS 0x%04h, G not in frame lock and confirmed within %0.0f us", title,
                               value, BLOCKED_LOCK_FRAMES * frame_us()));
        #(1000.0);
      end
      lock_ns = ring.last_edge_ns;
      if (!value[first_bit])
        bench_fail($sformatf("%s: SYNC_STATUS 0x%04h, F out of frame lock before G was placed", title, value));
      reg_read(REG_DESKEW_STATUS, lock_status);
      reg_read(REG_SKEW, lock_skew);
      $display("%s: round %0d, G placed %0.0f symbols after the switch, SYNC_STATUS 0x%04h, DESKEW_STATUS 0x%04h, SKEW %0d",
               test, round, (lock_ns - switch_ns) / SYMBOL_NS, value, lock_status, $signed(lock_skew));

      // F back 300 to 800 symbols after G has weight, or 2N symbols after G's lock if it has none by then
      bytes = monitor.bytes_seen;
      byte_ns = -1.0;
      weight_ns = -1.0;
      back_ns = lock_ns + 2 * frame_length * SYMBOL_NS;
      forever begin
        if (weight_ns < 0.0) begin
          reg_read(REG_DESKEW_STATUS, value);
          if (value[second_bit]) begin
            weight_ns = ring.last_edge_ns;
            back_ns = weight_ns + return_symbols * SYMBOL_NS;
          end
        end
        if (byte_ns < 0.0 && monitor.bytes_seen != bytes)
          byte_ns = $realtime;
        if (back_ns - $realtime < 1.0)
          break;
        #((back_ns - $realtime < 1000.0) ? back_ns - $realtime : 1000.0);
      end
      first.gain = 1.0;
      back_ns = $realtime;

      // Placing F again beside G from its own timing can end the frame under way early, and so can the slip
      // correction of an F that comes back a symbol off.
      monitor.cuts_allowed = 2;
      reg_read(REG_SYNC_STATUS, value);
      reg_read(REG_DESKEW_STATUS, back_status);
      reg_read(REG_SKEW, back_skew);
      if (weight_ns < 0.0)
        $display("%s: round %0d, F back %0.0f symbols after G's lock, G without weight, SYNC_STATUS 0x%04h, DESKEW_STATUS 0x%04h, SKEW %0d",
                 test, round, (back_ns - lock_ns) / SYMBOL_NS, value, back_status, $signed(back_skew));
      else
        $display("%s: round %0d, F back %0.0f symbols after G's lock and %0.0f after its weight, SYNC_STATUS 0x%04h, DESKEW_STATUS 0x%04h, SKEW %0d",
                 test, round, (back_ns - lock_ns) / SYMBOL_NS, (back_ns - weight_ns) / SYMBOL_NS, value, back_status,
                 $signed(back_skew));

      // G's first bytes, F confirmed, both tracked, and the frames that the monitor closes until the end
      end_ns = back_ns + RECEPTION_FRAMES * frame_length * SYMBOL_NS;
      limit_ns = back_ns + TRACK_FRAMES * frame_length * SYMBOL_NS;
      tracked_ns = -1.0;
      confirmed_ns = -1.0;
      confirmed = 1'b0;
      streak = 0;
      frame = monitor.last_frame;
      exact = monitor.frames_exact;
      ended = monitor.frames_ended_early;
      closed_ns = -1.0;
      forever begin
        // Both confirmed bits are required with the TRACK bits, because a stream that was paired before it
        // lost its signal keeps its TRACK bit while it is blocked.
        if (tracked_ns < 0.0 && $realtime <= limit_ns) begin
          reg_read(REG_SYNC_STATUS, tracked_sync);
          if (tracked_sync[6 + first_bit] && confirmed_ns < 0.0) begin
            confirmed_ns = ring.last_edge_ns;
            confirmed = 1'b1;
          end
          reg_read(REG_DESKEW_STATUS, tracked_status);
          if ((tracked_sync & 16'h00C3) == 16'h00C3 && (tracked_status & 16'h003F) == (a_leads ? 16'h0007 : 16'h0003)) begin
            tracked_ns = ring.last_edge_ns;
            read_near_half(a_leads, $sformatf("%s: round %0d, both tracked", test, round), misses, tracked_status,
                           tracked_skew);
            if (misses != 0)
              faults = {faults, $sformatf(", SKEW %0d once both tracked", $signed(tracked_skew))};
          end
        end
        else if (confirmed_ns < 0.0 && $realtime > limit_ns) begin
          reg_read(REG_SYNC_STATUS, late_sync);
          if (late_sync[6 + first_bit])
            confirmed_ns = ring.last_edge_ns;
        end
        if (byte_ns < 0.0 && monitor.bytes_seen != bytes)
          byte_ns = $realtime;

        // A frame counts toward the last ones when it follows the one before and is whole and right.
        if (monitor.last_frame != frame) begin
          if (monitor.last_frame == frame + 1 && monitor.frames_exact == exact + 1 && monitor.frames_ended_early == ended)
            streak++;
          else
            streak = 0;
          frame = monitor.last_frame;
          exact = monitor.frames_exact;
          ended = monitor.frames_ended_early;
          closed_ns = $realtime;
        end
        if (end_ns - $realtime < 1.0)
          break;
        #((end_ns - $realtime < 1000.0) ? end_ns - $realtime : 1000.0);
      end
      monitor.cuts_allowed = 0;

      // judge the round, on G alone when F was not confirmed again in time
      if (byte_ns < 0.0 || byte_ns - lock_ns > FIRST_BYTE_FRAMES * frame_length * SYMBOL_NS)
        faults = {faults, $sformatf(", no byte of G within %0d frames of its lock", FIRST_BYTE_FRAMES)};
      if (confirmed) begin
        if (tracked_ns < 0.0)
          faults = {faults, $sformatf(", SYNC_STATUS 0x%04h and DESKEW_STATUS 0x%04h, not both confirmed and tracked with %s pacing and no error within %0d frames of F's return",
                                      tracked_sync, tracked_status, a_leads ? "B" : "A", TRACK_FRAMES)};
        read_near_half(a_leads, $sformatf("%s: round %0d, end", test, round), misses, end_status, end_skew);
        if (misses != 0)
          faults = {faults, ", wrong DESKEW_STATUS or SKEW at the end"};
      end
      else begin
        unconfirmed++;
        reg_read(REG_DESKEW_STATUS, end_status);
        reg_read(REG_SKEW, end_skew);
        $display("%s: round %0d, F not confirmed again within %0d frames of its return, SYNC_STATUS 0x%04h and DESKEW_STATUS 0x%04h then, DESKEW_STATUS 0x%04h at the end, expected %s tracked alone and no error",
                 test, round, TRACK_FRAMES, tracked_sync, tracked_status, end_status, second.name);
        if ((tracked_status & 16'h0033) != (second_bit ? 16'h0002 : 16'h0001))
          faults = {faults, $sformatf(", DESKEW_STATUS 0x%04h with F not confirmed %0d frames after its return",
                                      tracked_status, TRACK_FRAMES)};
        if ((end_status & 16'h0033) != (second_bit ? 16'h0002 : 16'h0001))
          faults = {faults, $sformatf(", DESKEW_STATUS 0x%04h at the end with F not confirmed again", end_status)};
      end
      if (streak < LAST_FRAMES || end_ns - closed_ns > 2 * frame_length * SYMBOL_NS)
        faults = {faults, $sformatf(", last %0d frames not whole and right (%0d in a row)", LAST_FRAMES, streak)};
      $display("%s: round %0d, G locked %0.0f symbols after the switch, first byte of G %s, F confirmed %s, both tracked %s, %0d whole frames in a row at the end",
               test, round, (lock_ns - switch_ns) / SYMBOL_NS,
               (byte_ns < 0.0) ? "none" : $sformatf("%0.0f symbols after its lock", (byte_ns - lock_ns) / SYMBOL_NS),
               (confirmed_ns < 0.0) ? "never" : $sformatf("%0.0f symbols after its return", (confirmed_ns - back_ns) / SYMBOL_NS),
               (tracked_ns < 0.0) ? "never" : $sformatf("%0.0f symbols after F's return", (tracked_ns - back_ns) / SYMBOL_NS),
               streak);
      verdict = (faults == "") ? "pass" : "FAIL";
      if (!confirmed)
        verdict = {"F not confirmed again, ", verdict};
      $display("%s: DESKEW_STATUS 0x%04h and SKEW %0d at G's placement, 0x%04h and %0d at F's return, 0x%04h and %0d at the end, %s",
               title, lock_status, $signed(lock_skew), back_status, $signed(back_skew), end_status, $signed(end_skew),
               verdict);
      if (faults != "") begin
        $display("%s: F not confirmed again in %0d of %0d rounds run", test, unconfirmed, round + 1);
        bench_fail($sformatf("%s: %s, DESKEW_STATUS 0x%04h and SKEW %0d at G's placement, 0x%04h and %0d at F's return, 0x%04h and %0d at the end",
                             title, faults.substr(2, faults.len() - 1), lock_status, $signed(lock_skew), back_status,
                             $signed(back_skew), end_status, $signed(end_skew)));
      end
    end
    $display("%s: F not confirmed again in %0d of %0d rounds", test, unconfirmed, blocked_rounds);
    check_flags(test);
    finish_run();
  endtask

  // Run the test named by the plusargs
  task automatic run_test();
    case (test)
      "workload":    run_workload();
      "bist":        run_bist();
      "ring":        run_ring();
      "resets_min":  run_resets_min();
      "skew":        run_skew();
      "skew_reads":  run_skew_reads();
      "loss":        run_loss();
      "blockage":    run_blockage();
      "adc_fast":    run_adc(200.0, 1'b1, 16'h0000);
      "adc_slow":    begin
                       channel_a.twos_complement = 1'b1;
                       channel_b.twos_complement = 1'b1;
                       channel_b.invert_spectrum = 1'b1;
                       run_adc(-200.0, 1'b0, 16'h0005);
                     end
      "fifo_resets": run_fifo_resets();
      "fade":        run_fade();
      "skew_max":    run_skew_max();
      "end_slips":   run_end_slips();
      "replace_pairs": run_replace_pairs();
      "out_port_reset": run_out_port_reset();
      "late_placement": run_late_placement();
      "skew_half":   run_skew_half();
      "alone_slips": run_alone_slips();
      "near_half_noise": run_near_half(1'b0);
      "near_half_fraction": run_near_half(1'b1);
      "near_half_same", "near_half_fixed", "near_half_fixed_close", "near_half_held", "near_half_margin":
                     run_near_half_payload();
      "both_return": run_both_return();
      "near_half_blocked": run_near_half_blocked();
      default:       bench_fail($sformatf("unknown run %s", test));
    endcase
  endtask

  initial begin
    core_clk = 1'b0;
    adc_clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    adc_a = 10'h200;
    adc_b = 10'h200;
    adc_scale = 1.0;
    signal_on = 1'b1;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9E3779B9 + 32'h1234567;
    garbage_state = random_state ^ 32'h5A5A5A5A;
    frame_length = 0;
    skew_symbols = 0;
    void'($value$plusargs("frame=%d", frame_length));
    void'($value$plusargs("skew=%d", skew_symbols));

    // The sign-off set runs the first two skews of +near_half at phase 0. A stale phase of B reverses
    // the sign at the first one, where B's strobe has just crossed a sample boundary.
    half_skews = $size(HALF_SKEWS);
    void'($value$plusargs("half_skews=%d", half_skews));
    if (half_skews < 1 || half_skews > $size(HALF_SKEWS))
      bench_fail($sformatf("half_skews=%0d, skew_half has 1 to %0d skews", half_skews, $size(HALF_SKEWS)));
    near_half = $test$plusargs("near_half");

    // trailing delay of +near_half modulo 9 samples
    near_phase = 2;
    void'($value$plusargs("near_phase=%d", near_phase));
    if (near_phase < 0 || near_phase > 8)
      bench_fail($sformatf("near_phase=%0d, the trailing delay modulo 9 is 0 to 8", near_phase));

    // The signals of both_return come back at this position of the leading satellite's frame. The trailing
    // satellite's unique word then ends 44 symbols later, before either demodulator can relock at a window
    // end, and the leading satellite's next one 472 symbols later, after both have relocked.
    return_position = 200;
    void'($value$plusargs("return_position=%d", return_position));

    // readings of SKEW in skew_reads
    skew_reads = 9000;
    void'($value$plusargs("skew_reads=%d", skew_reads));

    // rounds of near_half_blocked
    blocked_rounds = BLOCKED_ROUNDS;
    void'($value$plusargs("blocked_rounds=%d", blocked_rounds));

    // A sample schedule blind to a 200 ppm offset gains one decimated sample in 5,000 and overflows the
    // eight-word sample FIFO after about 10,000 symbols, which only the long run adc_fast_long reaches.
    // The sign-off set holds the offset for 2,500 symbols of sustained decoding.
    offset_symbols = 2500;
    void'($value$plusargs("offset_symbols=%d", offset_symbols));
    void'($value$plusargs("stored_delay_ns=%f", stored_delay_ns));
    if (!$value$plusargs("satellite=%s", satellite))
      satellite = "A";

    // first payload of the runs near N/2 with a chosen payload, in place of the run's own
    payload_name = "";
    void'($value$plusargs("payload=%s", payload_name));
    sync_config = 16'h0000;
    void'($value$plusargs("sync_config=%h", sync_config));
    run_defaults();

    tx = new(frame_length, seed);
    channel_a = new("A", tx, seed + 11);
    channel_b = new("B", tx, seed + 23);
    channel_a.configure(-12.0, 12.0, 7000.0);
    channel_b.configure(-15.0, 12.0, -11000.0);
    monitor = new(tx);
    place_satellites(skew_symbols);

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = CORE_PERIOD_NS;

    // start the clocks and the watchdog
    core_edge_ns = core_period_ns / 2.0;
    fork
      run_core_clock();
      begin
        #(3.1);
        if (!adc_stopped)
          start_adc_clock();
      end
      run_ring_clock();
      run_watchdog();
    join_none

    $display("run %s: seed %0d, core_clk %0.4f ns, frame %0d symbols, skew %0d symbols, SYNC_CONFIG 0x%04h, watchdog %0.0f us",
             test, seed, core_period_ns, frame_length, skew_symbols, sync_config, watchdog_us);
    run_test();
  end

endmodule
