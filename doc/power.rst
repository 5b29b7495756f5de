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
     - 95.07
     - 32.71
   * - SRAMs (ten macros)
     - 69.16
     - 0.28
   * - Clock network
     - 7.54
     - 8.45
   * - Flip-flops
     - 14.43
     - 17.62
   * - Combinational logic
     - 2.00
     - 4.37
   * - Pads
     - 1.93
     - 1.98
   * - Leakage (in the total)
     - 0.115
     - 0.115
   * - Window (us)
     - 43.6
     - 2,426

The groups are sign-off's own. The self-test draws 2.91 times the power of the
decode run, 62.4 mW more, so it sets the grid. Each SRAM draws about 6.9 mW in
the self-test, against the 11 mW that the plan assumed, so the peak is 95 mW
rather than about 110 mW. In the decode run the SRAMs draw under 1% of the total,
and the clock tree and the flip-flops draw 80%. The decap cells leak 0.1 mW, most
of the leakage. ``signoff/srx_chip.toml`` sets the ``[power]`` workload to the
self-test window, so every full sign-off run judges the drop at the peak.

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
   * - Self-test, 95.07 mW
     - 8.82 mV, 0.735%
     - 8.00 mV, 0.666%
     - 11.03 mV, 0.919%
     - 10.00 mV, 0.833%
     - VDD (1341, 571), VSS (1048, 2346)
   * - Decode, 32.71 mW
     - 3.87 mV, 0.323%
     - 3.16 mV, 0.263%
     - 4.84 mV, 0.403%
     - 3.95 mV, 0.329%
     - VDD (1730, 1433), VSS (1774, 1368)

The maps below show the drop of each rail at 1.25 times the self-test's power,
with the worst node in each bin of 20 um. The SRAMs are outlined, and the rail's
own supply pad cells are drawn in black. In the self-test the drop is largest in
bands A and B between the SRAM strips and least along the west and east edges
of the core, where the core ring meets the pad ring. The worst VDD node lies in
band B, at the clock buffer ``clkbuf_leaf_35__00752_`` (1341, 571 um), and the
worst VSS node is the ground pin of the deskew A bank 0 SRAM. In the decode run
the drop is largest in the middle of band C, farthest from the core ring's stubs.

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
are those of the rail with the larger share at the self-test, on the final
layout of release 1.3 (the release run, runs/32_release.rst).

.. list-table::
   :header-rows: 1
   :widths: 11 37 10 10 10 10 12

   * - Layer
     - Worst item at the self-test
     - Current
     - Limit at 70%
     - VDD
     - VSS
     - Decode, larger rail
   * - Metal1
     - VSS rail, 0.44 um, a 0.33 um segment between two decap cells at
       (2224, 2139 um); see below
     - 0.453 mA
     - 0.308 mA
     - 114.9%
     - 147.1%
     - 43.1%
   * - Via1 to Via4
     - The stack of 12 cuts on each layer under a VSS rail's end at the
       east core ring, (2450, 2170 um)
     - 0.409 mA
     - 3.36 mA
     - 7.8%
     - 12.2%
     - 3.9%
   * - Metal2
     - Bond pad of the east VDD pad (E9), 70 um
     - 1.16 mA
     - 98 mA
     - 1.2%
     - 1.2%
     - 0.4%
   * - Metal3, Metal4
     - VDD pad ring rail, 18 and 15.8 um, beside the west VDD pad (W7) at
       (309, 1464 to 1494 um)
     - 4.61 mA
     - 25.2 mA
     - 18.3%
     - 10.4%
     - 6.3%
   * - Metal5
     - VSS SRAM stripe, 4 um, at (2256, 2291 um) on the deskew A bank 1 SRAM
     - 1.41 mA
     - 5.6 mA
     - 18.3%
     - 25.1%
     - 6.3%
   * - TopVia1
     - VSS stripe to a strap, 8 cuts, at the end of that stripe
     - 1.41 mA
     - 7.84 mA
     - 14.6%
     - 18.0%
     - 3.5%
   * - TopMetal1
     - VSS pad ring rail, 18 um, at the west VSS pad (W9)
     - 18.3 mA
     - 189 mA
     - 7.4%
     - 9.7%
     - 3.3%
   * - TopVia2
     - VDD strap to the east core ring, 2 cuts, at (2457, 1238 um)
     - 1.56 mA
     - 14 mA
     - 11.2%
     - 9.9%
     - 5.2%
   * - TopMetal2
     - VDD strap, 2.2 um, at y = 407 um in the east column
     - 1.67 mA
     - 24.6 mA
     - 6.8%
     - 6.3%
     - 2.9%

