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

* ``test=bist``, 28,787 to 72,387 ns. This is the first self-test of the run,
  from the end of the ring write that starts it to the rise of ``ring_irq`` with
  ``BIST_DONE`` (43.6 us). The testbench prints both edges (``bist_start_ns`` and
  ``bist_end_ns``), and the configuration's ``[power]`` window names them. All ten
  SRAMs are read and written in every core cycle, and the core datapath is held
  in reset.
* ``test=workload``, 1,568,000 to 3,994,000 ns. These are the seven frames of 576
  symbols over which the testbench fits the decode rate (``cycles_per_symbol``,
  72.06 in this run), with both satellites locked and combined. The testbench
  prints both edges (``decode_start_ns`` and ``decode_end_ns``), and ``make
  power-decode`` names them in its copy of the configuration, so the window
  follows the run when the testbench changes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Power (mW)
     - Self-test
     - Decode
   * - Total
     - 94.27
     - 31.85
   * - SRAMs (ten macros)
     - 69.16
     - 0.28
   * - Clock network
     - 6.67
     - 7.54
   * - Flip-flops
     - 14.40
     - 17.59
   * - Combinational logic
     - 2.12
     - 4.47
   * - Pads
     - 1.93
     - 1.97
   * - Leakage (in the total)
     - 0.015
     - 0.015
   * - Window (us)
     - 43.6
     - 2,426

The self-test draws 2.96 times the power of the decode run, 62.4 mW more, so it
sets the grid. Each SRAM draws about 6.9 mW in the self-test, against the 11 mW
that the plan assumed, so the peak is 94 mW rather than about 110 mW. In the
decode run the SRAMs draw under 1% of the total, and the clock tree and the
flip-flops draw 79%. ``signoff/srx_chip.toml`` sets the ``[power]`` workload to
the self-test window, so every full sign-off run judges the drop at the peak.

Static drop
-----------

The supply enters at the twelve core supply pads. Sign-off feeds each net at the
TopMetal2 pin shapes of its six pads and solves the static drop with ideal
supplies there. The specification's limit is 2% of the supply on each rail at
1.25 times the peak power. Drop is linear in current, so sign-off holds the drop
at the peak run's own power to 1.6%, and ``make check-ir`` scales every node
voltage of a run by 1.25 and holds it to 2%.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 15 20

   * - Workload
     - VDD
     - VSS
     - VDD at 1.25 times
     - VSS at 1.25 times
     - Worst nodes (um)
   * - Self-test, 94.27 mW
     - 9.97 mV, 0.831%
     - 9.05 mV, 0.754%
     - 12.46 mV, 1.038%
     - 11.31 mV, 0.943%
     - VDD (1117, 570), VSS (1048, 2346)
   * - Decode, 31.85 mW
     - 3.95 mV, 0.330%
     - 3.39 mV, 0.282%
     - 4.94 mV, 0.412%
     - 4.24 mV, 0.353%
     - VDD (1508, 1418), VSS (1544, 1474)

The maps below show the drop of each rail at 1.25 times the self-test's power,
with the worst node in each bin of 20 um. The SRAMs are outlined, and the rail's
own supply pad cells are drawn in black. In the self-test the drop is largest in
bands A and B between the SRAM strips and least along the west and east edges
of the core, where the core ring meets the pad ring. The worst VDD node lies in
band B, beside the cell ``adc_capture_test_buffer`` that sign-off names at
(1117, 570 um), and the worst VSS node is the ground pin of the deskew A bank 0
SRAM. In the decode run the drop is largest in the middle of band C, farthest
from the core ring's stubs.

.. image:: images/drop_vdd.png

.. image:: images/drop_vss.png

Current density
---------------

``make check-em`` takes the current of every segment of the solved grid from a
run, scales it by 1.25 and compares it with 70% of the technology LEF's DC
limit (``DCCURRENTDENSITY``, in mA per um of width on metals and per cut on vias).
A wire segment is judged at the narrowest width of the shapes that carry it,
which covers the straps, the rails, the stubs, the core ring, the pad cells'
supply rails and the bond pads. A via array is judged at its total current over
its number of cuts. The share below is the item's current at 1.25 times over
that allowance, so 100% would be 70% of the DC limit. The item and its figures
are those of the rail with the larger share at the self-test.

