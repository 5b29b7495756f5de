Bench time: the sign-off set without a run of its own for the long resets
=========================================================================

Sign-off's bench check read 47 s for the unchanged sign-off set of commit a36ca7e
at the start of this session and 38.7 s about ninety minutes later, on the same
machine, with nothing else running in either case::

   PASS  bench        17 of 17 items passed, 67 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

The same binary, run one after another as sign-off starts it, took 54.7 s and then
39.95 s (``fifo_resets`` 13.22 and 8.89 s). Twelve copies of ``fade`` side by side
took 1.09 to 1.26 s each against 1.11 s alone, so running the twelve together costs
little on this machine, and the spread between readings comes from the speed that
the machine gives at the time. The table of the verification plan (Results) was
measured on a faster machine, where the set took 31.8 s one after another. Only
simulated time is a property of the testbench, and the figures below use it.

Cause
-----

A profile of ``fade`` (``--prof-cfuncs``, gprof) puts 40.6% of the time in the
simulator's scheduling code (trigger evaluation and the dispatch of the active
and non-blocking regions, run about twice for every time step), 55.3% in the
design's own blocks, and 4% in the runtime. The clock-gate cell model alone was
evaluated 17.5 million times in 164,000 ``core_clk`` cycles (7.4%). The 25 clock
gates and the SRAM clocks are the triggers behind that scheduling work, and the
clock gating is a requirement, so the time per simulated ms cannot be cut from the
testbench. What remains is simulated time, and nearly all of it is reacquisition
after a reset or a loss, which no run can shorten without judging less.

Change
------

* ``resets`` is gone from the sign-off set. Its chip reset in mid-frame, held for
  1,000 ns, with a ring access just after the release and an exact frame after
  it, is made by ``resets_min`` at 400 ns, the shortest that the specification
  allows, in the same way. Its datapath and
  front-end resets in mid-frame are the first cases of the two sweeps of
  ``fifo_resets``, which now also read ``STATUS`` (and ``SYNC_STATUS``) under the
  reset, ``FRAME_LENGTH`` in the first ring frame after the release, ``COMBINER``
  and ``FE_CONFIG`` after it. Every datapath reset of the sweep now checks that
  ``out_lock`` falls, where ``resets`` checked one. The three reacquisitions that
  ``resets`` repeated (3.15 ms) are saved, and no check is left out.
* Each case of ``fifo_resets`` waits for a frame that the transmitter began after
  the reset to be under way with its first eight bytes right, instead of for that
  frame to end. The next reset then cuts it, and the monitor judges every byte that
  was sent. The last case of each sweep still waits for an exact frame. This saved
  1.06 ms. A frame taken for new must match a frame begun after the reset bit for
  bit over its first eight bytes.

Tried and not kept: MISS_LIMIT 1 in ``fifo_resets`` (``+sync_config=110c``), which
took its 14.91 ms to 14.39 ms, since the synchronizers then drop a shifted stream
one unique word earlier but still wait for the carrier loop's next lock window.
The long run ``fifo_resets_miss1`` keeps that setting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Commit a36ca7e
     - This change
   * - Runs in the sign-off set
     - 12
     - 11
   * - Simulated time of the set (ms)
     - 64.75
     - 60.54
   * - ``fifo_resets`` simulated (ms)
     - 14.91
     - 13.85
   * - ``fifo_resets`` frames, seed 1
     - 19 exact, 18 cut
     - 3 exact, 18 cut
   * - Sign-off's bench reading on this machine (s)
     - 47, 38.7, 50
     - 40, 50, 48; 46 in the whole run of commit 2957756

Every run of the new set passes. Sign-off's design, bench, coverage, mutation and
gate-level checks on commit 4397329, with the synthesized and final netlists of
release 1.1, whose RTL and layout it shares, passed: lines 97.886% and branches
96.835% covered (97.9% and 96.7% before), 26 of 30 and 18 of 20 mutants caught
with the same six survivors, and 22 of 22 gate-level items (eleven runs on two
netlists from their start states). The bench check read 40 s in that run, with a
build of another simulator model beside it, and 50 and 48 s in two runs of the
bench check alone between which the set of commit a36ca7e read 50 s. ``fifo_resets`` with ``+sync_config=110c`` passes with seeds 1 to 6 (5 to 10
exact and 16 to 18 cut frames, no bit error, largest byte gaps 124.1 to 129.3 us).
The new testbench was also run on two scratch copies of the RTL with a known
fault. With each sample FIFO side reset by its own domain's reset alone (the fault
of review item R11), ``fifo_resets`` fails at its first datapath reset::

   BENCH FAIL: fifo_resets: no FIFO or output overflow: register 0x06 reads 0x000b,
   expected 0x0000 under mask 0x0018 (at 8282.687 us)

With the deskew reader of the commit before 50860b6, which let the decoder hold the
tail of an interrupted frame, ``fifo_resets`` with ``+sync_config=110c`` fails with
each of the seeds 1 to 6 on the byte-gap rule. Seed 1 prints::

   BENCH FAIL: monitor: byte 16 of the frame begun at 675.4 us came 822.4 us after
   byte 15, limit 150 us (at 1499.812 us)

The other five seeds failed the same way, with gaps of 469.4 to 822.3 us.

The set is 6.5% shorter in simulated time, which is less than the spread between
readings on one machine. The 40 s budget is met when the machine runs at the
speed of the 38.7 s reading, and missed when it runs at that of the 47 to 50 s
readings, so it stays an open item.
