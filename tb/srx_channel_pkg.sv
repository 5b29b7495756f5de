// Satellite channel and tuner model
package srx_channel_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import srx_tb_pkg::*;
  import srx_transmitter_pkg::*;

  localparam int    TAPS_PER_PHASE = 8;
  localparam int    FILTER_TAPS    = SAMPLES_PER_SYMBOL * TAPS_PER_PHASE;
  localparam int    NOISE_TABLE    = 16384;
  localparam int    SINE_TABLE     = 4096;
  localparam real   ROLL_OFF       = 0.35;
  localparam real   PI             = 3.14159265358979323846;

  class srx_channel;
    static real pulse [FILTER_TAPS];
    static real pulse_scale;
    static real gauss [NOISE_TABLE];
    static real cosine [SINE_TABLE];
    static bit  tables_ready = 0;

    srx_transmitter source;
    string name;
    longint delay_samples;
    real level_dbfs;
    real esn0_db;
    real offset_hz;
    real gain;
    bit  twos_complement;
    bit  invert_spectrum;
    int unsigned random_state;
    real amplitude;
    real sigma;
    longint cached_symbol;
    longint slip_symbol;
    int     slip_symbols;
    real    rail_i [TAPS_PER_PHASE];
    real    rail_q [TAPS_PER_PHASE];
    real    delay_fraction;
    real    shape [FILTER_TAPS];

    function new(string name, srx_transmitter source, int unsigned seed);
      this.name = name;
      this.source = source;
      random_state = seed | 32'h1;
      delay_samples = 0;
      gain = 1.0;
      twos_complement = 0;
      invert_spectrum = 0;
      cached_symbol = -1;
      if (!tables_ready)
        make_tables();
      set_fraction(0.0);
      configure(-12.0, 12.0, 0.0);
    endfunction

    // Set level (dBFS of a full-scale sine), Es/N0 (dB) and carrier offset (Hz)
    function void configure(real level_dbfs, real esn0_db, real offset_hz);
      this.level_dbfs = level_dbfs;
      this.esn0_db = esn0_db;
      this.offset_hz = offset_hz;
      amplitude = 512.0 * $pow(10.0, level_dbfs / 20.0);
      // real IF noise over fs/2 gives Es/N0 = 18 Ps / sigma^2, with Ps = A^2 / 2
      sigma = 3.0 * amplitude / $sqrt($pow(10.0, esn0_db / 10.0));
    endfunction

    // Return the unscaled root-raised-cosine pulse at a time in symbols from its peak
    static function real root_raised_cosine(real t);
      if (t > -1e-9 && t < 1e-9)
        return 1.0 - ROLL_OFF + 4.0 * ROLL_OFF / PI;
      if ((t * 4.0 * ROLL_OFF) ** 2 > 1.0 - 1e-9 && (t * 4.0 * ROLL_OFF) ** 2 < 1.0 + 1e-9)
        return ROLL_OFF / $sqrt(2.0) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * ROLL_OFF))
                                       + (1.0 - 2.0 / PI) * $cos(PI / (4.0 * ROLL_OFF)));
      return ($sin(PI * t * (1.0 - ROLL_OFF)) + 4.0 * ROLL_OFF * t * $cos(PI * t * (1.0 + ROLL_OFF)))
             / (PI * t * (1.0 - (4.0 * ROLL_OFF * t) ** 2));
    endfunction

    // Fill the root-raised-cosine, noise and sine tables
    static function void make_tables();
      real sum;
      real u1;
      real u2;
      int unsigned state;

      sum = 0.0;
      for (int n = 0; n < FILTER_TAPS; n++) begin
        pulse[n] = root_raised_cosine(real'(n - FILTER_TAPS / 2) / SAMPLES_PER_SYMBOL);
        sum += pulse[n] * pulse[n];
      end

      // scale to unit complex power for symbols of +-1 on each rail
      pulse_scale = $sqrt(18.0 / sum);
      for (int n = 0; n < FILTER_TAPS; n++)
        pulse[n] = pulse[n] * pulse_scale;

      state = 32'h2545F491;
      for (int n = 0; n < NOISE_TABLE; n += 2) begin
        u1 = (real'(xorshift(state) >> 8) + 1.0) / 16777217.0;
        u2 = real'(xorshift(state) >> 8) / 16777216.0;
        gauss[n]     = $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
        gauss[n + 1] = $sqrt(-2.0 * $ln(u1)) * $sin(2.0 * PI * u2);
      end

      for (int n = 0; n < SINE_TABLE; n++)
        cosine[n] = $cos(2.0 * PI * n / SINE_TABLE);
      tables_ready = 1;
    endfunction

    // Return the cosine of a phase given in cycles
    static function real cos_cycles(real cycles);
      return cosine[int'($floor((cycles - $floor(cycles)) * SINE_TABLE + 0.5)) & (SINE_TABLE - 1)];
    endfunction

    // Delay the pulses by a fraction of a sample (0 to 1) on top of delay_samples. The pulse is evaluated
    // at the shifted times with the scale of the nominal table, so the level stays the same, and a
    // fraction of 0 takes the nominal table itself.
    function void set_fraction(real fraction);
      if (fraction < 0.0 || fraction >= 1.0)
        bench_fail($sformatf("channel %s: delay fraction %0.4f outside 0 to 1 sample", name, fraction));
      delay_fraction = fraction;
      for (int n = 0; n < FILTER_TAPS; n++)
        if (fraction == 0.0)
          shape[n] = pulse[n];
        else
          shape[n] = root_raised_cosine((real'(n - FILTER_TAPS / 2) - fraction) / SAMPLES_PER_SYMBOL) * pulse_scale;
    endfunction

    // Slip by a number of symbols, positive for later, at the first sample of a transmitted symbol
    function void slip_at(longint symbol, int symbols);
      slip_symbol = symbol;
      slip_symbols = symbols;
    endfunction

    // Return the transmitted symbol under way at a time after the converter's first edge
    function longint symbol_at(real time_ns);
      return (longint'($floor(time_ns / ADC_PERIOD_NS + 0.5)) - delay_samples) / SAMPLES_PER_SYMBOL;
    endfunction

    // Return the ADC code for a sample taken a time after the converter's first edge
    function logic [9:0] sample(real time_ns);
      longint grid;
      longint m;
      longint j;
      int p;
      real h;
      real i_sum;
      real q_sum;
      real cycles;
      real c;
      real s;
      real i_rot;
      real q_rot;
      real value;
      int code;
      logic [1:0] bits;

      // pulse shape on the nearest point of the nominal sample grid
      grid = longint'($floor(time_ns / ADC_PERIOD_NS + 0.5));
      i_sum = 0.0;
      q_sum = 0.0;
      m = grid - delay_samples;

      // apply a scheduled slip, repeating or skipping one whole symbol
      if (slip_symbols != 0 && m >= slip_symbol * SAMPLES_PER_SYMBOL) begin
        delay_samples += slip_symbols * SAMPLES_PER_SYMBOL;
        m = grid - delay_samples;
        slip_symbols = 0;
      end

      if (gain != 0.0 && m >= 0) begin
        j = m / SAMPLES_PER_SYMBOL;
        p = int'(m - j * SAMPLES_PER_SYMBOL);

        // refresh the symbol window once a symbol
        if (j != cached_symbol) begin
          for (int k = 0; k < TAPS_PER_PHASE; k++) begin
            if (j - k >= 0) begin
              bits = source.symbol(j - k);
              rail_i[k] = bits[1] ? -1.0 : 1.0;
              rail_q[k] = bits[0] ? -1.0 : 1.0;
            end else begin
              rail_i[k] = 0.0;
              rail_q[k] = 0.0;
            end
          end
          cached_symbol = j;
        end

        for (int k = 0; k < TAPS_PER_PHASE; k++) begin
          h = shape[p + SAMPLES_PER_SYMBOL * k];
          i_sum += h * rail_i[k];
          q_sum += h * rail_q[k];
        end
      end

      // carrier offset and spectrum inversion
      cycles = offset_hz * time_ns * 1.0e-9;
      c = cos_cycles(cycles);
      s = cos_cycles(cycles - 0.25);
      i_rot = i_sum * c - q_sum * s;
      q_rot = i_sum * s + q_sum * c;
      if (invert_spectrum)
        q_rot = -q_rot;

      // IF at a quarter of the nominal sample rate, taken at the real sampling instant
      cycles = 14.76e6 * time_ns * 1.0e-9;
      value = i_rot * cos_cycles(cycles) - q_rot * cos_cycles(cycles - 0.25);
      value = value * amplitude * gain + sigma * gauss[xorshift(random_state) >> 18];

      // 10-bit converter
      code = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
      if (code > 511)
        code = 511;
      if (code < -512)
        code = -512;
      return twos_complement ? 10'(code) : 10'(code + 512);
    endfunction

  endclass

endpackage
