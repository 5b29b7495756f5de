Release 1.0: the release run of commit 3aba9f5
==============================================

Release 1.0 was signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 3aba9f5 (build folder linked to an empty folder), with sign-off
1.6d on 2026-12-24. The target rebuilt synthesis, the layout and the GDS, ran the whole
sign-off with the release bars, and then the worst-path excerpt, ``make bench-long``,
``make checks checks-bad gate``, ``make handoff handoff-check-bad`` and ``make
power-decode drop-maps``. The sign-off command gave SIGNOFF PASS under the release bars: 31
checks passed, and frozen, levels and faults had nothing to judge (no ECO configuration,
no hardened block, no listed fault).

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  placement    3 of 3 items passed, 109 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 127 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  grid         11 of 11 items passed, 139 s
   PASS  crossings    16 of 16 items passed, 142 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  corners      12 of 12 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 217 s
   PASS  constrained  19 of 19 items passed, 224 s
   PASS  exceptions   3 of 3 items passed, 225 s
   PASS  sdc          22 of 22 items passed, 226 s
   PASS  macros       11 of 11 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  routing      5 of 5 items passed, 739 s
   PASS  rtl          7 of 7 items passed, 1298 s
   PASS  power        5 of 5 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1483 s
   PASS  lvs          25 of 25 items passed, 1634 s
   PASS  mutants      2 of 2 items passed, 1912 s
   PASS  gatesim      24 of 24 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srx_chip: 31 passed; not applicable: frozen, levels, faults

The steps after sign-off all passed, and ``make signoff`` ended with exit status 0 after
4,957 s (83 minutes) on 15 cores beside other jobs:

* worst-path excerpt (``build/signoff-full/paths.rst``), with no endpoint under 0.2 ns of
  setup or 0.05 ns of hold in any unit;
* ``make bench-long``: ``skew_max_a``, ``skew_max_b``, ``end_slips_a`` and
  ``end_slips_b`` pass (36.0, 37.6, 15.6 and 15.6 s), no wrong byte and no frame
  withheld after any of the 120 slips;
* ``make checks``: drop at 1.25 times 1.039% (VDD) and 0.945% (VSS), current density at
  most 71.5% of the allowance, utilization 50.9%, every demodulator and decoder flip-flop
  behind a gate or listed; ``make checks-bad``: every bad case failed;
* ``make gate``: scan, reset, self-test and the capture check at both corners pass on the
  final netlist (MD5 ``46d97cfad7d359cd3ab93d117f753111``), and the six bad cases fail
  (runs/18_release_gate.rst);
* ``make handoff``: every view built and checked (``handoff-check: every view passed``),
  and ``handoff-check-bad`` failed on every bad view;
* ``make power-decode``: 31.91 mW, drop 0.327% (VDD) and 0.291% (VSS); ``make
  drop-maps`` drew the same pictures as the first release run.

The release bars leave the kit's extra DRC rules out at this size; they ran once on the
same layout with ``make drc-extra`` and found no marker (runs/19_extra_drc.rst). The
release bars also compare the main figures with ``runs/signoff.csv``.

First release run
-----------------

The first release run, of commit 619de89, passed every check but the record: the
excepted endpoints were 284 against the 286 recorded for the earlier layout, where the
record allows no difference in a count. The RTL fix of commit 766c27c had moved the
layout, and the figures had been recorded from the size, placement, routing, slack,
power, bench and goals checks only, which do not write that count. Commit 3aba9f5
records the timing groups' figures of the same build, and the second run passed. The
two builds are the same: the final DEF of both clones has the same MD5 as the one built
in the working checkout.

Figures
-------

==========================================  ==============================================
Figure                                      Release run
==========================================  ==============================================
Setup slack, slow corner                    +0.773 ns (deskew read to ``pair_symbol``)
Hold slack, fast corner                     +0.062 ns (traceback address into SRAM 1)
ADC capture setup, slow, sign-off / flow    +1.51 / +1.15 ns (``capture_a[7]``)
Output setup / hold (fast)                  +31.77 / +0.404 ns
Clock slew, typical                         127.0 ps of 150
Core clock port skew in shift               0.651 ns of 1.5
Power in the self-test (typical)            94.38 mW; decode run 31.91 mW
Drop at 1.25 times, VDD / VSS               1.039% / 0.945% (at the run's power 0.832% / 0.756%)
Worst current density                       71.5% of 70% of the DC limit (a Metal1 rail)
Cells at synthesis                          41,170 (39,697 without buffers and ties)
Routed wire                                 2,849 mm; global-route overflow 0; DRC 0
Core utilization                            50.9%
Coverage, lines / branches                  97.9% / 96.7%; mutants pass, six survivors
==========================================  ==============================================

Against the signed-off closure run (row 27 of the run table, commit aa4891a), the
deskew reader's added condition moved the placement: setup at the slow corner fell from
+1.049 to +0.773 ns (the deskew read path from ``stage_bank[7]`` to ``pair_symbol[2]``,
as before the worst group), hold at the fast corner rose from +0.053 to +0.062 ns, ADC
capture setup at the slow corner fell from +1.80 to +1.51 ns in sign-off and from +1.43
to +1.15 ns in the flow, and the routed wire fell from 3,002 to 2,849 mm. Power in the
self-test fell from 94.97 to 94.38 mW.

Not run or not covered: any crosstalk check (the repair step's estimate still names the
``test_mode`` pad net); the gate-level self-test with the SRAMs' own read timing (their
models keep a 1 ns read delay); an ATPG pattern set or a fault coverage figure for the
chains.