Every item but the Metal1 rails stays under 70% of its limit. On the rails, 25
segments read over it (2 on VDD, 23 on VSS), every one a short gap between two
decap cells, where release 1.2's rails carried about 29 uA. The currents that the
drop solver gives these segments break Kirchhoff's current law at their nodes,
and its voltage steps by about 90 uV across each such gap while it changes by
1 uV along a whole decap cell, so they are a fault of the solver's network at
the decap cells' pin shapes, whose leakage is nanoamps each. ``make
check-em-nodecap`` (``scripts/strip_decaps.py``) therefore solves the same
layout again without the decap cells and judges its currents. There the worst
Metal1 item is a VSS rail at the core's east edge (y = 1542 um) at 66.9% of the allowance, 64.9% on VDD, so the check passes there, against 69.0% for the rails of release 1.2. ``check-em`` stays in ``make checks`` and fails, and
``signoff/pending`` lists it with the reason.

The pad connections are judged with the grid, except for the two kinds of link
that have no width in the layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pad connection
     - Self-test, at 1.25 times
     - Judged
   * - Bond pads (Metal2, 70 um)
     - 1.2% VDD, 1.2% VSS
     - yes, in the table above
   * - Pad ring rails (Metal3 to Metal5, TopMetal1)
     - at most 18.3% (VDD, Metal3 to Metal5)
     - yes, in the table above
   * - Links from a pad cell's supply pin to the pad ring rail (TopMetal1)
     - largest 11.8 mA (VDD) and 15.6 mA (VSS), the largest currents from the
       grid into any pin
     - no. On the 18 um rail they would be 6.2% and 8.3%.
   * - TopVia2 inside the VDD pads (195 segments)
     - largest 1.4 mA
     - no. As a single cut it would be 20%.
   * - SRAM supply pins on Metal4
     - largest 0.21 mA (VDD) and 0.46 mA (VSS)
     - no

Decap cells
-----------

The free sites of the core hold the kit's decap cells between ``VDD`` and ``VSS``, placed before
detailed routing as the floorplan chapter (:doc:`floorplan`) describes. Each is a thin-oxide
NMOS and PMOS pair with its gates tied across the supply, so both channels are inverted at any
supply above threshold. ``scripts/decap_capacitance.py`` (``make decap-capacitance``) measures each
cell's capacitance on the kit's own transistor models and writes ``scripts/decap_capacitance.csv``,
which the dynamic check reads. It builds an ngspice deck in a temporary folder that includes the
cells' subcircuits from the kit's ``sg13g2_stdcell.spice`` and the typical corner ``mos_tt`` of the
kit's ``cornerMOSlv.lib`` (PSP 103.6, loaded through the kit's ``.spiceinit``), drives each cell
from one source with the supply as its DC value and 1 V as its AC value, and takes
C = Im(I) / (2 pi f V) at 10 MHz and 100 MHz and 27 C, which agree to four digits. Gate sizes come
from the kit's CDL and cell sizes from the platform's LEF.

=================  ===========  ===============  ===========  ============  =================
Cell               Size (um)    Gate area (um2)  C at 1.2 V   C at 1.08 V   fF per um2 of cell
=================  ===========  ===============  ===========  ============  =================
sg13g2_decap_4     1.92 x 3.78  1.42             17.92 fF     17.88 fF      2.47
sg13g2_decap_8     3.36 x 3.78  2.84             35.46 fF     35.39 fF      2.79
=================  ===========  ===============  ===========  ============  =================

