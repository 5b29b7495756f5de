Verification
============

The chip is verified at its pins by one self-checking testbench, ``srx_tb``, written
from the interface chapter alone. It drives both tuner channels with a modelled
satellite signal, reaches every register through a model of the ring host, and
rebuilds the decoded bytes and frames at the output port, where it compares them
with the bytes that were sent. Nothing inside ``dut`` is read.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/srx_tb_pkg.sv``
     - Register map, unique word, nominal clock periods, the failure report
   * - ``tb/srx_transmitter_pkg.sv``
     - Transmitter: random data bytes, the rate 1/2 K = 7 coder (171, 133), the
       rate 3/4 puncturer, the framer with the unique word, QPSK mapping. It keeps
       the last 64 frames and 65,536 symbols.
   * - ``tb/srx_channel_pkg.sv``
     - One satellite path and tuner channel: root-raised-cosine pulses (roll-off
       0.35, eight symbols long, 36 polyphase branches, so each sample costs eight
       multiply-adds a rail), delay, carrier offset, level, spectrum inversion, IF
       at a quarter of 59.04 MHz, white Gaussian noise and a 10-bit converter in
       offset binary or two's complement
   * - ``tb/srx_ring_host.sv``
     - Ring host: frames of 32 bits (or cut short), the shortest gap of two
       cycles, read data taken at edges 17 to 32, and a check that ``ring_do`` is
       0 at every other capture
   * - ``tb/srx_monitor_pkg.sv``
     - Output monitor: nibbles to bytes, bytes to frames, frame identification
       and comparison, and the decode-rate measurement
   * - ``tb/srx_tb.sv``
     - Clocks, the chip, the runs

The carrier phase and the IF are computed at the real sampling instant, and the
pulse shape at the nearest point of the nominal 59.04 MHz grid. A converter clock
off nominal therefore shows up as a small frequency and timing drift, as it does
with a real tuner, and a stopped converter clock loses the samples of that time.

In every run satellite A is received at -12 dBFS (of a full-scale sine) with a
carrier offset of +7 kHz and satellite B at -15 dBFS with -11 kHz. Both have an
Es/N0 of 12 dB, at which either satellite alone decodes without error. Converter
data change just after the rising edge of ``adc_clk``, ring inputs 20 ns after the
rising edge of ``ring_clk`` (10 MHz), and the output port is taken at the falling
edge of ``out_clk``, which gives what a rising-edge capture gets in the chip's
output budget.

The transmitter coder takes the newest bit as the most significant bit of the
7-bit generators, as in DVB-S, and the IF is formed as Re{x exp(j 2 pi f t)}.
The coder, puncturer and framer were checked against an independent Viterbi
decoder, and the pulse shaping, level and noise against an ideal matched-filter
receiver (0 errors, Es/N0 measured as 12.2 dB for 12 dB set).

Checks
------

The monitor applies these rules in every run. A mismatch prints ``BENCH FAIL``
with the reason and ends the run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Exception
   * - A byte is two consecutive valid nibbles, ``out_sof`` only with a high nibble
     - A byte cut by a reset
   * - Every byte belongs to a frame that began with ``out_sof``
     - None
   * - A frame has exactly (N - 32) x 3 / 16 bytes
     - A frame cut by a reset or by ``OUT_CONFIG.ENABLE``
   * - Each frame matches a transmitted frame without a bit error
     - After a front-end reset, a stopped ``adc_clk`` or a slip (see below)
   * - Frame numbers follow one another
     - A gap after a reset, which never allows a repeated or older frame
   * - ``out_valid`` stays 0 in a datapath reset, a self-test, or with the port
       disabled, and no output is unknown
     - None
   * - Every status and error flag read matches the register map
     - None

After a front-end reset, a stopped ``adc_clk`` or a one-symbol slip, frames with
errors and frames that match no transmitted frame are counted and printed, not
failed, until the first exact frame that the transmitter began after the event.
From then on every rule holds again. These events cut the sample stream in the
middle of a frame while frame synchronization may still hold its lock, so only
the output after reacquisition can be judged.

In the blockage runs the decoded bit errors are counted, and the bound is 64 bits
over the run. Because combining must never give a blocked satellite's symbols
weight, the other satellite alone must carry the output, and it decodes without
error. The bound only allows the SNR estimate a short settling at the edges of a
blockage. A weight that is not delayed with its symbols (the fault of review
finding R1) gives noise full weight for a whole skew, which is thousands of bit
errors.

The decode rate is measured from the starts of the output bursts within a window
of four frames after lock, because the decoder sends its bytes in bursts. The
figure is printed as ``FIGURE cycles_per_symbol``. It is 72.0 at nominal clocks,
and the limit is 72.4.

Runs
----

