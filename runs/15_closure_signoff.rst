Whole sign-off of the closure layout and the gated decoder
==========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 69a35e9, with
sign-off 1.6d, on 2026-12-23 (run 25 of ``runs/table.csv``). It took 85 minutes 36 seconds: the
flow and layout stream, the sign-off run (about 60 minutes), the worst-path excerpt, the
project's own checks and the gate-level simulations. The commit holds the layout changes of
``runs/14_closure_layout.rst`` and the decoder's new clock gates, but not yet the fill change for
GFil.j or the capture check at the slow corner, which came after it.

::

   PASS  lock  design  size  structure  placement  antenna  bench  grid  crossings  coverage
   PASS  equiv  parasitics  electrical  slack  corners  macros  exceptions  constrained  clocks
   PASS  sdc  routing  power  rtl  ir  lvs  gatesim  mutants  drc  goals
   figures: synth_cells=41076 die_area_um2=7.8288e+06 cell_area_um2=8.3807e+05
   wire_length_um=3.0326e+06 power_mw=94.778 setup_slack_ns=0.41485 hold_slack_ns=0.074335
   SIGNOFF PASS srx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die-area goal (at most 7,828,804 um2) passes at 7,828,804 um2. The project's checks passed:
drop at 1.25 times the self-test's power 1.039% (VDD) and 0.948% (VSS); current density worst at
77.2% of the allowance (a Metal1 rail), none over; utilization 51.1%; every decoder and
demodulator flip-flop behind a gate or listed. ``make gate`` passed (scan, reset, self-test, and
the capture check at the fast corner with 80,534 bits compared), and its five bad cases failed.

========================================  ===============  ===============
Figure                                    Run 21           Run 25
========================================  ===============  ===============
Setup slack, slow corner                  +0.789 ns        +0.415 ns
Hold slack, fast corner                   +0.105 ns        +0.074 ns
ADC setup, slow, flow / sign-off          0.00 / +1.49 ns  +1.25 / +1.63 ns
                                                           (both capture_a[7])
ADC shift hold, fast, flow / sign-off     +0.32 / +0.35    +0.52 / +0.53 ns
Power at the self-test (typical)          97.98 mW         94.78 mW
Routed wire length                        5,668 mm         3,033 mm
Decoder flip-flops behind a gate          67.2%            97.7% (28 listed)
Global-route overflow, first / after      1,940 / 1,823    811 / 376
repair
========================================  ===============  ===============

The worst setup path is the deskew read from ``u_reader.stage_slot[6]`` to
``u_reader.pair_symbol[12]`` through the bank multiplexer, +0.415 ns in sign-off against +0.855 ns
in the flow's own timing: the nets that cross a strip extract about a tenth higher in sign-off.
``runs/15_signoff_paths.rst`` lists the worst path of every group, mode and corner.

Global routing did not end without overflow. With the decoder's new gates the placement changed
a little, and 811 tracks (Metal2 370, Metal4 440) stood over the adjusted capacity in the two
channels between the deskew SRAMs, where run 24 of the frozen netlist had none; detailed routing
cleared them to no violation. The flow does not stop on it, because the router finishes without
``-allow_congestion`` as long as every edge keeps free tracks, so the overflow was found in the
log after the run. Two trials on the same netlist found the cause: with the double-spacing rule
taken off every net, the overflow fell to 1 track, and with no reserve on Metal2 and Metal4 it
fell to none. The clock and control nets that cross the strips, routed at double spacing, used
the channel's last tracks. The flow now keeps no reserve on the two vertical layers, stops on any
overflow that the router's congestion report lists, and moves a numbered cell fed only by one
outer fence's cells into that fence, so the read data's bank multiplexer stands beside the SRAM
wrappers (crossing nets at placement 231 and 212 instead of 271 and 240). On the netlist of this
run that layout (run 26) ends global routing without overflow, detailed routing with no
violation, and the flow's setup slack at +0.855 ns and hold at +0.060 ns.

The repair step's crosstalk estimate is unchanged: four nets ahead of set or reset pins, the
worst the ``test_mode`` pad net at 1.00 of the supply. A buffer at each control pad was tried on
the routed layout and moved the estimate to the buffered net, at the same figure.
