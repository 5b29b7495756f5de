Whole sign-off run from a clean checkout
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 3921a54 into an
empty build folder, on a 15-core machine, with sign-off 1.6d. It synthesized the RTL, ran every
layout stage with the ECO, wrote the GDS with seal ring and fill, ran sign-off in full in both modes
(func and shift) at the slow, typical and fast corners, and then the project's own checks
(``make checks gate``). It took 89 minutes in all: 5 minutes of synthesis and layout, 5 for the
GDS, 78 for sign-off, and under two for the checks and the gate-level simulations.

The layout is the one of the previous record (setup +0.789 ns, hold +0.105 ns, 55,873 cells), built
again to the same figures, so the flow repeats at a fixed thread count.

Result
------

::

   SIGNOFF OPEN srx_chip (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M3Fil.h: 6 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

Every other check passed: lock, design, size, structure, placement, antenna, grid, bench (17 of 17),
crossings, equivalence, parasitics, electrical (19 of 19), slack (42 of 42), corners, coverage,
constrained, clocks, exceptions, sdc, macros, routing, rtl, power, ir, gatesim (24 of 24), lvs
(25 of 25), mutants and goals. The not-applicable items have nothing to check in a flat design
without an ECO configuration. The project's own checks all passed: drop and current density at
1.25 times the peak power, utilization, clock gating, and the scan, reset and self-test simulations
on the final netlist with their four bad cases failing as expected.

=====================================  ====================================================
Figure                                 Whole run
=====================================  ====================================================
Setup slack, func, slow corner         +0.789 ns (demodulator A timing recovery product)
Hold slack, fast corner, both modes    +0.105 ns (ADC capture into the channel B delay line)
Output setup / hold, func              +30.88 ns slow / +0.447 ns fast
Clock slew at the typical corner       130.8 ps, limit 150 ps
Port skew, adc_clk, slow corner        0.078 ns, limit 0.508 ns
Power, self-test run, typical corner   97.98 mW
Static drop at that power              0.876% VDD, 0.793% VSS (limit 1.6%)
Drop at 1.25 times that power          1.096% VDD, 0.991% VSS (limit 2%)
Current density at 1.25 times          74.8% of the 70% allowance at worst (a Metal1 rail)
Utilization                            52.0%
DRC                                    14 density windows (Metal2 8, Metal3 6)
Mutants                                6 survivors, check passes
Sign-off time                          4,679 s for DRC, the longest check
=====================================  ====================================================

The DRC windows are the ones of the group run, counted again on the same fill (the group run's
note read Metal2 7, Metal3 8). The figures that sign-off recorded are in runs/signoff.csv, which
it writes with ``--record``.

ADC capture setup, flow against sign-off
----------------------------------------

The previous record left open why the flow and sign-off disagree on the ADC capture setup. On
this layout the flow's own timing puts capture_a[7] at 0.00 ns (slow corner), and sign-off's
worst ADC capture is capture_b[2] at +1.49 ns. Both read the same constraints, including the
board's sg13g2_buf_4 driver on every input. The flow's path shows the difference at the pin::

   11.00   11.00 v input external delay
    1.87    2.37    1.83   12.83 v adc_b[2] (in)
    0.01    0.18    2.31   15.13 v u_pad_adc_b_2/p2c (sg13g2_IOPadIn)

The flow's extraction gives each input port net 1.64 pF (the bond pad and its connection to the
pad cell), so the driver model adds 1.83 ns and a 2.37 ns slew that slows the pad cell too.
Sign-off's SPEF lists the ports but has no net entry for any of them, so it times the port nets
without wires. The flow's figure is the conservative one. Which of the two the board sees was not
settled: the 1.64 pF was not checked against the kit's pad data.

Open
----

The density windows stay in the pending list until the fill is denser over band C and the SRAM
strips. Two of the six surviving mutants (the delay tracker's divide counter and the traceback's
start into its cut address) had no analysis at this run.
