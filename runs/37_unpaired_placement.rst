Placement beside a satellite without signal
===========================================

Release 1.7 took the side of N/2 of a satellite placed beside a tracked one from the writers'
frame-position difference plus the arrival difference of the two newest symbols, whatever the state
of the tracked stream. A stream that has lost its signal keeps frame lock through the flywheel and
still delivers symbols from its free-running timing loop, with SNR code 0. Its frame positions and
arrival times then stray from the satellite's, by up to 1.2 symbols in the receiver model.

Failure
-------

Two long runs were added to the bench (verification plan, long runs), ``near_half_blocked_a`` and
``near_half_blocked_b``. In each of 24 rounds the first satellite, F, is decoded alone, then its
signal goes off as the other's, G, comes on N/2 - 1.2 to N/2 - 0.3 symbols from it (544-symbol
frames, 14 dB Es/N0, MISS_LIMIT 15). G is placed beside F while F runs on its flywheel, and F comes
back 300 to 800 symbols after G has weight. On the release 1.7 RTL both fail at their default seeds
and at every seed from 1 to 16. Outside the quarter symbol band G was placed on the wrong side with
weight, and after F's return the two were combined a frame apart::

   near_half_blocked: round 1, G placed 1355 symbols after the switch, SYNC_STATUS 0x008b, DESKEW_STATUS 0x0007, SKEW -272
   BENCH FAIL: monitor: frame 25 has 314 bit errors, first at byte 22: f9, expected c1 (at 8383.626 us)

Within the band G was placed leading without weight and waited for a pairing check that counts only
symbols with an SNR code on both sides, so neither satellite was decoded::

   BENCH FAIL: near_half_blocked: round 2, A leads by 271.6811 symbols, F = B: no byte of G within 3 frames of its lock, DESKEW_STATUS 0x0406 and SKEW -272 at G's placement, 0x0406 and 272 at F's return, 0x0407 and -272 at the end (at 16170.587 us)

Change
------

The tracker now takes the SNR code of the other stream's newest symbol into its snapshot. A placement
beside a stream whose code is 0 keeps its side rule (true difference outside the band, leading within
it) but gets weight at once and no check, and the other stream is marked unpaired: it has no weight and
no TRACK bit. At its first UW end whose symbol carries an SNR code, the unpaired stream is dropped and
placed again beside the first one from its own confirmed timing, through the pairing check within the
band. A stream that loses its SNR code while the stream placed beside it waits for its check hands
that stream the weight the same way. SKEW takes its side of N/2 from the lags only when neither
stream is unpaired. The change adds six flip-flops (deskew chapter, Placement beside a stream without
SNR code).

The deskew model follows the RTL cycle by cycle, and five unit cases were added: ``blind_half``,
``blind_far``, ``blind_wrong_side`` (F's flywheel symbols 60 cycles late, so that the placement takes
the wrong side outside the band), ``blind_band`` and ``blind_handover``. All 43 cases pass in both
simulators. In the release 1.7 model ``blind_wrong_side`` fails the generator's own check that both
halves of a weighted pair hold one transmitted symbol.

On the present RTL both long runs pass at all 32 seeds. In 7 of the 768 rounds F's flywheel strayed two
symbols or more, so F's unique words were not found on its return. There F stays unconfirmed until its
flywheel runs out, and the round is judged on G alone, decoded without a wrong byte. The other 28 long
runs, and ``fade``, ``loss`` and ``blockage`` of the sign-off set, pass as before.

Layout
------

The layout was run anew from synthesis with the changed RTL and no change to constraints or flow
(DEF MD5 39f29d38f7915b01a87e851679224f0e). Sign-off's timing groups passed on the first run:

==============================  ==================  ==================
Figure (sign-off)               Release 1.7         This layout
==============================  ==================  ==================
Setup, slow corner (ns)         +0.639              +0.816
Hold, fast corner (ns)          +0.045              +0.052
Cells at synthesis              44,511              44,806
Cell area (um2)                 981,538             962,140
Wire length (m)                 3.185               3.162
Self-test power, typical (mW)   97.98               97.90
Clock slew, typical (ps)        125.3               131.7
Port skew, adc_clk, slow (ns)   0.182               0.110
Port skew, shift, slow (ns)     0.800               0.873
ADC capture setup, slow (ns)    +3.75               +2.85
==============================  ==================  ==================

The worst setup path runs from the deskew reader's read pipeline to its pair register, and the worst
hold from deskew A's writer to an SRAM data input. The partial record run (``signoff run
signoff/srx_chip.toml --only size,placement,slack,constrained,exceptions,sdc,bench,power,routing
--record``, 9 checks passed) wrote these figures to ``runs/signoff.csv``; its bench runs took 42 s in
all, against the 40 s that sign-off notes. The mutation check on the RTL of commit d0064ea caught 26 of
30 and 19 of 20 with the survivors of release 1.7, and coverage passed.

Release record
--------------

The release run of commit ef9df69 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone,
build under ``/var/cache``) built the same layout as the main build (DEF MD5
39f29d38f7915b01a87e851679224f0e, netlist MD5 78b9e33b3e38fc2e2aad371d57ef8e87) and ended its sign-off
part::

   PASS  gatesim      24 of 24 items passed, 2825 s
   PASS  mutants      2 of 2 items passed, 2975 s
   PASS  faults       5 of 5 items passed, 1344 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

Coverage read 97.79% of lines and 96.34% of branches, the mutation check 26 of 30 and 19 of 20, and the
twelve bench runs took 45 s. Its 28 long bench runs passed, ``near_half_blocked_a`` and
``near_half_blocked_b`` in 77.1 s and 73.4 s. The kit's extra DRC rules (``make drc-extra``, 4,225 s)
ran on the main build of the same layout and found no marker outside the kit's black boxes (744 inside,
where a bond pad meets its I/O cell). CI (``.ci/run`` with an empty HOME on a clean clone of ef9df69)
passed in 951 s while the release run shared the host.

The project's own checks in the same run: the drop at 1.25 times peak passed (0.912% VDD, 0.831% VSS),
utilization read 53.4% (53.9% with the 1,056 spare cells and their ties), gating and crosstalk passed
(worst 0.259 of the supply, net30876). ``check-em`` failed on 17 VSS Metal1 rail segments, up to 156% of
the allowance, the ``tool:`` row of ``signoff/pending``, and ``check-em-nodecap`` passed in its place,
with 80.4% at worst. ``check-dynamic`` failed for the decode run::

   decode: core 33.34 mW, 27.79 mA, 294.1 pC a cycle, droop 68.81 mV, package 37.66 pC a cycle, budget needs 4.902 nF
   FAIL decode: package 37.66 pC a cycle, at most 20 pC

Release 1.7 left 41.1 pC to the package in the same run, with 4.259 nF of decap cells against 4.275 nF
now. That miss stays open.

``make gate`` on the release netlist passed: scan, reset, self-test and the capture runs at both corners
(508.2 s fast, 436.8 s slow), with every bad case failing as it must.
``make atpg`` wrote 2,812 stuck-at patterns (99.95% test coverage, 90.41% fault coverage), and its
sample of 32 simulated on the release netlist matched the prediction in every bit, with its bad cases
failing as they must. ``make handoff`` wrote the views, and every check of them passed while every bad
view failed. The release clone read ``ef9df69-dirty`` in these steps, because ``make drop-maps``
rewrites the two drop maps under ``doc/images`` earlier in the same run.
