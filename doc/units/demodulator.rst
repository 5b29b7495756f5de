Demodulator
===========

The demodulator ``demodulator`` turns the 6.56 MS/s complex samples of one
satellite into 6-bit soft QPSK symbols at 1.64 Msym/s with a 4-bit SNR code. It is
instantiated twice (``u_demod_a``, ``u_demod_b``) on ``core_clk``. Each sample
passes a 21-tap root-raised-cosine matched filter and an AGC. A piecewise-parabolic
interpolator steered by a Gardner timing loop makes two interpolants a symbol, and a
Costas loop rotates the on-time interpolant. An SNR estimator and two lock
detectors work on 256-symbol windows, and a fade detector on the AGC gain drops
carrier lock within about 20 symbols when the signal of the satellite is lost
while its noise goes on. A gap in the samples drops carrier lock with the first
symbol after it. The submodules are ``matched_filter``,
``agc``, ``timing_recovery``, ``costas_loop`` and ``snr_estimator``. Each stage has
one multiplier, which it shares over the steps of the sample schedule. The
reference model is ``model/demodulator.py``, and the RTL matches it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the core datapath reset
   * - ``test_mode``
     - in
     - Opens every clock gate (test enable of the gate cell)
   * - ``sample_valid``, ``sample``
     - in
     - Head of the sample FIFO
   * - ``sample_pop``
     - out
     - Takes the sample in the same cycle
   * - ``cfg_control``, ``cfg_carrier_gain``, ``cfg_timing_gain``, ``cfg_agc_target``
     - in
     - Registers ``CONTROL``, ``CARRIER_GAIN``, ``TIMING_GAIN``, ``AGC_TARGET`` (below)
   * - ``symbol_valid``
     - out
     - One-cycle pulse a symbol
   * - ``symbol``
     - out
     - I and Q in -31..+31, positive for bit 0, held until the next pulse
   * - ``symbol_phase``
     - out
     - mu of the symbol's on-time interpolant, in 1/256 of a sample, valid with
       ``symbol_valid``
   * - ``snr_code``
     - out
     - SNR code of the stream, 0 unless both locks are asserted
   * - ``carrier_lock``, ``timing_lock``
     - out
     - Lock detectors, both with hysteresis. A fade or a sample gap also clears
       ``carrier_lock``
   * - ``status_snr``, ``status_frequency``, ``status_agc_gain``
     - out
     - Registers ``SNR``, ``FREQUENCY``, ``AGC_GAIN`` (below)

Sample the lock flags and ``snr_code`` with ``symbol_valid``. The window
decisions change them between symbols, after the last symbol of a window. A fade
clears ``carrier_lock`` together with the symbol at which it is detected, so that
symbol already has code 0.

Registers
---------

The defaults acquire the plan's signal with no register write. Configuration
registers are read at every use, so a write takes effect at the next sample or
symbol, but you should change the loop gains only while the datapath is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Register
     - Bits
     - Default
     - Function
   * - ``CONTROL``
     - [3:0]
     - 7
     - AGC step: the gain moves by gain / 2^n a sample
   * -
     - [4]
     - 0
     - AGC hold: the gain keeps its value
   * -
     - [5]
     - 0
     - Wide only: the loops keep their acquisition gains after lock
   * -
     - [6]
     - 0
     - Hold disable: the loop integrators are never held after a loss of lock
   * - ``CARRIER_GAIN``
     - [3:0]
     - 0
     - Acquisition, phase step = error >> n
   * -
     - [7:4]
     - 7
     - Acquisition, frequency step = error << n
   * -
     - [11:8]
     - 3
     - Tracking, phase step = error >> n
   * -
     - [15:12]
     - 2
     - Tracking, frequency step = error << n
   * - ``TIMING_GAIN``
     - [3:0]
     - 2
     - Acquisition, proportional path = error >> n
   * -
     - [7:4]
     - 5
     - Acquisition, integral step = error >> n
   * -
     - [11:8]
     - 3
     - Tracking, proportional path = error >> n
   * -
     - [15:12]
     - 6
     - Tracking, integral step = error >> n
   * - ``AGC_TARGET``
     - [11:0]
     - 760
     - Target of the level max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|) / 2 after the AGC
   * - ``SNR``
     - [3:0]
     - 0
     - Last SNR code computed, shown even without lock
   * -
     - [13:4]
     - 1023
     - Last window's ratio sum(\|\|I\| - \|Q\|\|) / sum(\|I\| + \|Q\|) in units of 1/1024
   * -
     - [14]
     - 0
     - Fade: set when a fade clears carrier lock, cleared when carrier lock is
       declared again
   * -
     - [15]
     - 0
     - Gap: set when a sample gap clears carrier lock, cleared when carrier lock
       is declared again
   * - ``FREQUENCY``
     - [15:0]
     - 0
     - Carrier frequency integrator, signed, 1.564 Hz an LSB (positive means a
       carrier above the nominal IF). With the channel's ``INVERT`` bit set the
       sign is that of the carrier before the tuner's inversion, so a carrier
       above the IF at the converter reads negative.
   * - ``AGC_GAIN``
     - [15:0]
     - 8192
     - AGC gain, 4096 is unity

