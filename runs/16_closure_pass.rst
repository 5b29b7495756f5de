Whole sign-off of the closed layout
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit aa4891a, with
sign-off 1.6d, on 2026-12-23 (run 27 of ``runs/table.csv``), in 92 minutes 58 seconds, ending with exit status 0. The commit holds every change of
runs 22 to 26: the scan order and synchronizer pairs, no blanket SRAM diodes, no reserve on the
vertical layers and the bank multiplexer beside the SRAM wrappers, the settled bond pad load and
the capture registers' test clock, double spacing for the clock and control nets, the decoder's
clock gates, the slip correction's weightless pairs, the fill without GFil.j faults, the
capture check at both corners and the long bench runs.

::

   PASS  lock  design  size  structure  antenna  placement  bench  crossings  equiv  coverage
   PASS  grid  parasitics  electrical  slack  corners  macros  constrained  exceptions  clocks
   PASS  sdc  power  ir  routing  gatesim  rtl  mutants  lvs  drc  goals
   figures: synth_cells=41182 die_area_um2=7.8288e+06 cell_area_um2=8.4203e+05
   wire_length_um=3.0022e+06 power_mw=94.971 setup_slack_ns=1.0494 hold_slack_ns=0.053092
   SIGNOFF PASS srx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Global routing ended without overflow in both of its routes (the stage stops on any), and
detailed routing went from 21,464 violations after its first pass to none, in 22 s. The
die-area goal passes at 7,828,804 um2.

The project's scripts that ``make signoff`` runs after sign-off all passed:

=====================================  ====================================================
Script                                 Result
=====================================  ====================================================
``make bench-long``                    skew_max_a (10,168 symbols, A leading) and
                                       skew_max_b (B leading): 3 frames each decoded
                                       exactly, 37.0 s and 34.6 s; end_slips_a and
                                       end_slips_b: a slip late and early at each of the
                                       last 30 positions of a frame, all passed
check_ir, 1.25 times the peak          VDD 1.044%, VSS 0.947%, at most 2%
check_em, 1.25 times the peak          none of 592,207 items over 70% of the DC limit;
                                       worst a Metal1 rail at 72.3% of the allowance
check_utilization                      51.2%, within 2 points of 52%
check_gating                           every demodulator and decoder flip-flop behind a
                                       gate or listed; decoder 1,211 of 1,239 behind 11
                                       gates, 28 listed
``make gate``                          scan, reset, self-test, and the capture check at the
                                       fast (80,320 bits compared) and the slow corner
                                       pass; the six bad cases (scan swap, scan length,
                                       reset, self-test, capture skew at each corner) fail
=====================================  ====================================================

======================================  ===============  ===============  ===============
Figure                                  Run 21           Run 25           Run 27
======================================  ===============  ===============  ===============
Setup slack, slow corner                +0.789 ns        +0.415 ns        +1.049 ns
Hold slack, fast corner                 +0.105 ns        +0.074 ns        +0.053 ns
ADC setup, slow, flow / sign-off        0.00 / +1.49     +1.25 / +1.63    +1.43 / +1.80
ADC shift hold, fast, flow / sign-off   +0.32 / +0.35    +0.52 / +0.53    +0.48 / +0.48
Global-route overflow                   1,940            811              0
Power at the self-test (typical)        97.98 mW         94.78 mW         94.97 mW
Routed wire length                      5,668 mm         3,033 mm         3,002 mm
Decoder flip-flops behind a gate        67.2%            97.7%            97.7%
======================================  ===============  ===============  ===============

The ADC figures are the worst capture register: ``capture_a[7]`` for setup in both timers, and
``capture_b[9]`` for hold. The flow's setup is 0.37 ns below sign-off's because the flow loads
``adc_a[7]`` and ``adc_clk`` with the bond pad's 0.35 pF and sign-off's extraction writes no
parasitics for port nets; the hold figures agree. The worst setup path is the deskew read from
``u_reader.stage_slot[6]`` to ``u_reader.pair_symbol[15]``; ``runs/16_signoff_paths.rst`` lists
the worst path of every group, mode and corner and the endpoints by unit, none under 0.2 ns of
setup or 0.05 ns of hold.

Not run or not covered: the kit's extra DRC rules on the whole GDS (sign-off runs without them);
any crosstalk check (the repair step's estimate still names four nets ahead of reset pins, the
worst the ``test_mode`` pad net at 1.00 of the supply, with the clock and control nets at double
spacing); ``make ci``'s time on this commit.
