Decap cells, spare cells and the ADC hold on routed wires
=========================================================

Release 1.2 filled the free sites with plain fillers, held no spare cells, and padded the ADC
inputs for scan-shift hold on placement parasitics. Commits 9b57aa7 to aa7b811 change the layout
stages for all three, and commit 79c6d4d adds the dynamic supply check. The RTL, the outline and
the constraints did not change. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran on a
clean clone of commit aa7b811 (build folder linked to an empty folder, the lock out of reach of
that clone) with sign-off 1.6d on 2026-12-25::

   PASS  bench        16 of 16 items passed, 98 s
   PASS  slack        42 of 42 items passed, 116 s
   PASS  power        5 of 5 items passed, 811 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  lvs          25 of 25 items passed, 1790 s
   PASS  gatesim      22 of 22 items passed, 1850 s
   PASS  routing      5 of 5 items passed, 2408 s
   PASS  drc          3 of 3 items passed, 2648 s
   PASS  faults       5 of 5 items passed, 528 s
   SIGNOFF PASS srx_chip: 30 passed; not applicable: lock, frozen, levels, record

Setup was +0.803 ns at the slow corner (+0.723 in release 1.2) and hold +0.036 ns at the fast
corner, on an ADC input, padded to it on purpose. Two of the project's own checks then failed,
and the target ended with exit status 2 after 86 minutes:

* ``check-crosstalk``: ``tie_split_net_10``, a tie net that the ECO stage had split after routing,
  reached 0.352 of the supply. With the decap cells in place its new tie cell found no free site
  near its pin, and the net ran 90 um beside SRAM read data. Commit 0d8455c moves every tie cell
  to its pin and adds one for each further pin in the global route stage, before the decap cells
  (1,374 of 1,398 tie nets had spanned over 20 um). On the trial build the estimate passed, worst
  0.265.
* ``check-em``: 25 Metal1 rail segments read up to 143% of the allowance, all between decap
  cells, where release 1.2's rails read 29 uA. See below.

The make target also skipped ``make checks-bad`` and ``make gate`` after the first failing
check. Commit 985df3f runs every check with ``-k`` and the gate-level runs on their own.

Decap cells after routing
-------------------------

The earlier trial of decap cells in the finish stage left no record of its markers. It was run
again on the routed database of release 1.2 (the ECO stage's output of the whole run of commit
a1cb49a): ``filler_placement`` with ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1`` put 122,031 decap cells into the free sites after routing. Three checks of the
result found nothing::

   router's own check (detailed_route -check_only)     Number of violations = 0
   kit deck, its Metal1 table, in 8 parts              No DRC violations detected, 405 s
   own count on the streamed GDS                       61,414 signal Metal1 shapes,
                                                       0 overlapping decap Metal1,
                                                       0 closer than 0.18 um to it

The earlier trial ran in the first version of the flow (commit c144497), whose layout was not
kept, so the exact rule, cell pairs and wires behind its markers cannot be named from a record or
reproduced. The sign-off command's own notes name rule M1.b for decap cells added after routing. The
layout now places the decap cells after the repairs at global route and before detailed routing,
fixed, so the router draws every wire around them, and sign-off's DRC of the whole run (main deck
with density) and the kit's extra rules on the final GDS found no marker.

Placement
---------

Decap cells fill every gap that touches a 10 um bin next to a clock cell (1,381 cells), next to a
register of the ACS array (576) or within 20 um of an SRAM's pin edge, and every gap under 16 sites.
Longer gaps keep 12 sites free in their middle (1,840 gaps) for the ECO stage, and the bins around
the ADC capture registers stay free for their delay cells. The layout holds 121,098
``sg13g2_decap_8`` and 9,625 ``sg13g2_decap_4``, 78,968 of them in the marked bins, 1.608 mm2 and
4.47 nF at 1.2 V. The first version left gaps under 16 sites empty as well, which gave 4.35 nF and
a decode droop of 61 mV against the 60 mV budget (commit aa7b811 filled them).

Spare cells: 45 clusters of 22 (one in the north band, 43 in band C, one in the south band), 990
cells, each with its own tie cell, 23,596 um2. A first version clocked the spare flip-flops from
the core clock before the tree. The tree builder then made 1,539 cells, 447 of them inverters
(which the stuck-at model rejected, since it follows a clock through buffers only), and a buffer
list made the tree 0.35 ns later with 0.36 ns more skew. With the spare clocks tied low the tree is
buffers only again, 1,347 cells (1,269 in release 1.2).