.. list-table::
   :header-rows: 1
   :widths: 11 33 10 10 10 10 16

   * - Layer
     - Worst item at the self-test
     - Current
     - Limit at 70%
     - VDD
     - VSS
     - Decode, larger rail
   * - Metal1
     - VSS rail, 0.44 um, from the core's east edge into the core ring at
       y = 1542 um
     - 0.213 mA
     - 0.308 mA
     - 64.5%
     - 69.0%
     - 34.9%
   * - Via1 to Via4
     - The stack of 12 cuts on each layer under that rail's end at
       (2450, 1542 um)
     - 0.213 mA
     - 3.36 mA
     - 5.9%
     - 6.3%
     - 3.2%
   * - Metal2
     - Bond pad of the east VDD pad (E9), 70 um
     - 1.14 mA
     - 98 mA
     - 1.2%
     - 1.1%
     - 0.4%
   * - Metal3
     - VDD pad ring rail, 18 um, beside the west VDD pad (W7) at
       (309, 1464 to 1494 um)
     - 4.69 mA
     - 25.2 mA
     - 18.6%
     - 10.4%
     - 6.3%
   * - Metal4
     - The same pad ring rail, 15.8 um
     - 4.12 mA
     - 22.1 mA
     - 18.6%
     - 10.4%
     - 6.3%
   * - Metal5
     - VSS SRAM stripe, 4 um, at (2256, 2291 um) on the deskew A bank 1 SRAM
     - 1.56 mA
     - 5.6 mA
     - 18.6%
     - 27.9%
     - 6.3%
   * - TopVia1
     - VSS stripe to a strap, 8 cuts, at the end of that stripe
     - 1.56 mA
     - 7.84 mA
     - 15.4%
     - 19.9%
     - 3.7%
   * - TopMetal1
     - VSS pad ring rail, 18 um, at the west VSS pad (W9)
     - 19.2 mA
     - 189 mA
     - 7.4%
     - 10.2%
     - 3.4%
   * - TopVia2
     - VDD strap to the east core ring, 2 cuts, at (2457, 407 um)
     - 1.93 mA
     - 14 mA
     - 13.8%
     - 12.7%
     - 5.9%
   * - TopMetal2
     - VDD strap, 2.2 um, at y = 785 um in the east column, about 150 um
       inside the core's east edge
     - 2.00 mA
     - 24.6 mA
     - 8.1%
     - 7.9%
     - 3.4%

No item exceeds 70% of its limit on either rail. The Metal1 rails are the
closest, because each rail carries the current of its row segment, and the rail
ends at the west and east edges carry it into the core ring. The VDD Metal5 item
at 18.6% is the pad ring rail, so the VDD SRAM stripes stay below it.

The pad connections are judged with the grid, except for the two kinds of link
that have no width in the layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pad connection
     - Self-test, at 1.25 times
     - Judged
   * - Bond pads (Metal2, 70 um)
     - 1.2% VDD, 1.1% VSS
     - yes, in the table above
   * - Pad ring rails (Metal3 to Metal5, TopMetal1)
     - at most 18.6% (VDD, Metal3 to Metal5)
     - yes, in the table above
   * - Links from a pad cell's supply pin to the pad ring rail (TopMetal1)
     - largest 11.6 mA (VDD, pad E9) and 16.3 mA (VSS, pad W9)
     - no. On the 18 um rail they would be 6.2% and 8.6%.
   * - TopVia2 inside the VDD pads (195 segments)
     - largest 1.99 mA
     - no. As a single cut it would be 28%.
   * - SRAM supply pins on Metal4
     - largest 0.22 mA (VDD) and 0.51 mA (VSS)
     - no

Clock gating
------------