So the register defaults are ``CONTROL`` = 0x0007, ``CARRIER_GAIN`` = 0x2370,
``TIMING_GAIN`` = 0x6352 and ``AGC_TARGET`` = 0x02F8. The carrier loop uses its
tracking gains while both locks are asserted, the timing loop while
``timing_lock`` is asserted.

Schedule
--------

The demodulator pops a sample whenever ``sample_valid`` is high and it is idle or
in the last step of the previous schedule. The pop starts a schedule of 16 steps
(0 to 15), and the next pop may fall on step 15, so a sample takes 16 cycles at
most and the demodulator keeps up with samples 16 cycles apart (``adc_clk`` up to
12.5% fast). An empty FIFO only stops it. The matched filter and the AGC finish a
sample within its own schedule. The interpolator works on the previous sample's
AGC output, so the timing and carrier stages run one sample behind, and the first
schedule after reset skips them.

.. list-table::
   :header-rows: 1
   :widths: 7 21 15 30 27

   * - Step
     - Matched filter
     - AGC
     - Timing recovery
     - Carrier loop and SNR
   * - pop
     - Load the delay line
     -
     -
     -
   * - 0
     - Pre-add pair 0
     -
     - History shift, NCO, strobe flag and mu
     - Division start (after a window)
   * - 1
     - Pre-add, multiply
     -
     - Curvature term of I, strobe toggle
     - Division (steps 1 to 10)
   * - 2
     - Pre-add, multiply, accumulate from the rounding constant
     -
     - Curvature term of Q, product of I and mu
     -
   * - 3
     - Pre-add, multiply, accumulate
     -
     - Partial sum of I, product of Q and mu
     -
   * - 4
     - Same
     -
     - Partial sum of Q, product of I and mu
     -
   * - 5
     - Same
     -
     - Interpolant I, product of Q and mu
     - Cosine
   * - 6
     - Same
     -
     - Interpolant Q, on-time difference of I
     - Product I cos, sine
   * - 7
     - Same
     -
     - Store the middle, or the on-time difference of Q and the Gardner product of I
     - Product Q sin, cosine
   * - 8
     - Same
     -
     - Gardner product of Q
     - Rotated I, product Q cos, sine
   * - 9
     - Same
     -
     - Gardner sum, lock term (magnitude times weight)
     - Product I sin
   * - 10
     - Last pre-add (center tap)
     -
     - Integral path, lock metric
     - Rotated Q
   * - 11
     - Last multiply
     -
     - Control word of the NCO
     - Symbol and ``symbol_valid``, phase error, window sums, gain average and
       fade detector. After a division: ratio, code, carrier lock
   * - 12
     - Last accumulate
     -
     -
     - Frequency integrator
   * - 13
     - Output held
     - Product of I and gain
     - Timing lock (after a window)
     - Phase accumulator
   * - 14
     - Output held
     - I output, product of Q
     -
     - Symbol counter
   * - 15
     -
     - Q output, gain update
     -
     -

