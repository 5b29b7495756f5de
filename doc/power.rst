Power and supply grid
=====================

The core runs from one 1.2 V supply, ``VDD`` and ``VSS``, which enters at six VDD
and six VSS pads: one pair centred on each side and a second pair on the north
and on the south. The pad ring carries the core supply in rails of its own, and
the core ring joins those rails. Straps on the two top metals spread the supply
over the core, Metal1 rails feed the cell rows, and Metal5 stripes feed the SRAMs.
The grid is sized for the larger of two workloads, the memory self-test of all ten
SRAMs and the sustained decode of both satellites. This page gives both powers,
the static drop and the current density at 1.25 times the larger power, and what
these figures leave out.

Grid
----

The floorplan stage (``flow/2_floorplan.tcl``, sizes in ``flow/settings.tcl``)
builds the grid with these parts:

==========================  ==================================================================
Part                        Layout
==========================  ==================================================================
Core ring                   TopMetal1 (vertical) and TopMetal2 (horizontal), 5 um wide,
                            2 um apart, 4.5 um outside the core
Ring to pad ring            TopMetal2 stubs, 3.33 to 20 um wide, on the west and east sides
Straps                      TopMetal1 and TopMetal2, 2.2 um wide at a 75.6 um pitch
Rails                       Metal1, 0.44 um, along every cell row, joined up to TopMetal1
SRAM stripes                Metal5, 4 um, three for each SRAM (VDD over ``VDD!``, VSS,
                            VDD over ``VDDARRAY!``), joined down to the Metal4 pins and
                            up to TopMetal1
==========================  ==================================================================

Note that the core ring reaches the pad ring only on the west and east sides. The
north and south supply pads feed the core through the pad ring's own rails,
around the corners. The drop figures below include that path, because the solver
takes the pad cells' supply pins as wires.

Workloads
---------

Both workloads are runs of the top-level testbench, simulated on the final
netlist by the sign-off power check at the typical corner (1.2 V, 25 C) with
extracted parasitics. Each power is the average over a window of the run:

* ``test=bist``, 29,000 to 72,000 ns. This is the first self-test of the run, from
  just after the ring write that starts it to just before ``BIST_DONE`` (the
  self-test takes 43.6 us). All ten SRAMs are read and written in every core cycle,
  and the core datapath is held in reset.
* ``test=workload``, 3,278,000 to 5,752,000 ns. These are the four frames over which
  the testbench measures the decode rate, with both satellites locked and
  combined.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Power (mW)
     - Self-test
     - Decode
   * - Total
     - 87.75
     - 36.41
   * - SRAMs (ten macros)
     - 59.89
     - 0.29
   * - Clock network
     - 8.58
     - 9.51
   * - Flip-flops
     - 16.06
     - 20.16
   * - Combinational logic
     - 1.31
     - 4.49
   * - Pads
     - 1.91
     - 1.96
   * - Leakage (in the total)
     - 0.015
     - 0.015

The self-test draws 2.41 times the power of the decode run, 51.3 mW more, so it
sets the grid. Each SRAM draws about 6.0 mW in the self-test, against the 11 mW
that the plan assumed, so the peak is 88 mW rather than about 110 mW. In the
decode run the SRAMs draw under 1% of the total, and the clock tree and the
flip-flops draw 82%. ``signoff/srx_chip.toml`` sets the ``[power]`` workload to
the self-test window, so every full sign-off run judges the drop at the peak.

Static drop
-----------

The supply enters at the centres of the twelve bond pads (``power.sources`` in
``signoff/srx_chip.toml``). The specification's limit is 2% of the supply on each
rail at 1.25 times the peak power. Drop is linear in current, so sign-off holds
the drop at the peak run's own power to 1.6%, and ``make check-ir`` scales the
peak run's node voltages by 1.25 and holds them to 2%.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Workload
     - VDD
     - VSS
     - VDD at 1.25 times
     - Worst VDD node
   * - Self-test, 87.75 mW
     - 8.84 mV, 0.74%
     - 8.00 mV, 0.67%
     - 11.05 mV, 0.92%
     - (1176, 1531 um)
   * - Decode, 36.41 mW
     - 4.72 mV, 0.39%
     - 4.24 mV, 0.35%
     - 5.90 mV, 0.49%
     - (1562, 1569 um)

The worst nodes lie near the centre of the core, farthest from the west and east
stubs.

Current density
---------------

