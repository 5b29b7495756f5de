Whole sign-off of commit 2957756, with the figures recorded
===========================================================

Commit 4397329 changed the testbench (the sign-off set went from twelve runs to
eleven, runs/25_bench_time.rst), so the whole sign-off ran again on it.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
2957756 (build folder linked to an empty folder), with sign-off 1.6d on
2026-12-24. It rebuilt synthesis, the layout and the GDS, ran the whole
sign-off, wrote the main figures to ``runs/signoff.csv``, and then ran the
worst-path excerpt, ``make bench-long``, ``make checks checks-bad gate``,
``make atpg atpg-check atpg-bad``, ``make handoff handoff-check-bad`` and
``make power-decode drop-maps``. Sign-off gave SIGNOFF PASS: 30 checks passed,
frozen, levels and faults had nothing to judge, and the record check wrote its
16 figures, which equal those of commit cdb6fcd, so ``runs/signoff.csv`` did not
change. The target ended with exit status 0 after 5,414 s (90 minutes) on 15
cores with no other job.

::

   PASS  bench        16 of 16 items passed, 138 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  slack        42 of 42 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  ir           2 of 2 items passed, 1210 s
   PASS  gatesim      22 of 22 items passed, 1437 s
   PASS  rtl          7 of 7 items passed, 1506 s
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  lvs          25 of 25 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srx_chip: 30 passed; not applicable: frozen, levels, faults, record

The layout is that of commit cdb6fcd and of release 1.1: the final DEF (MD5
``3a8968203208094fb171ebed0de69fe7``) and netlist
(``5f89e0a71e4108df4d0ed372ac9229ee``) are the same, and so are the timing,
power, drop and layout figures of runs/22_record_run.rst (setup +0.719 ns at the
slow corner, hold +0.052 ns at the fast one, 40,919 cells, 94.27 mW in the
self-test, 31.85 mW in the decode run). Coverage read 97.886% of lines and
96.835% of branches, and the mutation check caught 26 of 30 and 18 of 20 with
the same six survivors.

The steps after sign-off all passed:

* ``make bench-long``: ``skew_max_a``, ``skew_max_b``, ``end_slips_a``,
  ``end_slips_b`` and ``fifo_resets_miss1`` pass (32.5, 31.4, 14.1, 17.6 and
  8.0 s; ``fifo_resets_miss1`` now simulates 13.3 ms, against 14.4 ms before);
* ``make checks``: drop at 1.25 times 1.041% (VDD) and 0.944% (VSS), current
  density at most 68.9% of the allowance (a Metal1 rail); ``make checks-bad``:
  every bad case failed;
* ``make gate``: scan (chains of 1,713, 1,716, 1,715 and 1,717 flops), reset,
  self-test and the capture check at both corners pass, and the bad cases fail;
* ``make atpg``: 93.25% fault coverage and 99.93% test coverage with 2,380
  patterns, the sample of 32 matches on the final netlist, and the bad cases fail;
* ``make handoff``: ``handoff-check: every view passed``, and
  ``handoff-check-bad`` failed on every bad view;
* ``make power-decode``: 31.85 mW and 0.331% drop on VDD.

Sign-off's bench reading was 46 s with the other checks of the run side by side,
over the 40 s budget (runs/25_bench_time.rst). The hand-off check of every port
arc (commit 403b8f3) came after this commit. It was run afterwards in the same
clone with the later commit checked out: ``make handoff handoff-check-bad
HANDOFF_SIGNOFF=build/signoff-full`` rebuilt the timing models, timed the port
paths and passed, with all 62 arcs of each corner compared (doc/integration.rst,
Checks of the views).
