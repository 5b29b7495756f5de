Bench time: the converter offset runs cut to what they catch
=============================================================

Sign-off's bench check read 44 s for the eleven runs of the sign-off set in the
release run of commit b532f80 (runs/28_release.rst), against its 40 s budget. The
same binary, run alone one after another on 2026-12-25 with nothing else on the
machine, took 44.0 s, and the fastest of three rounds of each run took 35.2 s.
Sign-off's own timing matches the CPU time of each run to within 1%, so the
spread comes from the speed that the host gives at the time, not from waiting for
a core.

Where the time goes
-------------------

The set simulated 60.54 ms. Most of it is acquisition and reacquisition, and its
length is set by the receiver, not by the testbench. Both lock detectors of a
demodulator decide at the end of each 256-symbol window (156 us), and frame lock
takes a second unique word one frame later. With the shortest legal frame of 288
symbols, the first exact frame after power-on comes at 675 us in every run, and a
reset costs four to five frames. ``fifo_resets`` holds 18 such reacquisitions,
``resets_min`` 14 with its carrier-lock waits, and the runs at a skew of 1,000
symbols need frames of 2,032 symbols. Moving the rising edges of ``ring_clk`` and
the ring host's mid-cycle drive onto ``core_clk`` edges was tried again. It
removes up to 20,000 time steps per simulated ms of ring traffic, but it made
``resets_min`` 0.35 ms longer, as in runs/21_bench_time.rst, and gave no gain
that stood out from the host's spread (35.2 s against 36.6 s, fastest of three
alternating rounds). It was not kept.

A probe of the converter offset runs
------------------------------------

``adc_fast`` and ``adc_slow`` held the 200 ppm offset for 6,000 symbols of
decoding, a length with no derivation. The fault of review item R2, a sample
schedule started every 18 core cycles whatever the FIFO holds, was planted in a
copy of the RTL. ``adc_fast`` of the sign-off set still passed on it, and so did
``adc_slow`` and ``workload``. At 200 ppm such a schedule falls one decimated
sample behind in 5,000, and the eight-word sample FIFO overflows only after about
40,000 samples, 10,000 symbols. The 6,000 symbols therefore neither caught the
fault that the runs are named for nor judged anything that a shorter run does
not.

Change
------

* ``adc_fast`` and ``adc_slow`` hold the offset for 2,500 symbols of sustained
  decoding (``+offset_symbols``, nine frames of 288). The interpolator then
  steps past a whole sample about four times in the run, against seven before. Everything else in both runs is as
  before, the stopped ``adc_clk`` of ``adc_fast`` included.
* The new long run ``adc_fast_long`` (``+test=adc_fast +offset_symbols=16000``)
  holds the offset for 16,000 symbols, and ``make signoff`` runs it with the
  other long runs.
* The fixed schedule stands in the sign-off configuration as the fault
  ``fixed_sample_schedule``, with its patch in ``tests/cases/faults``. The long
  run fails on it, and passes without it::

     BENCH FAIL: adc_fast: no FIFO or output overflow: register 0x06 reads 0x000b,
     expected 0x0000 under mask 0x0018 (at 10514.987 us)

     bench: adc_fast_long PASS in 7.4 s
       summary: 58 exact frames, 1 cut, 0 tolerated, 0 bit errors counted, ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Commit b532f80
     - This change
   * - ``adc_fast`` simulated (ms)
     - 5.25
     - 3.15
   * - ``adc_slow`` simulated (ms)
     - 4.32
     - 2.22
   * - Sign-off set simulated (ms)
     - 60.54
     - 56.33
   * - Sign-off's bench reading (s)
     - 44 (release run)
     - 40 (39.8 s of CPU time), no note
   * - Long runs
     - 6
     - 7

``signoff run signoff/srx_chip.toml --only lock,design,bench,coverage,mutants,gatesim,faults
-j 8`` on this change, with the synthesized and final netlists of release 1.2, whose
RTL and layout it shares, passed all seven groups::

   PASS  bench        16 of 16 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  gatesim      22 of 22 items passed, 1329 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  faults       5 of 5 items passed, 254 s

The bench check printed no budget note. Its eleven runs took 39.8 s of CPU time
together (``adc_fast`` 1.94 s and ``adc_slow`` 1.62 s). Coverage stayed at 97.886% of
lines and 96.835% of branches, the mutants at 26 of 30 and 18 of 20 caught with the
same six survivors, and the new fault was caught by its long run. The workload
figures are unchanged (cycles per symbol 72.063, decode window 1,567,987 to
3,993,987 ns), because ``workload`` does not use the setting.

The set is 7% shorter in simulated time. The reading of 39.8 s meets the budget
with almost no margin, and at the host speed of the release run the same set
would read about 41 s. The whole run of commit a1cb49a, where the bench runs beside sign-off's other
checks, read 35.2 s (runs/30_record_run.rst).
