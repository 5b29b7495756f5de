Release 1.1: the release run of commit 5e5766c
==============================================

Release 1.1 was signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 5e5766c (build folder linked to an empty folder), with sign-off
1.6d on 2026-12-24. Against release 1.0 it carries the deskew reader's pairs without
weight after the loss of the last tracked stream (commit 50860b6), the testbench's byte
gap rule and faster converter clock, the long run ``fifo_resets_miss1`` and the stuck-at
pattern set (``make atpg``). The target rebuilt synthesis, the layout and the GDS, ran the
whole sign-off with the release bars, and then the worst-path excerpt, ``make
bench-long``, ``make checks checks-bad gate``, ``make atpg atpg-check atpg-bad``, ``make
handoff handoff-check-bad`` and ``make power-decode drop-maps``. Sign-off gave SIGNOFF
PASS under the release bars: 31 checks passed, and frozen, levels and faults had nothing
to judge (no ECO configuration, no hardened block, no listed fault).

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  grid         11 of 11 items passed, 119 s
   PASS  bench        17 of 17 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   19 of 19 items passed, 150 s
   PASS  crossings    16 of 16 items passed, 155 s
   PASS  corners      12 of 12 items passed, 163 s
   PASS  slack        42 of 42 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  macros       11 of 11 items passed, 230 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 250 s
   PASS  sdc          22 of 22 items passed, 250 s
   PASS  routing      5 of 5 items passed, 899 s
   PASS  power        5 of 5 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  rtl          7 of 7 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1918 s
   PASS  lvs          25 of 25 items passed, 1922 s
   PASS  gatesim      24 of 24 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 2516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srx_chip: 31 passed; not applicable: frozen, levels, faults
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow

The record check passed its 18 items against ``runs/signoff.csv``, written by the run of
commit cdb6fcd, and each of the 16 figures there reads the same in this run's report, to
the digits recorded. The clean build reproduced that run's layout:
the final DEF (MD5 ``3a8968203208094fb171ebed0de69fe7``) and the routed netlist (MD5
``5f89e0a71e4108df4d0ed372ac9229ee``) are the same, and the GDS differs only in the time
stamps of its library and structure records (a record-by-record comparison with those
fields left out found all 14,354,179 records equal). The kit's extra DRC rules therefore
stand as run on that GDS, with no marker (runs/19_extra_drc.rst).

The bench check read 48 s for the twelve runs, which it starts side by side while the
other checks of the run go on; one after another they take 31.8 s
(runs/21_bench_time.rst). The same six mutants survive as in the run of commit cdb6fcd.

The steps after sign-off all passed, and ``make signoff`` ended with exit status 0 after
5,527 s (92 minutes) on 15 cores:

* worst-path excerpt (``build/signoff-full/paths.rst``, 51 worst paths in 23 units);
* ``make bench-long``: ``skew_max_a``, ``skew_max_b``, ``end_slips_a``, ``end_slips_b``
  and ``fifo_resets_miss1`` pass (37.2, 34.7, 16.5, 15.3 and 9.8 s);
* ``make checks``: drop at 1.25 times 1.041% (VDD) and 0.944% (VSS), no item over 70% of
  the DC limit at 1.25 times, utilization 51.1%, every demodulator and decoder flip-flop
  behind a gate or listed; ``make checks-bad``: every bad case failed;
* ``make gate``: scan (chains of 1,713, 1,716, 1,715 and 1,717 flops), reset, self-test
  and the capture check at the fast and the slow corner pass on the final netlist (MD5
  ``5f89e0a71e4108df4d0ed372ac9229ee``), and the six bad cases fail;
* ``make atpg``: 93.25% fault coverage and 99.93% test coverage with 2,380 patterns, the
  same as in runs/23_atpg.rst; ``make atpg-check`` matched every bit of 32 patterns, and
  ``make atpg-bad`` failed as expected in all three of its cases;
* ``make handoff``: ``handoff-check: every view passed``, and ``handoff-check-bad``
  failed on every bad view;
* ``make power-decode``: 31.85 mW; ``make drop-maps`` drew doc/images/drop_vdd.png and
  drop_vss.png.

Figures
-------

The figures equal those of the run of commit cdb6fcd (runs/22_record_run.rst): setup
slack +0.719 ns at the slow corner, hold +0.052 ns at the fast corner, 94.27 mW in the
self-test at the typical corner with 0.833% drop on VDD, 40,919 cells at synthesis,
51.1% utilization, lines and branches covered 97.9% and 96.7%.

Not run or not covered: any crosstalk check; the gate-level self-test with the SRAMs'
own read timing; transition or delay fault patterns.
