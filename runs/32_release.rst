Release 1.3: the release run of commit 59e1127
==============================================

Release 1.3 was signed off by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit 59e1127 (build folder linked to an empty folder) with sign-off 1.6d on 2026-12-25.
Against release 1.2 it carries the decap cells, the spare cells, the ADC hold padded on the routed
layout, the tie cells beside their pins and the dynamic supply check
(runs/31_decap_spares.rst), and the testbench of commit a1cb49a (runs/30_record_run.rst). Sign-off
gave SIGNOFF PASS under the release bars, 32 checks passed, faults and record among them::

   PASS  bench        16 of 16 items passed, 135 s
   PASS  slack        42 of 42 items passed, 159 s
   PASS  power        5 of 5 items passed, 1353 s
   PASS  gatesim      22 of 22 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1695 s
   PASS  lvs          25 of 25 items passed, 1833 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  routing      5 of 5 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2630 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 538 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

The record check compared the figures that the partial ``--record`` run of commit 985df3f wrote
to ``runs/signoff.csv``. The clean build reproduced that layout and the trial builds of the same
code: the final DEF (MD5 ``a123b8c3ce362342b424dc4340630969``) and the routed netlist (MD5
``45adebd744f17b930d40b0bc3b3095c8``) are the same. Setup is +1.022 ns at the slow corner and hold
+0.029 ns at the fast one (``capture_a[8]`` in shift, padded to it), and the self-test draws
95.07 mW. The bench read 39.7 s for its eleven runs and printed no budget note.

The kit's extra DRC rules ran once on the GDS of the same layout (``make drc-extra`` on the trial
build of commit 985df3f, whose DEF has the same MD5): 863 KLayout rules with density, no marker
outside the black boxes, in 4,267 s. The 744 markers inside them are the bond-pad joints of
runs/19_extra_drc.rst.

Later steps of the target
-------------------------

After sign-off the target ran the worst-path excerpt, the seven long bench runs (7 passed), the
decode run (32.71 mW) and the drop maps, and ``make checks`` with ``-k``:

* ``check-ir``: PASS, 0.919% VDD and 0.833% VSS at 1.25 times;
* ``check-em``: FAIL, as listed in ``signoff/pending`` (``tool:``), 2 VDD and 23 VSS Metal1 rail
  segments between decap cells at up to 147% of the allowance, the solver fault described in
  runs/31_decap_spares.rst;
* ``check-em-nodecap``: PASS, the layout solved again without its 130,723 decap cells, worst 66.9%
  (VSS) and 64.9% (VDD), a Metal1 rail at the core's east edge;
* ``check-utilization``: PASS, 51.6% for the function (52.2% with the spare cells);
* ``check-gating``: PASS;
* ``check-crosstalk``: PASS, worst of 3,179 victims 0.265 of the supply (``net29108``);
* ``check-dynamic``: PASS, 553.6 pC a cycle from the package and board in the self-test (at
  most 600) and 3.1 pC in the decode run (at most 20), 4.467 nF of decap cells;
* ``make checks-bad``: every bad case failed as expected.

``make gate`` passed on the release netlist: the scan shift through all four chains (34,362
scan-out bits, no error, 6.2 s), the four-state reset (1.0 s), the self-test (``BIST_FAIL`` 0x000
after 46.8 us, 1.1 s) and the capture check with the layout's delays at the fast and the slow
corner (12 patterns, 80,028 bits compared at each, 406.7 and 394.1 s), and every bad case failed
as expected (the skew case on the same two ``sync_first`` flops as in release 1.2).

``make atpg atpg-check atpg-bad`` of the release run gave 2,358 patterns with 90.91% fault and
99.94% test coverage (8,370 spare faults untestable), the sample of 32 matched the prediction bit
for bit, and each injected fault failed as expected.

``make handoff`` wrote every view, the spare cell list among them, and its check failed on the
timing models: the slow and typical models give ``adc_a[2]`` a setup constraint 1.364 and 0.904
ns above the path that sign-off timed, and ``ring_cs`` setup 0.172 ns above it at the slow corner,
against a tolerance of 0.15 ns (release 1.2: within 0.06 ns)::

   FAIL slow_1p08V_125C setup.rpt adc_a[2] fall_constraint setup_rising from adc_clk:
        model 2.9393 ns, signed off 1.5751 ns, +1.3643 ns
   FAIL slow_1p08V_125C setup.rpt ring_cs fall_constraint setup_rising from ring_clk:
        model 7.0682 ns, signed off 6.8967 ns, +0.1715 ns
   FAIL typ_1p20V_25C setup.rpt adc_a[2] fall_constraint setup_rising from adc_clk:
        model 1.8522 ns, signed off 0.9487 ns, +0.9035 ns

The models are pessimistic on those arcs, not optimistic, but the cause was not traced in this
release; ``signoff/pending`` lists it, and the port paths part of the check and
``handoff-check-bad`` did not run after it. The target ended with exit status 2 after 110 minutes,
by the listed misses of ``check-em`` and of the timing models.
