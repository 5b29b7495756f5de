Crosstalk repair in the ECO stage, and the whole sign-off of commit bf432b0
===========================================================================

The own crosstalk estimate (``make check-crosstalk``, floorplan chapter, Routing)
failed on the release 1.1 layout. Its extraction keeps couplings, and each victim
net (the ``test_mode``, ``rst_n`` and ``scan_en`` trees and every net into a set or
reset pin) gets a glitch figure with its driver holding against every aggressor
switching at once, judged against 0.3 of VDD::

   FAIL crosstalk: 6 of 2502 victim nets over the noise margin of 0.30 of the supply
   (0.324 V at 1.08 V) with their drivers holding, worst net24831 at 0.342

Cause
-----

Four of the six were ``scan_en`` nets of 395 to 804 um driven by x1 buffers that
the load repair had put into the ``scan_en`` tree, with about 6.7 kohm of holding
resistance. One was a 1,192 um ``test_mode`` net into the SCE pins of the decoder's
clock gates behind an x2 buffer (3.9 kohm), and one a 338 um tie-cell net into the
reset pins of eight SRAM read-data registers, whose figure rests on the tie
resistance that the check assumes (the library's weakest drive, 27.2 kohm). The
double spacing of the rule nets was seen to work (0.030 fF/um against 0.071 at the
default spacing), so the weak holding was the cause, not the spacing.

Fix
---

The ECO stage (``flow/eco.tcl``) now sizes every buffer and inverter of the three
control trees to x8 before its load repair, following the trees through the hold
delay cells, which keep their size, and gives each pin of a tie net over 150 um a
tie cell of its own. A first try with x4 and without following the trees through
the delay cells left the ``scan_en`` buffers behind the delay cells at x1 and
``net24831`` at 0.305, over the margin, so the size went to x8::

   control drive: 1332 buffers and inverters resized
   tie split: 17 tie cells added on tie nets over 150 um
   PASS crosstalk: 2512 victim nets under the noise margin of 0.30 of the supply
   (0.324 V at 1.08 V) with their drivers holding, worst net24831 at 0.269

The repair step's own estimate still names a pad net at 1.00 of the supply after
the change. The own estimate puts that net at 0.012.

Whole sign-off run
------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
bf432b0 with sign-off 1.6d on 2026-12-24. Sign-off gave SIGNOFF PASS: 31 checks
passed, among them the new faults check (4 of 4 planted faults caught, 541 s),
frozen and levels had nothing to judge, and the record check wrote 18 figures
(the two new ones are the edges of the decode window)::

   PASS  bench        16 of 16 items passed, 126 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 162 s
   PASS  ir           2 of 2 items passed, 1210 s
   PASS  gatesim      22 of 22 items passed, 1450 s
   PASS  lvs          25 of 25 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 2303 s
   PASS  faults       4 of 4 items passed, 541 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srx_chip: 31 passed; not applicable: frozen, levels, record

Every step after sign-off passed: the six long bench runs (``replace_pairs`` among
them, 1.1 s), ``make checks`` with the crosstalk estimate, ``make checks-bad``,
``make gate`` (scan, reset, self-test, capture at both corners, and the bad cases),
``make atpg atpg-check atpg-bad``, ``make handoff handoff-check-bad`` and
``make power-decode drop-maps`` (decode run 31.85 mW, 0.330% drop on VDD, its
window now taken from the workload run's own figures). The target ended with
exit status 0 after 97 minutes on 15 cores. The worst setup and hold path of
each clock, mode and corner, and the endpoints near failing by unit, are in
runs/27_signoff_paths.rst.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (commit 5e5766c)
     - Commit bf432b0
   * - Crosstalk estimate, worst driven figure (limit 0.30)
     - 0.342, six nets over
     - 0.269, none over
   * - Setup slack, slow corner (sign-off)
     - +0.719 ns
     - +0.723 ns
   * - Hold slack, fast corner (sign-off)
     - +0.052 ns
     - +0.052 ns
   * - ADC capture setup, slow corner (sign-off)
     - +1.451 ns
     - +1.451 ns
   * - Clock slew, typical corner
     - 122.75 ps
     - 122.76 ps
   * - Cell area (sign-off)
     - 836,567 um2
     - 858,340 um2
   * - Utilization (``make checks``)
     - 51.1%
     - 51.6%
   * - Self-test power, typical corner
     - 94.27 mW
     - 94.27 mW
   * - Drop at 1.25 times, VDD and VSS
     - 1.041%, 0.944%
     - 1.038%, 0.943%
   * - Worst current density item (70% allowed)
     - 68.9%
     - 69.0% (a VSS Metal1 rail)
   * - Stuck-at patterns, fault and test coverage
     - 2,380, 93.25%, 99.93%
     - 2,406, 93.25%, 99.93%
   * - Cells at synthesis
     - 40,919
     - 40,919

The cell area grows by 2.6%, almost all of it in the 1,332 x8 buffers. The
buffers of ``scan_en`` and ``test_mode`` do not switch in functional use, so the
self-test power did not change at the figures given. The worst current density
item, a VSS Metal1 rail, is 1 point closer to its 70% allowance.

Bench time
----------

Sign-off's bench reading in this run was 46 s, as in the whole run of commit
2957756, against the 40 s budget. The same set read 29.3 s alone earlier the same
day, and 44.3 s six minutes before that with nothing else running; one after
another on one core it took 32.7 s, and all eleven side by side 34.0 s. In a whole
run the runs share the machine with the checks that sign-off starts beside them,
which adds about half. The budget is met when the set runs alone at the machine's
usual speed and missed in the whole run, so the miss stays in ``signoff/pending``.

Not run or not covered: a sign-off crosstalk check (none exists; the own estimate
takes no account of when aggressors switch, nor of coupling's effect on delay),
and a release run of this layout.