Every run is named by its plusarg ``+test=NAME``, and the sign-off command adds
``+period_ns`` of ``core_clk``. ``+seed=N`` changes the data and the noise, and
``+frame=N`` and ``+skew=N`` override the run's frame length and skew. A watchdog
ends each run after its expected length in frames plus 2 ms of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 12 8 48 8 24

   * - Run
     - Frame
     - What it shows
     - Review
     - Figure
   * - ``workload``
     - 1,024
     - Both satellites (B leads by 25 symbols), sustained decode, SKEW, lock and
       status bits, no missed unique word, BYTE_COUNT against the port, each
       satellite alone through ``COMBINER``, and the port disabled for half a frame.
       Its activity is the decode workload for power.
     -
     - ``cycles_per_symbol``
   * - ``bist``
     - 288
     - Self-test of all ten SRAMs: busy, a second start ignored, pass, no failing
       SRAM, ``BIST_DONE`` on ``ring_irq`` and its clearing. Then a self-test in
       mid-reception: ``out_lock`` falls, no byte is sent, reacquisition.
     -
     - self-test length in core cycles (printed)
   * - ``ring``
     - none
     - Reset values of every fixed register, write and read-back of every
       read-write register (fields that the map leaves to a unit are found by
       writing all ones), read-only registers ignoring writes, all 89 unmapped
       addresses, frames cut after 1 to 31 bits, back-to-back frames, the
       ``FE_CONFIG`` rule with ``CONFIG_ERROR``, ``ring_irq`` set, masked and
       cleared, frames ignored during a chip reset
     - R13
     -
   * - ``resets``
     - 288
     - ``rst_n``, ``DP_RESET`` and ``FE_RESET`` each alone in mid-frame, with a ring
       access in the first ``ring_clk`` cycle after each, status under each reset,
       output quiet in a datapath reset, reacquisition and correct bytes
     -
     -
   * - ``resets_min``
     - 288
     - ``rst_n`` of 400 ns, each soft reset and both together at the shortest that
       the ring gives, ``rst_n`` inside both soft resets, ``rst_n`` swept in steps of
       two core cycles across a ring write crossing into the core, and across
       nine cycles of the sample cadence, each followed by a working ring and
       receiver
     - R11
     -
   * - ``skew``
     - 2,032
     - A leads by 1,000 symbols, then B leads by 1,000 symbols, SKEW each time, and
       a one-symbol slip of the trailing satellite in each case
     -
     -
   * - ``loss``
     - 576
     - Blockage of the trailing satellite until it loses frame lock and its
       return, then the same for the leading one, with the output unbroken
     -
     - bit errors (printed)
   * - ``blockage``
     - 2,032
     - A leads by 1,000 symbols and is blocked for 500, with the error count
       bounded until the blocked symbols have left the deskew buffer
     - R1
     - bit errors (printed)
   * - ``adc_fast``
     - 576
     - ``adc_clk`` 200 ppm fast for over 6,000 symbols with no FIFO overflow, then
       stopped for 200 symbols: no byte is sent, and reception resumes
     - R2
     -
   * - ``adc_slow``
     - 576
     - ``adc_clk`` 200 ppm slow for over 6,000 symbols, with two's complement
       samples and satellite B's spectrum inverted through ``FE_CONFIG``
     - R2
     -
   * - ``fifo_resets``
     - 288
     - ``FE_RESET`` and then ``DP_RESET`` with the write that sets them ending at
       each of the nine cycles of the sample cadence (counted from the last
       front-end release), each followed by reacquisition, correct bytes, and no
       FIFO overflow
     - R11
     -
   * - ``fade``
     - 576
     - Satellite B fades by 30 dB over 200 symbols and recovers in mid-frame while
       A is perfect, with every byte correct
     -
     -

Run it with ``signoff run signoff/srx_chip.toml --only design,bench`` from the
project's root, or build ``srx_tb`` with Verilator (``--binary --timing``) from the
files of ``design.json``. It also runs in the four-state simulator.

Limits
------

All twelve runs must stay under 40 s of simulation together, so frames are
shortened through ``FRAME_LENGTH`` and each run waits only for the frames that
it judges. The following cases are therefore narrower than the interface allows,
or not run:

* The largest skew run is 1,000 symbols, each satellite leading in turn. The
  interface allows 10,168 symbols. A skew of several thousand symbols needs frames
  over twice as long and costs about three times the run time.
* The soft resets are held for 3.4 us, which is two back-to-back ring frames at
  10 MHz. The interface gives 1 us as their minimum, which the ring cannot make
  shorter at its highest clock.
* The random start state is a random point in traffic, drawn from the seed. A
  random state of the chip's registers is left to the gate-level runs, which
  start from random values.
* Levels of -3 and -20 dBFS, carrier offsets of 20 kHz, and test mode with scan
  are not run by this testbench.

Results
-------

All twelve runs took 35.4 s together in the sign-off bench check, each on one
thread.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Run
     - Result
     - Time (s)
     - Notes
   * - ``workload``
     - pass
     - 3.5
     - ``cycles_per_symbol`` 71.97
   * - ``bist``
     - pass
     - 0.9
     -
   * - ``ring``
     - fail
     - 0.2
     - ``COMBINER`` keeps reserved bits 3:2 (``0xFFFC`` reads ``0x000C``), listed
       in ``tb/pending``
   * - ``resets``
     - pass
     - 1.0
     -
   * - ``resets_min``
     - pass
     - 3.7
     - one frame tolerated after a front-end reset
   * - ``skew``
     - pass
     - 6.6
     - SKEW reads -1,000 and +1,000, and moves by one at each slip; one frame
       with errors tolerated after each slip
   * - ``loss``
     - pass
     - 2.8
     - 0 bit errors
   * - ``blockage``
     - pass
     - 3.1
     - 0 bit errors (also 0 with a skew of 1,500 symbols and frames of 3,232)
   * - ``adc_fast``
     - pass
     - 3.4
     - four frames tolerated after ``adc_clk`` restarted
   * - ``adc_slow``
     - pass
     - 2.4
     -
   * - ``fifo_resets``
     - pass
     - 6.9
     - 28 frames tolerated over the nine front-end resets
   * - ``fade``
     - pass
     - 1.1
     -

After a front-end reset, and after ``adc_clk`` restarts, the chip sends about
three frames, each with ``out_sof``, that match no transmitted frame, before it
drops frame lock and reacquires. The runs tolerate them as described under
Checks.