``make check-em`` takes the current of every segment of the solved grid from the
peak run, scales it by 1.25 and compares it with 70% of the technology LEF's DC
limit (``DCCURRENTDENSITY``, in mA per um of width on metals and per cut on vias).
A wire segment is judged at the narrowest width of the shapes that carry it,
which covers the straps, the rails, the stubs, the core ring, the pad cells'
supply rails and the bond pads. A via array is judged at its total current over
its number of cuts. The worst item of each kind at 1.25 times the self-test power:

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - Item
     - Place
     - Current
     - Limit at 70%
     - Share of limit
   * - Metal1 rail, 0.44 um
     - VSS rail at (611, 1383 um)
     - 0.134 mA
     - 0.308 mA
     - 43.5%
   * - Via1 to Via4 stack, 5 cuts
     - VDD rail to a strap at (2675, 1047 um)
     - 0.061 mA
     - 1.4 mA
     - 4.3%
   * - Metal5 SRAM stripe, 4 um
     - VSS stripe at (2480, 2047 um)
     - 1.04 mA
     - 5.6 mA
     - 18.5%
   * - TopVia1, 8 cuts
     - VSS stripe to strap at (2486, 2047 um)
     - 1.75 mA
     - 7.84 mA
     - 22.3%
   * - TopMetal2 strap, 2.2 um
     - VDD strap at the west ring
     - 1.82 mA
     - 24.6 mA
     - 7.4%
   * - TopVia2, 2 cuts
     - VDD strap to the west ring
     - 1.82 mA
     - 14 mA
     - 13.0%
   * - TopMetal1 pad ring rail, 18 um
     - VSS next to the west VSS pad
     - 17.3 mA
     - 189 mA
     - 9.2%

No item exceeds 70% of its limit on either rail. The Metal1 rails are the closest,
because each rail carries the current of its row segment between two straps. The
SRAM stripes carry 1.7 times the floorplan's estimate, which is still under a
fifth of their limit. The decode run reaches at most 25% (Metal1) and 7% elsewhere.

Checks
------

The scripts that sign-off does not run are included in the ``Makefile`` from
``scripts/checks.mk``. ``make checks`` runs the four checks below on the final
layout and on the ``ir`` folder of the full sign-off run (``PEAK_RUN``, by default
``build/signoff-full``). Each check prints its progress and ends with PASS or
FAIL, and ``make checks-bad`` passes only if each fails on its own case in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 20

   * - Target
     - Check
     - Bad case
     - Result
   * - ``check-ir``
     - Worst drop of each rail, scaled by 1.25, at most 2%
     - ``ir/``: 1.7% on VDD
     - 0.92% VDD, 0.83% VSS
   * - ``check-em``
     - Every strap, rail, via and pad connection at 1.25 times, at most 70% of
       the DC limit
     - ``em/``: a Metal5 stripe and its TopVia1 array over the limit
     - 43.5% at most
   * - ``check-utilization``
     - Cells, taps and macros over the core, with the floorplan check's rule and
       tolerance
     - ``utilization/``: a 3 mm core with ten SRAMs only
     - 41.9% (the SRAM row sets the core, at most 55%)
   * - ``check-gating``
     - Share of the flip-flops behind a clock gate, at least 95% in each
       demodulator and 60% in the decoder
     - ``gating/``: demodulator A clocked around its gate
     - 98.0%, 98.0%, 67.7%

The gating thresholds lie between the share with every gate in place and the
share with the smallest gate of the unit removed. Each demodulator has 1,117 of
its 1,140 flip-flops behind its seven gates, and losing the AGC gate (57
flip-flops) leaves 93.0%. The decoder has 832 of 1,229 behind its two gates, and
losing the stack gate (256) leaves 46.9%. Its ungated flip-flops are the step
queue, schedule, traceback control and output, and the SRAM wrappers' read data.

Skew at the port registers and clock insertion delay need no script of their own.
Sign-off's clock check holds every port register to the mean arrival of its clock
in every mode and corner, and every port budget is timed against the clock pin,
so the insertion delay is part of each port path's slack.

Runs
----

Every figure on this page comes from one final layout (``build/srx_chip/final``,
written at 06:17 UTC on 2026-12-23 from the flow and RTL of commit 32624d5). Power
and drop come from ``signoff run signoff/srx_chip.toml --only power,ir``, run once
with each workload's ``[power]`` window, and the current density, utilization and
gating figures from the scripts above on the same layout and runs.

Not checked
-----------

* Glitch power. The activity comes from a simulation without cell delays.
* Other corners. Power and drop are solved at the typical corner only. Leakage
  is under 0.1% of the total there and grows several times at the slow corner.
* Dynamic drop. Only static drop is solved, and no decoupling capacitance is
  placed.
* The I/O supply (``IOVDD``, ``IOVSS``) and the pads' own current, which the
  solver leaves out.
* The SRAMs' own supply pins on Metal4 and the vias inside the pad cells. The
  current check lists them as not judged. The largest is 0.38 mA on an SRAM pin
  and 1.8 mA on a pad's TopVia2.
* Self-tests with other data patterns or a different SRAM count. The test runs
  all ten SRAMs at once, which is the largest load that the design can make.