The timing columns apply only to schedules with a strobe (about every second
sample), the Gardner products and loop steps only to on-time strobes, and the
carrier loop only to on-time strobes. The division runs in the schedule after the
last symbol of a window, while no strobe can occur. A new on-time strobe is always
at least three samples after the previous one, so the lock flags and the code are
settled before the next symbol.

Each stage owns one multiplier.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Stage
     - Multiplier
     - Products
   * - Matched filter
     - 2 x (10 x 8)
     - One for I and one for Q, one tap pair a step (11 steps)
   * - AGC
     - 14 x 13
     - I and Q times the gain (steps 13, 14)
   * - Timing recovery
     - 16 x 12
     - Curvature and partial sums of I and Q times mu, the two Gardner products,
       the lock term (steps 2 to 9)
   * - Carrier loop
     - 12 x 10
     - I cos, Q sin, Q cos, I sin (steps 6 to 9)

``symbol_valid`` is high in step 12 of the schedule of the sample that follows the
newest sample the interpolant uses. From the pop of that following sample to
``symbol_valid`` is 13 cycles.

Clock gates and registers
-------------------------

Each stage has its own ``clock_gate``, with ``test_mode`` as test enable. A gate
opens only in the steps that its registers use. Behind the datapath gates the
pipeline registers load in every open step, and a register that must keep its
value between steps has a load enable.

.. list-table::
   :header-rows: 1
   :widths: 22 28 38 12

   * - Gate
     - Open in
     - Registers
     - Bits
   * - ``u_matched_filter.u_line_gate``
     - The pop cycle
     - Delay line, 21 x 9 bits I and Q
     - 378
   * - ``u_matched_filter.u_datapath_gate``
     - Steps 0 to 12
     - Pre-adds (2 x 10), products (2 x 18), accumulators (2 x 19)
     - 94
   * - ``u_agc.u_gate``
     - Steps 13 to 15
     - Product (17), output I and Q (2 x 12), gain (16)
     - 57
   * - ``u_timing_recovery.u_sample_gate``
     - Step 0 (not in the first schedule)
     - History (4 x 2 x 12), NCO (20), mu (8), strobe flag
     - 125
   * - ``u_timing_recovery.u_strobe_gate``
     - Steps 1 to 13 of a strobe
     - Curvature (14), partial sum (16), product (25), interpolant (2 x 12),
       toggle, middle and previous (4 x 12), Gardner sum (26), integral (18),
       control offset (16), lock metric (26), ``timing_lock``
     - 215
   * - ``u_costas_loop.u_gate``
     - Steps 5 to 13 of an on-time strobe
     - Cosine or sine (10), product (22), accumulator (22), rotated I and Q
       (2 x 12), ``symbol`` and ``symbol_valid`` (13), phase error (14),
       frequency (24), phase (16)
     - 145
   * - ``u_snr_estimator.u_gate``
     - Step 11 of an on-time strobe, steps 0 to 11 of a division
     - Window sums (2 x 20, the difference sum doubles as the remainder),
       quotient (10), flags (2), ratio (10), code (4), ``carrier_lock``,
       hold flag, hold counter (14), gain average (18), fade flags (2), gap flag
     - 103
   * - ``u_count_gate``
     - Step 14 of an on-time strobe
     - Window symbol counter (8)
     - 8
   * - none
     - Every cycle
     - Reset release flag, schedule (busy, step), first-sample flag, gap counter
       (7), gap pending flag
     - 15

That is 1,125 of 1,140 register bits behind a gate (98.7%). The figures below
were taken before the gap detector added its 9 bits. Synthesis removes 4
redundant bits and keeps 1,127 flip-flops. Synthesized alone at the slow corner,
the demodulator takes about 8,980 cells and 130,700 um2, and every
register-to-register path meets 8.47 ns less 0.25 ns uncertainty and 5% for
on-chip variation.

Word widths
-----------

