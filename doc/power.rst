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

Clock gating
------------

The specification requires clock gates on the demodulator and decoder registers.
``make check-gating`` therefore holds every flip-flop of ``u_demod_a``,
``u_demod_b`` and ``u_viterbi`` to a clock gate, except the registers listed in
``scripts/ungated_registers.txt``, each with its reason. It follows the clock pin
of each flip-flop back through buffers and inverters, and it fails on an ungated
flip-flop that is not listed and on a listed register that has no ungated
flip-flop left. On the synthesis netlist (``ACS_UNITS`` = 8):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Flip-flops
     - Behind gates
     - Gates
     - Listed
   * - ``u_demod_a``
     - 1,140
     - 1,117
     - 7
     - 23
   * - ``u_demod_b``
     - 1,140
     - 1,117
     - 7
     - 23
   * - ``u_viterbi``
     - 1,239
     - 1,211
     - 11
     - 28

The listed registers run on the free clock for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Registers
     - Flip-flops
     - Reason
   * - Demodulator schedule (``busy``, ``step``)
     - 5
     - It runs in 16 of the 18 cycles of a sample and makes the enables of
       every stage gate, so a gate of its own would stay open nearly all the
       time.
   * - Demodulator gap counter and flag (``idle_count``, ``gap_pending``)
     - 8
     - They count the cycles since the last sample, also those in which every
       stage gate is closed.
   * - Demodulator reset release and first-sample flags (``running``,
       ``ready``)
     - 2
     - One flip-flop each, set once after reset.
   * - Demodulator window symbol counter (``symbol_count``)
     - 8
     - It loads once a symbol and has a load enable, so it could go behind a
       gate. The demodulator's RTL has none for it.
   * - Decoder strobes (``input_valid``, ``break_input_valid``,
       ``write_pending``, ``bit_valid``, ``bit_frame_start``)
     - 5
     - Loaded in every cycle so that they fall one cycle after they rise. The
       output strobes fall after the last bit of a block, when the traceback's
       gate has closed.
   * - Decoder input register (``input_soft0``, ``input_soft1``,
       ``input_frame_start``, ``break_input``)
     - 10
     - Its enable is the decoder's input ``step_valid``. With a gate on it,
       Verilator takes the unit testbench's ``step_valid`` into the decoder a
       cycle early and the unit test fails.
   * - Decoder queue count (``count``)
     - 3
     - Writes and takes change it, and they open different gates. A gate of its
       own would cost more than it saves.
   * - Self-test compare of both decoder SRAM wrappers (``check_due``,
       ``check_background``, ``bist_fail``)
     - 10
     - It runs on ``bist_rst_n`` and takes the self-test's clear while the
       self-test is idle. Its inputs hold still outside a self-test.

The flip-flop counts of the demodulator rows are for each demodulator. The
decoder's gates and what they clock are listed in the decoder chapter.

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
     - Every flip-flop of both demodulators and the decoder behind a clock
       gate, except the listed registers (see Clock gating)
     - ``gating/``: demodulator A's AGC, and the decoder's SRAM 0 read data,
       clocked around their gates
     - every other flip-flop gated, on the synthesis netlist

Skew at the port registers and clock insertion delay need no script of their own.
Sign-off's clock check holds every port register to the mean arrival of its clock
in every mode and corner, and every port budget is timed against the clock pin,
so the insertion delay is part of each port path's slack.

Runs
----

Every figure on this page except the clock gating counts comes from one final
layout (``build/srx_chip/final``, written at 06:17 UTC on 2026-12-23 from the flow
and RTL of commit 32624d5). Power and drop come from ``signoff run
signoff/srx_chip.toml --only power,ir``, run once with each workload's ``[power]``
window, and the current density and utilization figures from the scripts above on
the same layout and runs. The clock gating counts come from ``make check-gating
FINAL_NETLIST=build/srx_chip/synth/srx_chip.v`` on the synthesis netlist of the RTL
with the decoder's added gates.

Not checked
-----------

* Power with the decoder's added gates. The layout above has only its
  ``u_acs_gate`` and ``u_stack_gate``, so the decode run's clock and flip-flop
  power has not been measured with the others.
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
