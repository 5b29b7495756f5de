Sign-off by group on the frozen RTL
===================================

The layout of the 52% floorplan was rebuilt with the clock tree's capture nets renamed (they had
the names of their own buffers, and sign-off found no parasitics on them), then sign-off ran as
five groups side by side, each with ``--only`` and its own ``--out``, so that a slow deck does not
hold back the other results. The layout comes from commit 82a4409; the RTL is frozen at b003d3b.

Results
-------

==========================================================  ========  ====================================
Group (checks)                                              Verdict   Figures and failing items
==========================================================  ========  ====================================
timing (slack, clocks, electrical, sdc, constrained,        open      setup +0.488 ns, hold +0.086 ns,
exceptions, parasitics, corners)                                      port skew 0.739 ns; electrical: 21
                                                                      pins over 300 fF, 2 over 2.507 ns
logic (size, equiv, rtl, structure, crossings)              pass      41,329 cells, 39,772 logic cells
layout (placement, macros, grid, routing, antenna, power,   pass      utilization 51.85%, power 97.99 mW
ir)                                                                   (self-test run), drop 0.881%
decks (drc, lvs)                                            fail      LVS 25 of 25 pass; DRC: M2Fil.h 7
                                                                      and M3Fil.h 8 windows, 589 other
                                                                      rules clean (extra rules off)
gatesim                                                     pass      24 of 24 items (1,214 s)
==========================================================  ========  ====================================

The electrical misses sit on nets that cross an SRAM strip, for example::

   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst load_slew29921/X 376.5 fF (at most 300),
        u_core.u_deskew.u_reader.pair_symbol[7]$_DFFE_PP0P_/Q 345.7 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _64797_/A 2.558 ns (at most 2.507)

Repairing limits with a 20% margin on global-route parasitics fixes them ahead of routing, but the
routed timing repair then stops with the place-and-route tool's internal error LPN-0009 (the same
as in the floorplan record), so the layout keeps the repair without margins and the misses stay
open for a scripted ECO on the routed database.

The project's own checks ran on the same layout: drop at 1.25 times the peak power 1.101% (VDD) and
1.003% (VSS) against 2%, no strap, via or pad connection over 70% of its DC limit (worst, a Metal1
rail, at 74.7% of that allowance), utilization 51.9%, clock gating 98.0% of each demodulator's
flip-flops and 67.2% of the decoder's, and the gate-level scan, reset and self-test simulations.

Not run: one whole ``make signoff`` from a clean checkout, which takes over an hour with the decks.