The specification requires clock gates on the demodulator and decoder registers.
``make check-gating`` therefore holds every flip-flop of ``u_demod_a``,
``u_demod_b`` and ``u_viterbi`` to a clock gate, except the registers listed in
``scripts/ungated_registers.txt``, each with its reason. It follows the clock pin
of each flip-flop back through buffers and inverters, and it fails on an ungated
flip-flop that is not listed and on a listed register that has no ungated
flip-flop left. On the final netlist (``ACS_UNITS`` = 8):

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
layout and on the ``ir`` folder of a sign-off run (``PEAK_RUN``, by default the
full run in ``build/signoff-full``). Each check prints its progress and ends with
PASS or FAIL, and ``make checks-bad`` passes only if each fails on its own case
in ``tests/cases/``.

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
     - 1.038% VDD, 0.943% VSS
   * - ``check-em``
     - Every strap, rail, via and pad connection at 1.25 times, at most 70% of
       the DC limit
     - ``em/``: a Metal5 stripe and its TopVia1 array over the limit
     - 69.0% of that at most (a Metal1 rail)
   * - ``check-utilization``
     - Cells, taps and macros over the core, with the floorplan check's rule and
       tolerance
     - ``utilization/``: a 3 mm core with ten SRAMs only
     - 51.6%, within 2 points of 52%
   * - ``check-gating``
     - Every flip-flop of both demodulators and the decoder behind a clock
       gate, except the listed registers (see Clock gating)
     - ``gating/``: demodulator A's AGC, and the decoder's SRAM 0 read data,
       clocked around their gates
     - every other flip-flop gated, on the final netlist

Three more targets make the figures of this page without a full sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it does
   * - ``power-peak``
     - Sign-off's power and drop checks alone, with the configured self-test
       window, into ``build/signoff-peak``
   * - ``power-decode``
     - The same with the decode window, into ``build/signoff-decode``. It writes a
       copy of the configuration under ``build/srx_chip/decode/`` in which only the
       three ``[power]`` lines differ, and stops if any other line does.
   * - ``drop-maps``
     - The two drop maps from ``PEAK_RUN``, with the SRAMs and supply pads of the
       final DEF. The script fails on a missing or unreadable voltage file and on
       a picture over 150 kB, and ``make checks-bad`` includes both input faults.

Skew at the port registers and clock insertion delay need no script of their own.
Sign-off's clock check holds every port register to the mean arrival of its clock
in every mode and corner, and every port budget is timed against the clock pin,
so the insertion delay is part of each port path's slack.

Runs
----

Every figure on this page comes from the release 1.2 layout, in the whole
release run of commit b532f80 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a clean clone of that commit, runs/28_release.rst), with sign-off 1.6d:

* the whole sign-off run (``build/signoff-full``, the self-test window) and
  ``make power-decode`` for the power and drop tables;
* ``make checks`` and ``make drop-maps`` for the self-test's figures at 1.25
  times, and ``scripts/check_ir.py`` and ``scripts/check_em.py`` on
  ``build/signoff-decode`` for the decode column;
* ``make drop-maps`` for the pictures, which are the same as those of the whole
  run of commit bf432b0 (runs/27_crosstalk_record.rst), whose layout the release
  reproduced.

The release 1.1 layout of commit cdb6fcd (runs/22_record_run.rst), before the
ECO stage sized the control trees against crosstalk, gave the same self-test and
decode powers, 1.041% (VDD) and 0.944% (VSS) at 1.25 times, and a worst current
density item of 68.9%.

The power by group sums sign-off's power of each instance: the SRAM macros, the
pad cells, the flip-flops and latches, the clock tree's buffers and clock gates
together with the clock multiplexers, divider delay cells and output clock buffer
of the clock and reset block, and the rest as combinational logic. The release 1.0
layout of commit 3aba9f5 gave 94.38 and 31.91 mW and a worst current density of
71.5% (runs/20_release.rst), and the layout of commit 0187336, before the deskew
fix of that release, gave 94.97 and 32.47 mW and 72.3% (runs/17_release_power.rst).

Not checked
-----------

* Glitch power. The activity comes from a simulation without cell delays.
* Other corners. Power and drop are solved at the typical corner only. Leakage
  is under 0.1% of the total there and grows several times at the slow corner.
* Dynamic drop. Only static drop is solved, and no decoupling capacitance is
  placed.
* The I/O supply (``IOVDD``, ``IOVSS``) and the pads' own current, which the
  solver leaves out.
* The links that have no width in the layout: the pad cells' supply pins to the
  pad ring rails, the vias inside the pad cells and the SRAMs' own supply pins
  on Metal4. The current check lists them as not judged, with their largest
  currents in the table of pad connections.
* Self-tests with other data patterns or a different SRAM count. The test runs
  all ten SRAMs at once, which is the largest load that the design can make.