ADC hold: the first version of the ECO step padded all 20 inputs in one round, but the delay
cells of several inputs landed far from their registers, in fully filled bins, and the routes
made them slower than the step sizes assumed (adc_a[8] ended at +0.30 ns). Keeping the bins
around the capture registers free of decap cells and sizing each round at about the cells' delay
beside the register brought all 20 inputs into +0.04 to +0.07 ns in three rounds.

Current density at the decap cells
----------------------------------

The segments over the limit are 0.3 to 5 um long and lie between decap cells, which draw 0.1 mW
in all. Their solved currents break Kirchhoff's current law at their nodes: 353 uA runs from
(2219.955, 2139.095) into the rail at (2220.315, 2139.48), whose other segments carry 1.7 and
2.3 uA, and the solved voltage of the rail steps by 89 uV across each such gap while it changes
by 1 uV along 3.4 um of decap cell. Across the whole net 2,323 Metal1 segments sit at or above
the 70% level with the same pattern. Sign-off's power and drop run on a copy of the same layout
without the decap cells (``scripts/strip_decaps.py``) gives 66.9% at worst (a VSS rail at the
core's east edge, y = 1542 um) and passes, against 69.0% for release 1.2. The decap cells'
leakage cannot move a rail's current by more than nanoamps, so the failing figures are a fault
of the solver's network at the decap cells' pin shapes. ``check-em`` stays in ``make checks`` as a
listed miss (``signoff/pending``, ``tool:``), and ``make check-em-nodecap`` repeats the power and
drop run without the decap cells and judges it, standing in for the rails.

Before and after
----------------

The release 1.3 column is the layout of commit 985df3f, which the release run of commit 59e1127
rebuilt (runs/32_release.rst); its sign-off figures come from the partial ``--record`` run of
commit 985df3f with ``make power-peak`` and ``make power-decode``, and the release 1.2 column from
the whole run of commit a1cb49a (runs/30_record_run.rst), which built the release 1.2 layout.

=====================================================  ====================  ====================
Figure                                                 Release 1.2           Release 1.3
=====================================================  ====================  ====================
Cells at synthesis                                     40,919                40,919
Placed cells, function (sign-off placement)            49,521                49,993
Spare cells and their tie cells                        none                  990 and 990
Cell area, sign-off (spare cells and ties in it)       858,340 um2           885,924 um2 (23,596)
Utilization, function / with spare cells               51.6%                 51.6% / 52.2%
Setup, func, slow / typical / fast (ns)                +0.723 / 2.962 /      +1.022 / 3.035 /
                                                       3.785                 3.474
Hold, func, slow / typical / fast (ns)                 +0.194 / 0.096 /      +0.242 / 0.141 /
                                                       0.052                 0.070
Setup, shift, slow / typical / fast (ns)               +18.29 / 22.20 /      +17.18 / 21.53 /
                                                       22.89                 22.89
Hold, shift, slow / typical / fast (ns)                +0.194 / 0.096 /      +0.188 / 0.077 /
                                                       0.052                 0.029
ADC capture setup, slow corner, flow / sign-off (ns)   +1.129 / +1.451       +3.257 / +3.632
ADC shift hold, fast corner, sign-off (ns)             +0.709 to +0.899      +0.029 to +0.087
Delay cells in the 20 ADC inputs                       123                   103
Self-test / decode power (mW)                          94.27 / 31.85         95.07 / 32.71
Static drop at 1.25 times, VDD / VSS                   1.038% / 0.943%       0.919% / 0.833%
Current density at 1.25 times, worst item              69.0%                 147% solved (open),
                                                                             66.9% without decap cells
On-die capacitance, VDD-VSS / IOVDD-IOVSS              none                  4.47 nF / none
Droop in a core cycle, self-test / decode              no figure             183.9 / 60.7 mV
Charge from package and board, self-test / decode      all of it             553.6 / 3.1 pC
Stuck-at fault / test coverage                         93.25% / 99.93%       90.91% / 99.94%
Crosstalk estimate, worst victim                       0.269                 0.265
Signal wire                                            3.03 m                2.93 m
=====================================================  ====================  ====================


Not checked here: the transient drop of the grid (the dynamic figure lumps the capacitance), the
spare cells' use in an actual fix, and the release bars, which the release run applies.