The widths come from the model (``python3 model/demodulator.py --report``).

* Matched filter: 21 taps of 8 bits (peak 127), symmetric, so 11 products a
  component, one a step. The taps are a least-squares fit of the root-raised-cosine
  response divided by the front end's CIC response. Through the CIC the
  intersymbol MER is 35.6 dB, against 30.3 dB without the division. The delay line
  keeps the top 9 bits of each 12-bit sample (an arithmetic shift by 3). At
  -20 dBFS the error of that quantization is 33 dB below the signal in each
  sample, before the filter's gain against noise, and the mean
  of the dropped bits (7/16 of a line LSB a sample) is added back in the rounding
  constant, 207 = 8 + 455 x 7 / 16, where 455 is the sum of the taps. The
  accumulator needs 19 bits for any input. The output is the accumulator shifted
  right by 4 and saturated to +-8191, which no input from the front end reaches.
  The MER of a clean signal (under Figures) is set by the loops and the
  interpolator: 33 taps of 10 bits on 12-bit samples give the same figures
  within 0.3 dB.
* AGC: the gain has 16 bits so that the multiplicative step gain / 128 stays
  accurate down to the minimum gain of 2048. Its top 12 bits multiply the
  matched filter output, with 1024 as unity, so the gain spans 0.125 to 4, which
  covers -3 to -20 dBFS with margin (the model settles between 3,000 and 27,000).
  The output is saturated to +-2047. The default target puts the on-time symbol
  at about 512, a quarter of full scale, which is a soft-symbol magnitude of 16.2
  on the 6-bit scale, the amplitude that the combiner's weights assume.
* Interpolator: 12-bit input, mu of 8 bits (1/1024 symbol). The Farrow terms
  are kept doubled, so no bit is lost to the factor 1/2. The partial sum needs 16
  bits (at most 20,470) and every product of the shared multiplier fits in 25 bits.
* Timing loop: the NCO has 20 bits, so its control word resolves 1 ppm of the
  symbol rate. The control word is 0.5 + v with v limited to +-2^14 / 2^20 (3%),
  and only v is stored. The integral path is limited to +-1024 / 2^20 (2,000 ppm).
* Carrier loop: the phase has 16 bits, and the table uses its top 8 bits, rounded,
  with one 65-entry quarter-wave table of 511 cos, read for the cosine and, a
  quarter turn back, for the sine. The frequency integrator has 24 bits with 12
  fractional bits of the phase, limited to +-32.5 kHz. The soft symbol is the
  rotated value plus 16, shifted right by 5 and saturated to +-31.
* SNR estimator: 20-bit window sums and a 10-bit ratio from a restoring divider
  (one bit a step).
* Fade detector: the gain average keeps 6 fractional bits below the 12 gain bits
  it averages (18 bits). It never overflows, because its largest value is
  4095 x 64 + 63.

Loops and detectors
-------------------

The AGC compares the level estimate of each output sample with ``AGC_TARGET`` and
moves the gain by gain / 2^7 up or down, so it settles in the log domain at the
same speed at any input level (about 37 symbols for 10 dB).

The Gardner detector multiplies the middle interpolant by the difference of two
on-time interpolants. At the default gains the timing loop has a noise bandwidth
of about 0.005 of the symbol rate in acquisition and 0.003 in tracking, with
damping of 1.5 and 1.1. The Costas detector is sign(I) Q - sign(Q) I. The carrier
loop has a noise bandwidth of about 0.03 of the symbol rate in acquisition, which
pulls in 20 kHz (4.4 degrees a symbol), and 0.005 in tracking.

Both lock detectors decide at the end of each 256-symbol window.

* Carrier lock uses the ratio r = sum(\|\|I\| - \|Q\|\|) / sum(\|I\| + \|Q\|) of the
  rotated symbols. Lock is declared below 320/1024 and lost above 360/1024.
