Whole sign-off of commit cdb6fcd, with the figures recorded
===========================================================

After release 1.0 the deskew reader gained its pairs without weight after the loss of
the last tracked stream (commit 50860b6), and the testbench its faster converter clock
(commit 243acd4), the byte gap rule and the frame identification tie rule. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit cdb6fcd (build folder
linked to an empty folder), with sign-off 1.6d on 2026-12-24. It rebuilt synthesis, the
layout and the GDS, ran the whole sign-off, wrote the main figures to ``runs/signoff.csv``,
and then ran the worst-path excerpt, ``make bench-long``, ``make checks checks-bad gate``,
``make handoff handoff-check-bad`` and ``make power-decode drop-maps``. Sign-off gave
SIGNOFF PASS: 30 checks passed, frozen, levels and faults had nothing to judge, and the
record check wrote its 16 figures instead of comparing them. The target ended with exit
status 0 after 5,378 s (90 minutes) on 15 cores with no other job.

::

   PASS  bench        17 of 17 items passed, 94 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  rtl          7 of 7 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1249 s
   PASS  lvs          25 of 25 items passed, 1425 s
   PASS  gatesim      24 of 24 items passed, 1666 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 2343 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srx_chip: 30 passed; not applicable: frozen, levels, faults, record

The steps after sign-off all passed:

* ``make bench-long``: ``skew_max_a``, ``skew_max_b``, ``end_slips_a``, ``end_slips_b``
  and ``fifo_resets_miss1`` pass (27.3, 27.1, 14.4, 13.5 and 9.6 s);
* ``make checks``: drop at 1.25 times 1.041% (VDD) and 0.944% (VSS), current density at
  most 68.9% of the allowance (a Metal1 rail of VSS), utilization 51.1%, every
  demodulator and decoder flip-flop behind a gate or listed (1,117 of 1,140 in each
  demodulator and 1,211 of 1,239 in the decoder behind gates); ``make checks-bad``: every
  bad case failed;
* ``make gate``: scan (chains of 1,713, 1,716, 1,715 and 1,717 flops), reset, self-test
  and the capture check at the fast and the slow corner pass on the final netlist (MD5
  ``5f89e0a71e4108df4d0ed372ac9229ee``), and the six bad cases fail;
* ``make handoff``: ``handoff-check: every view passed``, and ``handoff-check-bad``
  failed on every bad view;
* ``make power-decode``: 31.85 mW and 0.331% drop on VDD; ``make drop-maps`` drew
  doc/images/drop_vdd.png and drop_vss.png.

Sign-off's bench reading of 40.3 s was taken with the other checks of the run side by
side; the runs take 31.8 s one after another (runs/21_bench_time.rst). The six mutants
that survive are the six listed under Mutation check in the verification chapter.

Figures
-------

==========================================  ==================================  ==================================
Figure                                      Release run (commit 3aba9f5)        This run (commit cdb6fcd)
==========================================  ==================================  ==================================
Setup slack, slow corner                    +0.773 ns                           +0.719 ns (self-test ``bist[0]`` to
                                                                                the ring node's ``chain_out[3]``)
Hold slack, fast corner                     +0.062 ns                           +0.052 ns (deskew writer
                                                                                ``snr_low[3]`` into an SRAM)
ADC capture setup, slow, sign-off / flow    +1.51 / +1.15 ns                    +1.45 / +1.13 ns (``capture_a[8]``)
Output setup / hold (fast)                  +31.77 / +0.404 ns                  +31.41 / +0.395 ns
Clock slew, typical                         127.0 ps of 150                     122.7 ps of 150
Core clock port skew in shift               0.651 ns of 1.5                     0.639 ns of 1.5
Power in the self-test (typical)            94.38 mW; decode run 31.91 mW       94.27 mW; decode run 31.85 mW
Drop at 1.25 times, VDD / VSS               1.039% / 0.945%                     1.041% / 0.944%
Worst current density                       71.5% of 70% of the DC limit        68.9% of 70% of the DC limit
Cells at synthesis                          41,170                              40,919
Routed wire                                 2,849 mm                            3,023 mm; overflow 0; DRC 0
Core utilization                            50.9%                               51.1%
Coverage, lines / branches                  97.9% / 96.7%                       97.9% / 96.7%; six survivors
==========================================  ==================================  ==================================

The six flip-flops of the reader and a new synthesis moved the placement. The worst
setup path moved from the deskew read (+0.773 ns in the release) to the self-test's
path into the ring node's scan-out register, and the routed wire grew by 6%. The flow's
own timing after the finishing stage read +0.685 ns of setup at the slow corner and
+0.051 ns of hold at the fast corner, and global routing ended without overflow.

Not run or not covered, as for the release: any crosstalk check, the gate-level self-test
with the SRAMs' own read timing, and an ATPG pattern set or fault coverage figure. The
kit's extra DRC rules were not run again on this layout (the release layout had none of
their markers, runs/19_extra_drc.rst).
