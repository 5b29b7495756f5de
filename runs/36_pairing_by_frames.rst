Pairing near N/2 by the frames that differ
==========================================

Release 1.6 placed every satellite within three symbols of N/2 leading and gave it weight once 288
of the 384 sign bits of its first 192 pairs with the other satellite agreed. A pairing a frame off
agrees in every symbol that two consecutive frames share, so with a payload that repeats in the
counted part the check passed a frame off, and nothing checked the pairing after that. Release 1.6
also moved the pairing at skews that the arrival times of release 1.5 had placed right.

Failure
-------

Five long runs at 544-symbol frames were added to the bench (verification plan, long runs). In
``near_half_same`` every frame carries the same bytes but a frame number until both satellites are
tracked, and in ``near_half_fixed`` bytes 2 to 87 stay the same and bytes 88 to 95 are random
throughout, at 0.5 to 2.5 symbols below N/2 and no noise. ``near_half_fixed_close`` and
``near_half_held`` do the same 1/256 to 1/40 symbol below N/2. On the release 1.6 RTL the first four
fail in every seed tried (1 to 13), with the trailing satellite placed leading and pacing::

   near_half_same:  placed: DESKEW_STATUS 0x0407 (B paces), SKEW -274, expected A pacing, no error and SKEW 269 to 270
                    BENCH FAIL: monitor: frame of 96 bytes matches no transmitted frame (first byte 0b) (at 1652.799 us)
   near_half_fixed: BENCH FAIL: monitor: frame 4 has 25 bit errors, first at byte 89: 09, expected 2c (at 1320.685 us)

With ``+payload=random`` the same four runs pass every round on that RTL, so the payload alone made
the difference. ``near_half_margin`` (7 dB, 0.30 to 0.45 symbol below N/2, random bytes) passes on
both releases.

Change
------