As a cross-check the script compares each figure with the oxide capacitance eps0 x ``epsroxo`` /
``toxo`` of the model cards in ``sg13g2_moslv_parm.lib``: 15.41 fF/um2 for
``sg13g2_lv_nmos_psp`` (``toxo`` 2.2404 nm) and 17.53 fF/um2 for ``sg13g2_lv_pmos_psp``
(1.9704 nm), 16.90 fF/um2 weighted by the cells' gate areas. The cells measure 0.74 and 0.75 of
that, which is expected, since the model's quantum-mechanical correction and poly depletion act in
series with the oxide. The script fails outside 0.5 to 1.2 times the oxide figure.

The layout of release 1.8 holds 115,384 ``sg13g2_decap_8`` and 10,195 ``sg13g2_decap_4``,
which gives 4.275 nF between ``VDD`` and ``VSS`` at 1.2 V. The I/O supply (``IOVDD``, ``IOVSS``)
gets no decap cells, and the pad cells' own capacitance is not known, so the design gives no
on-die figure for it.

Dynamic drop
------------

No sign-off check covers dynamic drop, so the design states a budget for it. The cells are timed
at 1.08 V, 10% under the nominal 1.2 V, and that 120 mV is shared as follows: 2% on each rail for
the static drop at 1.25 times peak power (the specification's limit, 48 mV across the cells), 1%
for the regulator's set point and tolerance at the board, and 5% (60 mV) for the droop within a
clock cycle. The dynamic figure is the droop that the on-die capacitance alone allows when it
supplies one core cycle's charge at 1.25 times a run's power. The logic's own capacitance (the
cells and wires that do not switch in the cycle, the SRAM arrays, the n-wells and the grid) is
left out, so the droop is an upper bound.

``make check-dynamic`` (``scripts/check_dynamic.py``) takes each run's power from its sign-off
report, less the pads' power, which the I/O supply carries, and the decap cells from the final
DEF:

==============================  ==================================================================
Figure                          Formula
==============================  ==================================================================
Core current I                  (``power_mw`` - ``pad_power_mw``) / 1.2 V
Charge of one cycle Q           I x 8.4688 ns x 1.25
On-die capacitance C            count of each decap cell x its capacitance at 1.2 V
Droop                           Q / C
Charge from the package         max(0, Q - C x 60 mV), what the package and board must supply
                                within the cycle to hold the budget
==============================  ==================================================================

==========================================  =============  =============
Figure (release 1.8)                        Self-test      Decode
==========================================  =============  =============
Core power (mW)                             95.98          33.34
Charge of one cycle at 1.25 times (pC)      846.7          294.1
On-die capacitance (nF)                     4.275          4.275
Droop (mV)                                  198.1          68.8
Charge from the package (pC)                590.2          37.7
Capacitance for 60 mV (nF)                  14.11          4.90
==========================================  =============  =============

The decode run, the chip's normal operation, needs 4.90 nF to stay within the budget on the decap
cells alone, and the layout holds 4.275 nF, so the package and board must supply 37.7 pC of its
294 pC a cycle. That is more than the 20 pC that the design allows it, and the miss stays open. The
self-test of all ten SRAMs needs about three times the capacitance that the free sites can hold, so
the package and board must supply about 70% of its charge within each cycle. The integration
notes (:doc:`integration`) state both charges as requirements, and the check fails when a run's
charge from the package exceeds them (600 pC for the self-test, 20 pC for the decode run,
``PACKAGE_CHARGE_PEAK_PC`` and ``PACKAGE_CHARGE_DECODE_PC`` in ``scripts/checks.mk``). It also fails
on a missing or unreadable file or figure, a DEF component it cannot read and a layout without
decap cells, and ``make checks-bad`` runs it on the two cases in ``tests/cases/dynamic/``.