* Timing lock compares the sums of the magnitude estimates of middle and on-time
  interpolants. Lock is declared while the middle sum is below 29/32 of the
  on-time sum and lost above 15/16. The RTL keeps one signed metric instead of
  the two sums: each on-time magnitude is added with weight 29 (15 in lock) and
  each middle magnitude subtracted with weight 32 (16 in lock). Lock is declared
  when the metric ends a window above 0 and lost when it ends below 0, which is
  the same decision.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Signal (model, 4 x 16 windows)
     - Ratio r (1/1024)
     - Middle / on-time (1/16)
   * - Noise only
     - 376 to 468
     - 15.36 to 16.94
   * - Locked, 6 dB
     - 246 to 310
     - 12.98 to 14.38
   * - Locked, 8 dB
     - 203 to 253
     - 12.71 to 14.09

When the timing lock is lost after both loops had locked, or a fade clears carrier
lock (Fade detector), the two loop integrators hold their values for up to 2^14 windows (2^22 symbols, 2.56 s), so the frequency
and the clock offset survive a blockage and the loops relock from them. The hold
is counted in windows because the hold state changes only at window ends.
``CONTROL`` bit 6 disables the hold.

Fade detector
-------------

When a satellite is blocked, its signal goes and the tuner noise stays. The AGC
then raises its gain at its full rate of gain / 128 a sample (about 0.27 dB a
symbol) until the noise reaches the target, 7 dB above the old gain for a signal
at 6 dB Es/N0 and 10.4 dB above it at 10 dB. The window decisions alone would
keep the old SNR code for 256 to 512 symbols, and the combiner would add the
noise at full weight. The fade detector therefore watches the gain.

Once a symbol, in step 11 of the on-time strobe, the top 12 bits of the gain are
compared with their average over 64 symbols. The average is a leaky integrator
that adds the gain bits and subtracts 1/64 of itself, and it follows the gain at
all times. While carrier lock is asserted, gain bits above 1.5 times the average
(3.5 dB) are a fade. A fade has these effects:

* ``carrier_lock`` falls with the current symbol, so ``snr_code`` is 0 from that
  symbol on and the frame synchronizer clears its confirmed flag. The stream
  gets weight again only after a unique word at the expected position.
* The loop integrators hold, as after a loss of timing lock, until carrier lock
  is declared again.
* The window in which the fade occurs cannot declare carrier lock at its end,
  because it still holds symbols from before the blockage.
* ``SNR`` bit 14 is set until carrier lock is declared again.

Carrier lock returns only through the window decision, at the end of the first
window after the fade whose ratio is below 320/1024. When the signal comes back
the gain falls below its average, which is never a fade.

The average length and the threshold are a trade. A shorter average follows the
rising gain and misses some blockages at 6 dB, and a longer one lets the gain of
a steady signal wander further above it. The figures below come from the model:

.. code-block:: none

   python3 model/demodulator.py --fade

It takes about three minutes on four processes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Measurement
     - Result
   * - Carrier lock falls, 8, 10 and 14 dB (15 runs)
     - 15 to 24 symbols after the start of the blockage
   * - Carrier lock falls, 6 dB (4 runs)
     - 16 to 49 symbols. A fifth run, at -3 dBFS, was not locked before the
       blockage, because the front end adds noise of its own
   * - Relock after a 1,500-symbol blockage (19 runs)
     - 328 to 840 symbols after the signal returns, 328 in 16 runs
   * - False fades at 6 dB
     - None in 20.0 million locked symbols (12.2 s)
   * - Largest gain excess over the average in those runs
     - 2.91 dB, against the threshold of 3.52 dB

For the latency, the signal through the front-end model is blocked for 1,500
symbols after lock, with the noise going on, at five levels and carrier offsets
from -20 to -3 dBFS and -17 to +20 kHz. The false-fade runs are steady signals at
6 dB with amplitudes of 120 to 600 and offsets of -18 to +12 kHz and +-150 ppm.

Keep the following in mind when you change the defaults:

* With ``CONTROL`` bit 4 (AGC hold) the gain does not move, and no fade is
  detected.
* A slower AGC step (``CONTROL`` [3:0] above 7) slows the rise of the gain and
  so lengthens the latency. The figures hold for the default step only.