The arrival times decide again where they can. In the receiver model, with both satellites locked,
the measured true difference strays from the real skew with a standard deviation of 0.029 symbol at
7 dB Es/N0 and at most 0.131 symbol in 1.05 s of locked time over 16 seeds (0.007 and 0.045 without
noise, the model's own ``arrival_difference`` sampled in every core cycle at 544-symbol frames). A
true difference more than a quarter symbol from N/2, 8.8 standard deviations at 7 dB, now gives the
side of N/2 at once, as in release 1.5.

Within the quarter symbol the stream is placed leading without weight, and a pairing check decides
on the symbols in which the two candidate frames differ (deskew chapter, Pairing check). For each
symbol that arrives on one stream, it reads the other stream's newest symbol at the same frame
position from its SRAM, in a cycle free of pair reads and writes, and counts disagreeing sign bits.
The comparisons on A's symbols test B leading and those on B's test A leading, so both pairings are
measured on the same frames. A window of 256 compared symbols a stream decides for A when A's count
is at least twice B's plus 32, and for B the other way round. Frames that repeat give both counts
the same distribution and decide nothing, and noise alone decides a window with a probability of at
most 6.8e-9. A window counts only after N/2 + 8 symbols without a jump of either stream's frame
position, and its decision stands once both streams have ended a UW after it, because a slip moves
the positions only at the next UW. A stream found on its side takes its weight at once, and one found
on the other side is moved trailing, with weight, once the read position is 192 data symbols into a
frame. The new module ``pairing_check`` adds 238 flip-flops and about 1,500 cells.

Two earlier forms of the check were run on the bench and changed before this layout. With windows of
512 symbols, a frame of quiet before and after a window, a move only at read position 224 and a
second check after the move, a placement took up to three frames more, and ``near_half_noise``,
``near_half_fraction`` and both ``skew_near_half`` runs failed their time limits for both streams
tracked::

   BENCH FAIL: near_half_noise: both placed: DESKEW_STATUS 0x0201, both streams not tracked within 527 us (at 1028.787 us)

The windows were halved, the quiet before a window shortened to what the comparisons reach back, the
wait after it tied to the UWs, and the second check dropped, since the check's decision already
rests on the symbols. All four runs then passed without a change to their limits.

Sign-off's bench
----------------

No run of the sign-off set placed a satellite within a quarter symbol of N/2, and sign-off's
mutation check on the new RTL caught 24 of 30 (bar 26), with survivors in the check's state machine
and in the tracker's distance from N/2. ``fade`` now has B lead by N/2 - 0.125 symbols with
MISS_LIMIT 1. A is placed beside B a symbol off in the writers' difference, checked and moved to
trailing, and B is placed again beside A after its fade, the leader placed second. After each
placement both streams must be tracked within a time limit, with A pacing, no error flag and SKEW's
sign right. The run takes 2.6 ms of simulated time against 1.4 ms before.

Layout
------

The layout was run anew from synthesis. Its first sign-off timing run failed the clock slew at the
typical corner::

   fail slew/func/typ_1p20V_25C: 158.74 ps (at most 150), u_core.u_deskew.g_stream[0].g_bank[2].u_sram.read_data[61]$_DFF_P_/CLK; 2 of 7291 pins over

A wire buffer of the smallest size, which the clock stage's long-wire repair had put 57 um after a
leaf buffer, drove the remaining 302 um of that net to two read registers of deskew A's third SRAM
wrapper. The clock stage now sizes every buffer of that repair to at least ``sg13g2_buf_4`` (83 on
that layout). On the next layout the clock slew read 122.4 ps and the ``adc_clk`` port skew 0.314 ns, and
setup +0.059 ns, from an SRAM of deskew B whose clock the tree had taken through a branch looping east of
it, 1.37 ns after its read register's.

The jump rule of the check then counted a jump only between two symbols with an SNR code. The deskew
model found that a slip after a fade, where the code is 0 until the UW that moves the positions, was not
counted, and a scratch case with frames that differ in 20 symbols moved the leading stream to trailing
for good. A jump now counts next to any symbol with a code, and the unit case ``near_check_lock_jump``
holds it. That changed the RTL, and the layout was run again from synthesis (DEF MD5
abb3939bd0bf1fb5b78d3acda5bfdac0). Sign-off's timing groups passed on it:

==============================  ==================  ==================
Figure (sign-off)               Release 1.6         This layout
==============================  ==================  ==================
Setup, slow corner (ns)         +0.494              +0.639
Hold, fast corner (ns)          +0.027              +0.045
Cells at synthesis              42,427              44,511
Cell area (um2)                 917,869             981,538
Wire length (m)                 2.891               3.185
Self-test power, typical (mW)   95.83               97.98
Clock slew, typical (ps)        141.0               125.3
Port skew, adc_clk, slow (ns)   0.440               0.182
Port skew, shift, slow (ns)     1.008               0.800
==============================  ==================  ==================

The worst setup path runs from an SRAM of deskew A to its wrapper's read register. On this layout every SRAM has its two clock pins, ``A_CLK`` and ``A_BIST_CLK``, on one leaf net, where release 1.6 had one deskew SRAM with the two on different leaves. The partial record run
(``signoff run signoff/srx_chip.toml --only size,placement,slack,constrained,exceptions,sdc,bench,power,routing
--record``, 9 checks passed) wrote these figures to ``runs/signoff.csv``; its bench runs took 50 s in all,
against the 40 s that sign-off notes. The mutation check on commit 8d304c9 caught 26 of 30 and 19 of 20,
and coverage read 97.98% of lines and 96.53% of branches.

Release record
--------------

The release run of commit a3cef20 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone,
build under ``/var/cache``) built the same layout as the main build (DEF MD5
abb3939bd0bf1fb5b78d3acda5bfdac0) and ended its sign-off part::

   PASS  gatesim      24 of 24 items passed, 2863 s
   PASS  mutants      2 of 2 items passed, 2871 s
   PASS  faults       5 of 5 items passed, 1536 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

Its 26 long bench runs passed. The kit's extra DRC rules (``make drc-extra``, 4,599 s) ran on the main
build of the same layout and found no marker outside the kit's black boxes. CI (``.ci/run`` with an empty
HOME on a clean clone of a3cef20) passed in 1,014 s while the release run shared the host.

The project's own checks in the same run: the drop at 1.25 times peak passed (0.924% VDD, 0.834% VSS),
utilization read 53.8% (54.4% with the 1,078 spare cells and their ties), gating and crosstalk passed
(worst 0.243 of the supply, net31031). ``check-em`` failed on 14 VSS Metal1 rail segments, up to 149% of
the allowance, the ``tool:`` row of ``signoff/pending``, and ``check-em-nodecap`` passed in its place,
with 82.2% at worst. ``check-dynamic`` failed for the decode run::

   decode: core 33.63 mW, 28.02 mA, 296.6 pC a cycle, droop 69.66 mV, package 41.13 pC a cycle, budget needs 4.944 nF
   FAIL decode: package 41.13 pC a cycle, at most 20 pC

Release 1.6 left 13.8 pC to the package in the same run, with 4.388 nF of decap cells against 4.259 nF
now. That miss stays open.

``make gate`` on the release netlist passed scan, reset, self-test and the capture runs at both corners
(689.4 s fast, 658.6 s slow). The gate-level bad cases, ``make atpg`` and ``make handoff`` of the release
run had not finished when the session ended and were not read.