The check leaves out the package's and board's inductance and capacitors (it gives the charge
that they must supply, not whether they can), where in the core the decap cells stand against the
switching cells, the shape of the current within a cycle (Q is the average of the run's window,
and a cycle above it is covered only by the factor 1.25), other corners, and the decap cells' gate
leakage, which sign-off's power counts (0.1 mW).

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
     - 1,125
     - 8
     - 15
   * - ``u_demod_b``
     - 1,140
     - 1,125
     - 8
     - 15
   * - ``u_viterbi``
     - 1,233
     - 1,215
     - 12
     - 18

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
   * - Decoder strobes (``input_valid``, ``break_input_valid``,
       ``write_pending``, ``bit_valid``, ``bit_frame_start``)
     - 5
     - Loaded in every cycle so that they fall one cycle after they rise. The
       output strobes fall after the last bit of a block, when the traceback's
       gate has closed.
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
``scripts/checks.mk``. ``make checks`` runs the checks below on the final
layout and on a sign-off run (``PEAK_RUN``, by default the full run in
``build/signoff-full``, and ``DECODE_RUN`` for the decode figures), and goes on
past a failing one. Each check prints its progress and ends with PASS or FAIL,
and ``make checks-bad`` passes only if each fails on its own case in
``tests/cases/``. The results are those of the release run of release 1.8 (commit ef9df69).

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
     - 0.912% VDD, 0.831% VSS
   * - ``check-em``
     - Every strap, rail, via and pad connection at 1.25 times, at most 70% of
       the DC limit
     - ``em/``: a Metal5 stripe and its TopVia1 array over the limit
     - fails on 17 VSS Metal1 rail segments between decap cells, up to 156%
       (listed in ``signoff/pending``, see Current density)
   * - ``check-em-nodecap``
     - The same on a power and drop run of the layout without its decap cells
     - the same script and case as ``check-em``
     - 80.4% of the allowance at most (a VDD Metal1 rail at the core's east edge), every item under the limit
   * - ``check-utilization``
     - Cells, taps and macros over the core, with the floorplan check's rule and
       tolerance; spare cells and their ties apart
     - ``utilization/``: a 3 mm core with ten SRAMs only
     - 53.4% (53.9% with the spare cells), within 2 points of 52%
   * - ``check-gating``
     - Every flip-flop of both demodulators and the decoder behind a clock
       gate, except the listed registers (see Clock gating)
     - ``gating/``: demodulator A's AGC and window symbol counter, and the
       decoder's SRAM 0 read data, clocked around their gates
     - every other flip-flop gated, on the final netlist
   * - ``check-dynamic``
     - Charge from the package and board within a core cycle at 1.25 times,
       against the decap cells at 60 mV, at most 600 pC (self-test) and
       20 pC (decode)
     - ``dynamic/``: five decap cells, and none
     - 590.2 pC (pass) and 37.7 pC (fail, over 20 pC)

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

The checks table above comes from the release run of release 1.8 (commit
ef9df69, runs/37_unpaired_placement.rst): 97.90 mW in the self-test and 35.30 mW in
the decode run at the typical corner, 0.730% (VDD) and 0.665% (VSS) of static
drop at the run's power, and a droop of 198.1 mV and 68.8 mV on the decap cells
alone. The other figures of this page, the power, drop and current tables among
them, come from the release 1.3 layout: the layout of its release run
(runs/32_release.rst) is the same as that of the partial run of commit 985df3f,
whose ``make power-peak``, ``make power-decode`` and ``make check-em-nodecap``
gave those tables, all with sign-off 1.6d. ``scripts/check_ir.py``, ``scripts/check_em.py`` and
``scripts/check_dynamic.py`` read those runs for the figures at 1.25 times.

Release 1.2 (commit b532f80, runs/28_release.rst), with plain fillers in the
free sites, gave 94.27 mW and 31.85 mW, 1.038% (VDD) and 0.943% (VSS) at 1.25
times, and a worst current density item of 69.0% (a VSS Metal1 rail at the
core's east edge). Its figures are kept in that record.

Not checked
-----------

* Glitch power. The activity comes from a simulation without cell delays.
* Other corners. Power and drop are solved at the typical corner only. Leakage
  is under 0.1% of the total there and grows several times at the slow corner.
* Dynamic drop in the grid. The dynamic check above lumps the decap cells and
  the charge of a cycle, and no transient solution of the grid is made.
* The I/O supply (``IOVDD``, ``IOVSS``) and the pads' own current, which the
  solver leaves out.
* The links that have no width in the layout: the pad cells' supply pins to the
  pad ring rails, the vias inside the pad cells and the SRAMs' own supply pins
  on Metal4. The current check lists them as not judged, with their largest
  currents in the table of pad connections.
* Self-tests with other data patterns or a different SRAM count. The test runs
  all ten SRAMs at once, which is the largest load that the design can make.