* A real drop of the signal level by more than 3.5 dB within a few tens of
  symbols is a fade too. Carrier lock then returns at the next window end with a
  good ratio.
* Below 6 dB Es/N0 a blockage raises the gain by less (4.8 dB at 3 dB) and the
  gain wanders more, so the detector is slower there and its false-fade rate is
  not measured.

Sample gaps
-----------

The samples of a satellite stop when the front end is reset (``CTRL.FE_RESET``),
when ``adc_clk`` stops, or when the FIFO stays empty for any other reason. The
demodulator then waits in the middle of its loops, and when the samples return
its interpolants and its carrier phase have jumped, although its lock flags
would stay set. The gap detector therefore counts the cycles since the last pop.
When 64 cycles pass without a sample (more than three sample periods of
18 cycles), a gap is pending, and it is taken at the next on-time strobe, which
is the first symbol made from samples after the gap:

* ``carrier_lock`` falls with that symbol, so that symbol and every later one
  has ``snr_code`` 0 until carrier lock is declared again, and the frame
  synchronizer clears its confirmed flag.
* The window that holds the symbol cannot declare carrier lock at its end, as
  after a fade.
* The loop integrators hold until carrier lock is declared again, so the
  frequency and the clock offset survive the gap.
* ``SNR`` bit 15 is set until carrier lock is declared again.

The detector is armed by the first sample after reset, so the wait for the first
sample is never a gap. A gap shorter than 64 cycles goes unnoticed. It moves the
symbol timing by less than a symbol, which the loops follow. In case 5 of the
unit test (10 dB) carrier lock returns at the end of the second window after the
gap, 436 and 415 symbols after it.

SNR code
--------

For QPSK with Gaussian noise, r falls with Es/N0 in a known way, and the model
matches it within its noise. The code is 1 plus the number of thresholds that r
does not exceed, so code k means an estimate of at least (k - 1) dB. The code is
computed for every window, and ``snr_code`` shows it while both locks are asserted.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - Code
     - Es/N0 at least
     - Threshold on r
     - Model mean of r
     - Window std of r
   * - 2 to 6
     - 1 to 5 dB
     - 381, 366, 349, 328, 303
     - (not locked)
     -
   * - 7
     - 6 dB
     - 279
     - 282.0
     - 13.8
   * - 8
     - 7 dB
     - 252
     - 255.4
     - 11.8
   * - 9
     - 8 dB
     - 227
     - 230.6
     - 10.8
   * - 10
     - 9 dB
     - 204
     - 206.8
     - 9.6
   * - 11
     - 10 dB
     - 182
     - 185.0
     - 8.5
   * - 12
     - 11 dB
     - 163
     - 165.4
     - 7.9
   * - 13
     - 12 dB
     - 145
     - 147.8
     - 7.1
   * - 14
     - 13 dB
     - 130
     - 132.1
     - 6.3
   * - 15
     - 14 dB
     - 116
     - 118.3
     - 5.7

The window's standard deviation corresponds to about 0.4 dB, so the code of a
steady signal moves by one between windows. Carrier lock is lost below about
3 dB, so codes below 5 are rarely seen.

Figures
-------

All figures below come from one command, which takes about a minute on four
processes:

.. code-block:: none

   python3 model/demodulator.py --report

The modulation error ratio of a clean signal (Es/N0 of 80 dB) through the front-end
model, measured after lock on symbols 1,500 to 2,900, is the following.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Condition
     - Rotated points
     - Soft symbols
     - Mean \|soft\|
   * - -20 dBFS, -20 kHz, -200 ppm
     - 26.8 dB
     - 26.1 dB
     - 16.2
   * - -20 dBFS, +20 kHz, +200 ppm
     - 26.4 dB
     - 25.8 dB
     - 16.2
   * - -3 dBFS, -20 kHz, -200 ppm
     - 27.2 dB
     - 26.6 dB
     - 16.2
   * - -3 dBFS, +20 kHz, +200 ppm
     - 26.7 dB
     - 26.1 dB
     - 16.2

