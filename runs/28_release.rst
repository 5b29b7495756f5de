Release 1.2: the release run of commit b532f80
==============================================

Release 1.2 was signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit b532f80 (build folder linked to an empty folder), with sign-off
1.6d on 2026-12-24. Against release 1.1 it carries the ECO stage's sizing of the
control trees and splitting of long tie nets against crosstalk (commit bf432b0), the
own crosstalk estimate in ``make checks``, the sign-off faults check with four planted
design faults, the long run ``replace_pairs``, the eleven-run testbench of commit
4397329, the decode window taken from the workload run's figures and the hand-off
check of every port arc. Sign-off gave SIGNOFF PASS under the release bars: 32 checks
passed, faults and record among them, and frozen and levels had nothing to judge.

::

   PASS  bench        16 of 16 items passed, 133 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 175 s
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  rtl          7 of 7 items passed, 1591 s
   PASS  gatesim      22 of 22 items passed, 1597 s
   PASS  lvs          25 of 25 items passed, 1674 s
   PASS  mutants      2 of 2 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 547 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

The record check passed its 20 items against ``runs/signoff.csv``, written by the
whole run of commit bf432b0 (runs/27_crosstalk_record.rst). The clean build reproduced
that run's layout: the final DEF (MD5 ``eb20647e9fe52d019a5709628637bbbb``) and the
routed netlist (MD5 ``74296c6aed85c0411847820f848c1254``) are the same, so the
figures of that record stand for this release (setup +0.723 ns at the slow corner,
hold +0.052 ns at the fast one, 94.27 mW in the self-test, crosstalk estimate worst
at 0.269 of the supply). The one row of ``signoff/pending``, the project's own bench
time item, did not stop the release bars.

The bench check read 44 s for the eleven runs beside the other checks of the run,
against the 40 s budget, which stays open (runs/27_crosstalk_record.rst, Bench time).

The kit's extra DRC rules ran once on this layout (``make drc-extra`` on the GDS of
the whole run of commit bf432b0, whose DEF and netlist equal this release's): 863
KLayout rules with density, no marker outside the black boxes, in 3,837 s::

   PASS  drc          3 of 3 items passed, 3837 s
           note: not counted: 744 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 744 markers inside black boxes are the same bond-pad joints as in
runs/19_extra_drc.rst. In the release target the six long bench runs passed, as did
``make checks`` with the crosstalk estimate (worst 0.269), ``make checks-bad``,
``make gate``, ``make atpg atpg-check atpg-bad`` and ``make handoff
handoff-check-bad``, and the decode run (31.85 mW), and ``make signoff`` ended with
exit status 0 after 5,972 s (100 minutes) on 15 cores, with the kit's extra rules
running beside it on one core.