Acquisition is the first symbol after which both locks stay asserted, for signals
through the front-end model with a random timing and carrier phase (three runs
each).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - 8 dB
     - 14 dB
   * - 0 Hz, +-200 ppm, -20 and -3 dBFS
     - 256 to 512
     - 256
   * - +-20 kHz, +-200 ppm, -20 and -3 dBFS
     - 512 to 768 (median 512)
     - 256 to 512

The worst of the 72 runs locked after 768 symbols. After a 2 s (3,280,000-symbol)
blockage in which only noise arrives, the demodulator relocks 322 to 478 symbols
after the signal returns at 8 dB, +-20 kHz and +-200 ppm (four runs). With
``--blockage-symbols 20000`` the same runs relock after 299 to 308 symbols.
Carrier lock falls within a few tens of symbols of the start of a blockage
(Fade detector), and timing lock within two windows.

The 72 runs are too few to show the tail of timing acquisition. The Gardner
detector has an unstable point where the on-time strobes fall on the symbol
transitions, and a start within a few hundredths of a symbol of it holds the timing
phase there for hundreds of symbols while the timing integral winds up. Carrier
lock waits for timing lock, because the Costas loop is fed transition samples
meanwhile. In 2,000 runs of the model at -15 dBFS, -11 kHz and 12 dB with random
timing and carrier phase (a script outside the repository, on commit 3895082), the
median acquisition was 256 symbols, 0.95% of the runs took longer than 768
symbols, 0.2% longer than 1,024, and the worst took 2,048 symbols (1.25 ms). Every
run longer than 512 symbols started between 0.90 and 0.96 of a symbol from the
lock point. No requirement sets an acquisition time.

Reset
-----

Every register has the asynchronous reset ``rst_n`` (the core datapath reset).
Reset clears the delay line, the loops and the windows. The gain starts at 8192
(0.5), the NCO control word at one half, the ratio at 1023, and the gain average
at 512 x 64, the reset gain. Both locks, both fade flags, the gap flag and ``snr_code`` are 0. The demodulator pops no sample while ``rst_n`` is low nor in
the first cycle after it.
After reset it acquires from scratch.

Verification
------------

The testbench ``tests/units/demodulator/tb_demodulator.sv`` offers the samples of
six cases from ``tests/cases/demodulator`` with random gaps of 0 to 4 cycles, so
schedules run back to back as well as apart, and stops them for 200 cycles
before each sample that a case lists as following a gap. It compares every symbol, its
``symbol_phase`` (the model's mu of the on-time strobe), the SNR code and both lock flags
with the model, then the three status words, and checks
that no sample waits more than 16 cycles after a pop.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Case
     - Content
   * - 0
     - Defaults, 8 dB, +20 kHz, -200 ppm, -12 dBFS, through the front end, 1,600 symbols
   * - 1
     - Wide loops only and AGC step 8, target 700, 14 dB at -3 dBFS, -20 kHz, +200 ppm
   * - 2
     - Lock at 10 dB, a blockage of 1,200 symbols with noise, relock (hold used)
   * - 3
     - Full-scale random samples, AGC held, extreme gains (saturation of every limiter)
   * - 4
     - Two blockages with noise at 8 dB, -10 dBFS, through the front end. The
       first starts at symbol 1,510, chosen by the generator so that its fade
       falls on the last symbol of a window (symbol 1,535). The second starts at
       symbol 2,560, after the relock, and its fade falls at symbol 2,579.
   * - 5
     - Two sample gaps of 200 cycles at 10 dB after lock. At the first, 37 samples
       are lost, as in a front-end reset, and at the second none. Carrier lock
       falls at symbols 1,100 and 2,401 and returns at 1,536 and 2,816.

The generator ``tests/cases/demodulator/generate.py`` writes the cases.
``make unit-demodulator`` runs the test in Verilator and in the simulator that
``tools/`` names. Both runs print ``PASS: demodulator`` after 12,690 symbols.
