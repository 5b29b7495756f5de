Floorplan
=========

The chip is one flat level: a square die with a ring of 58 pads around a square core. The core
holds the ten SRAMs in horizontal strips, three logic bands between them and a logic column on
each side. The layout stages in ``flow/`` build it from the synthesized netlist, and
``scripts/check_floorplan.py`` holds the result to the rules on this page. The picture shows the
placed chip with the density of the standard cells.

.. image:: images/placed.png
   :width: 480

Die and core
------------

The core side is the larger of two lengths:

* the side of a square that holds the final layout's standard cells and the SRAMs at 52%
  utilization, and
* the width of one SRAM row with its halos and the two logic columns.

The clock trees, the timing repairs and the antenna diodes add about 16% to the cell area that the
floorplan stage measures after the scan swap, so the stage sizes the square for 1.16 times that
area (``cell_area_growth``). With 0.757 mm2 of cells after the scan swap (0.878 mm2 grown) and the
macros' 1.387 mm2, the square at 52% has a side of 2,087.1 um. The SRAM row is two 784.48 um
macros with a 40 um channel between them, a 20 um halo at each end, a west column of at least
270 um and an east column of at least 150 um, which is 2,069.0 um. The area therefore sets the
core, and the 18.5 um to spare go 60% to the west column and 40% to the east column. The core is
2,087.52 x 2,086.56 um (whole sites and rows).

Each side of the die adds the seal ring (70 um), the bond pads (70 um), the pads (180 um) and 35 um
between the pads and the core, which leaves room for the core supply ring (16.5 um with its
offset) and the wires from the pads. That is 355 um a side, so the die is 2,798 um square.

==========================  ======================  ================================================
Quantity                    Value                   Source
==========================  ======================  ================================================
Cell area after scan swap   0.757 mm2               floorplan stage log
Grown cell area             0.878 mm2               1.16 x 0.757 mm2
SRAM area                   1.387 mm2               eight 784.48 x 191.34 um, two 784.48 x 118.78 um
Side at 52%                 2,087.1 um              sqrt((0.878 + 1.387) / 0.52) mm
SRAM row                    2,069.0 um              270 + 20 + 2 x 784.48 + 40 + 20 + 150
Core                        2,087.52 x 2,086.56 um  rows of 3.78 um, sites of 0.48 um
Die                         2,798 um                core + 2 x 355 um
Utilization, placed         50.4%                   cells and macros over the core, before the tree
Utilization, final          53.36%                  with the tree, repairs and antenna diodes (release 1.8)
Utilization with spares     53.94%                  with the 1,056 spare cells and their ties
==========================  ======================  ================================================

The outline is frozen with the RTL: ``core_side`` in ``flow/settings.tcl`` holds the side of
2,087.1 um that the frozen RTL's area gave. With ``core_side`` empty, the floorplan stage sizes the
core again from the cell area and prints both lengths, so you can see which one binds. If the SRAM
row binds, the utilization falls below 52% and the check below reports it.

SRAM strips
-----------

The SRAMs have their pins on the bottom edge, so they are placed in R0 or mirrored (MX), never
rotated, with each pin edge facing the logic band that uses it. Their instances are found by
name patterns in ``flow/settings.tcl`` (``sram_roles``). From north to south:

==================  ====================================================  ===========  ==========
Row                 Contents                                              Orientation  Pins face
==================  ====================================================  ===========  ==========
North edge          SRAMs deskew A 0 and 1                                R0           south
Band A (143.3 um)   deskew A SRAM wrappers, ADC capture registers of A
Strip A             SRAMs deskew A 2 and 3                                MX           north
\                   SRAM traceback 0 (west half)                          R0           south
Band C (668.9 um)   front end, FIFOs, demodulators, frame sync, deskew
                    writes and reads, combiner, decoder, BIST, register
                    nodes, output port, ring interface
Strip B             SRAM traceback 1 (west half)                          MX           north
\                   SRAMs deskew B 2 and 3                                R0           south
Band B (143.3 um)   deskew B SRAM wrappers, ADC capture registers of B
South edge          SRAMs deskew B 0 and 1                                MX           north
==================  ====================================================  ===========  ==========

The bands share the height that the strips, their halos and the two stack gaps leave in the ratio
15 : 70 : 15, since bands A and B hold little more than the SRAM wrappers (``band_shares``). At
30 : 40 : 30, band C was placed at about 93% and the outer bands stayed almost empty. The traceback SRAMs sit under the west half of their strips, so the space beside
them on the east joins band C. In each back-to-back strip the two rows of macros stand 4 um apart
(``sram_stack_gap``), because their N-wells need the kit's spacing (rule NW.b1); abutted, they
gave 516 markers.

Every SRAM has a 20 um halo. The rows are cut around it, and a placement blockage over the halo
keeps global placement out as well. A further blockage covers the 40 um channel between the two
macros of each row over the height of the macros, so the channel holds wires only.

Placement fences
~~~~~~~~~~~~~~~~

The strips block Metal1 to Metal4, and Metal5 runs east to west, so a wire from one band to the
next can only pass through the two columns beside the strips or through the channel, 478.5 um in
all. Global placement therefore runs inside three fences, each the core's width between two
strips (``fence_members`` in ``flow/settings.tcl``). A cell joins a fence by its instance name or,
for the cells that synthesis names by number, by the fence of the nearest named register in the
netlist. A numbered cell whose inputs all come from cells of one outer fence then joins that
fence, so the whole bank multiplexer of each stream's read data stands beside the SRAM wrappers
and one 64-bit word crosses the strip instead of one for every pair of banks. The fences are removed after global placement, so that the buffers of the clock trees and
of the repairs, which join no fence, can go anywhere, and the columns beside the strips stay free
for the wires across them.

==========  ==========================================================================
Fence       Units
==========  ==========================================================================
north       deskew A SRAM wrappers (``u_deskew.g_stream[0]``), ADC capture registers A
middle      every other unit
south       deskew B SRAM wrappers (``u_deskew.g_stream[1]``), ADC capture registers B
==========  ==========================================================================

The plan's bands A and B also held the frame sync and the deskew writer of their stream, and the
west column the front end and the demodulators. Placed that way, 700 to 800 nets crossed each
strip (the demodulators' configuration and status, the frame sync's links to its register node
and to the deskew reader, and the writer's to the reader), and global routing overflowed by more
than 100,000 tracks. With only the SRAM wrappers in the outer bands, about 270 nets cross each
strip, mostly the wrappers' read data and the writers' addresses and data, and detailed routing
clears the few hundred gcell edges that global routing leaves over capacity. See the routing
record for the figures.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix change the logic on the metal layers alone. The detailed placement
stage (``flow/5_place_detail.tcl``) places them in clusters among the logic of each band, one
cluster for about every 1,000 cells (``spare_logic_cells``). Each band's cells are split into groups
of equal count by repeated halving across the longer side, and a cluster goes to the median point of
each group, so the clusters follow the density of the logic. The cells are then legalized with the
rest and fixed, and the gates are marked ``dont_touch`` so that no repair resizes or removes them.

Each cluster holds 22 cells, which covers a fix of about 20 gates and two flip-flops:

======================  ======  ==============================
Cell                    Count   Use
======================  ======  ==============================
``sg13g2_inv_2``        3       inverting
``sg13g2_buf_2``        3       non-inverting, or a delay
``sg13g2_nand2_2``      3       two-input
``sg13g2_nor2_2``       3       two-input
``sg13g2_and2_2``       2       two-input
``sg13g2_or2_2``        2       two-input
``sg13g2_xor2_1``       1       comparison, parity
``sg13g2_a21oi_2``      1       AND-OR
``sg13g2_mux2_2``       2       selection
``sg13g2_sdfrbp_1``     2       scan flip-flop with reset
======================  ======  ==============================

Every input of a spare cell, the flip-flops' clock and reset included, is tied low through a
``sg13g2_tielo`` of its own placed beside it, and the outputs are open. A fix that takes a spare
then disconnects only its own tie cell, and no tie net runs further than the next site. The spare
flip-flops are therefore held in reset, out of the clock trees and off the scan chains. A fix that
uses one connects its clock to the nearest leaf of the tree. Their faults, with those of every
other spare pin, cannot be tested, and the stuck-at report counts them as a class of their own
(see :doc:`integration`).

The layout of release 1.8 holds 48 clusters, 1,056 spare cells and 1,056 tie cells, 25,169 um2 in
all (0.58% of the core). The
hand-off list ``srx_chip_spares.csv`` (``make handoff``, from ``scripts/spare_list.py``) gives
each spare cell with its cluster, place and tie cell. Spare cells and their ties count apart
from the function in every cell count and utilization of this chapter.

Pad ring
--------

One list, ``flow/pads.csv``, gives every pad with its side, instance, port and cell, in the order
of the architecture's pad table. The floorplan stage places the pads of each side at an even
pitch in that order, puts corner cells in the corners and I/O fillers in every gap, so no supply
pad abuts another pad, and adds a 70 um bond pad in front of each I/O cell. The fillers get none, since
bond pads in front of them overlapped their neighbours' on every metal layer. The final stage moves
each signal port from its bond pad (TopMetal2) to the pad cell's own terminal on Metal5, the same
node, so that no signal net has a pin above the signal layers. The pinout
(:doc:`pinout`, with the table ``doc/pinout.csv``) is generated from the same list and the final
layout by ``scripts/make_pinout.py`` (``make pinout``), which fails where the two disagree.

The ADC pins follow the tuner's order counterclockwise from the north: ``adc_a[9]`` to
``adc_a[0]``, ``adc_clk``, then ``adc_b[0]`` to ``adc_b[9]``. The floorplan check compares the placed
order with it.

Power grid
----------

============================  ==============================================================
Part                          Layout
============================  ==============================================================
Core ring                     TopMetal1 (vertical) and TopMetal2 (horizontal), 5 um wide,
                              2 um apart, 4.5 um outside the core, joined to the supply pins
                              of every pad, so all six core VDD and VSS pairs feed it
Straps                        TopMetal1 and TopMetal2, 2.2 um wide at a 75.6 um pitch
Rails                         Metal1 along the cell rows, joined to TopMetal1
SRAM stripes                  Metal5, 4 um wide, three for each SRAM: VDD over the periphery
                              supply pins (VDD!), VSS, and VDD over the array supply pins
                              (VDDARRAY!), joined down to the Metal4 pins and up to TopMetal1
============================  ==============================================================

Three stripes for each SRAM is the fewest that reach all three of its supply pin groups, since
``VDD!`` covers only the lowest 38.8 um of the macro and ``VDDARRAY!`` only the part above 45.5 um.
The rest of Metal5 over the strips stays free for signals.

The stripes are sized for memory BIST on all ten SRAMs, about 11 mW for each at the typical corner,
which is 9.2 mA at 1.2 V, or 11.5 mA at 1.25 times the peak. The limit is 70% of the technology
LEF's DC current density.

==========================  ======================  ==================  ============
Item                        Current at 1.25 x peak  Limit (70%)         Use
==========================  ======================  ==================  ============
Metal5 stripe, 4 um         0.6 mA between straps   5.6 mA              11%
TopVia1, 8 cuts a crossing  1.1 mA (0.14 a cut)     0.98 mA a cut       14%
Via4 at a Metal4 pin        0.18 mA                 0.28 mA a cut       64% of one cut
==========================  ======================  ==================  ============

About ten TopMetal1 straps cross each SRAM, so each crossing carries a tenth of the macro's
current, and the stripe carries at most half of that between two straps. The static drop is
judged by sign-off at the BIST workload.

Decap cells
~~~~~~~~~~~

The free sites of the rows hold the kit's decap cells ``sg13g2_decap_8`` and ``sg13g2_decap_4``.
The global route stage (``flow/7_route_global.tcl``) places them after its repairs, before
detailed routing, and fixes them, so that the router draws every signal wire around their Metal1.
Decap cells placed after routing can break the kit's Metal1 spacing rule (M1.b) against the routed
wires, which is why the earlier layouts held plain fillers only. A trial on the routed layout of
release 1.2 reproduced no such marker (runs/31_decap_spares.rst), and the order of the stages rules
the fault out in any case. Each gap between cells is filled from the
left with ``sg13g2_decap_8`` and then ``sg13g2_decap_4``, and what is left, under four sites, takes
plain fillers in the finish stage.

The capacitance goes first where the current is drawn. Bins of 10 um (``decap_bin``) are marked
around every cell that drives a clock net (the clock tree's buffers, the clock gates and clock
multiplexers, 1,585 cells), around every register of the ACS array (576), and over the 20 um of
band in front of each SRAM's pin edge (``decap_sram_reach``), where the self-test current enters.
A gap that touches a marked bin is filled whole, and so is any gap under 16 sites. A longer gap
keeps 12 sites (5.76 um, ``decap_room_sites``) free in its middle,
because the ECO stage adds buffers and delay cells on the routed layout, where no decap can move. The bins around
the 20 ADC capture registers get no decap at all, so that the delay cells of the ADC inputs sit next
to their registers.

The layout of release 1.4 held 121,692 ``sg13g2_decap_8`` and 9,720 ``sg13g2_decap_4``,
78,021 of them in marked bins, and 1,904 long gaps kept their free sites. The layout of release 1.8
holds 115,384 ``sg13g2_decap_8`` and 10,195 ``sg13g2_decap_4``, and the power chapter
(:doc:`power`) derives their capacitance, 4.275 nF between ``VDD`` and ``VSS``, and the droop that it
allows.

Clock trees
-----------

The clock tree stage builds one tree for each clock from its pad or clock mux, and the scan shift
mode is timed with the functional mode from then on, so the trees behind the three clock muxes are
balanced against the core tree and hold is repaired in both modes. Leaf buffers drive at most 8
registers, the library's fanout limit, and the skew is bounded at 0.5 ns.

==============  ===============  ===================================================
Clock           Registers        Tree
==============  ===============  ===================================================
core_clk        about 5,800      from the core_clk pad, through the 16 clock gates of
                                 the demodulators and the decoder; the ten SRAMs on
                                 the same tree
adc_clk         about 900        from the ADC clock mux; the 20 capture registers on a
                                 branch of their own (see below)
ring_clk        about 100        from the ring clock mux
out_div_clk     13               from the output clock mux, behind the divider register
==============  ===============  ===================================================

At the slow corner, on global-route wires, nine in ten registers of every tree arrive 2.5 to 2.8 ns
after the pad's edge, and all within 0.4 ns of each other. The tree takes the divider register
from near its root, so a delay cell in front of its clock pin keeps it within the 1.5 ns that
sign-off allows a register on a port path in scan shift. The SRAM clock pins come 0.2 to 0.4 ns
before the registers that capture their read data. Hold is repaired to 0.1 ns after the tree and at global route, and to 0.05 ns on the routed
layout, which also covers the SRAMs' inputs. The ADC capture registers are left out of the first
two repairs (see the ADC capture budget).

The ADC capture registers take the pads' data on pin timing. Behind the whole tree, hold repair in
scan shift (where the ADC inputs have a minimum delay of 0) put delay cells into every ADC input,
and the functional setup kept 0.055 ns. The clock tree stage therefore moves the 20 capture
registers onto a branch of their own: one ``sg13g2_buf_16`` on the ADC clock mux's output and one
``sg13g2_buf_4`` for each run of at most seven registers along one side of the pad ring (two on
the west side, one on the north and one on the south, five registers each). Sign-off lists them
under ``[[timing.offset]]``. In test mode the mux takes ``core_clk`` from one ``sg13g2_buf_16``
beside the ``core_clk`` pad, not from the end of the core tree, so the capture registers see the
tester's clock about four tree levels earlier and the ADC inputs need less hold delay. The scan
inputs ``adc_a[3:0]`` reach the first flop of their chain through a buffer of their own, so the
hold delay of that branch stays out of the functional path.

The rest of the ADC domain below the mux then sees the tester's clock early as well, while sign-off
holds every register on a port path in scan shift within 1.5 ns of the mean arrival. How early
depends on the depth of the core tree, which the tree builder sets anew for each placement: the
branch was 1.443 ns ahead on release 1.5 and 1.95 ns on the first layout of release 1.6. The clock
stage therefore measures, in scan shift at the slow corner on placement wires, the mean clock
arrival of all registers and the earliest register of the branch, and puts ``sg13g2_dlygate4sd3_1``
cells (about 0.53 ns each there) between the mux and the branch, the capture registers' trunk
excepted, until the branch is at most 0.8 ns (``adc_branch_gap_limit``) ahead. In functional mode
the cells delay the ADC domain's registers against the capture registers, which only adds hold
margin on those paths, and the capture registers keep their timing against the pins.

ADC capture budget
~~~~~~~~~~~~~~~~~~

The ADC inputs have 16.94 ns from the converter's clock edge, of which the tuner takes 11.0 ns
(setup) and leaves 2.0 ns (hold). In scan shift the tester may change them at the clock edge
(minimum delay 0), against the capture registers' test clock from the ``core_clk`` pad. That shift
hold at the fast corner sets the delay in every ADC input, and at the slow corner the same cells
are about 2.7 times slower, which the functional setup carries. The delay is therefore sized where
the parasitics are final. Hold repair after the clock tree and at global route leaves the 20
capture registers out (``hold_adc_inputs`` in ``flow/corners.tcl``), and the ECO stage pads their
inputs on the extracted layout, after the routed repair of everything else. Each round extracts,
times every capture register's data pin in shift mode at the fast corner, and puts a chain of
delay cells in front of each register that is short of 0.05 ns, sized by its shortfall with
``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1`` (``adc_hold_cells``). The new
cells are placed beside the register, where the decap stage left room, and only their nets are
routed again. The rounds read the parasitics with no bond pad load on the ports, as sign-off does.
On this layout the third round found every input within its target.

The table takes ``adc_a[2]``, the worst functional setup in the flow's timing, from the final
stage's extraction with the settled bond pad load (``scripts/adc_capture.tcl`` and a path report
of the same layout). Times are in ns. The clock column holds the clock pad and the whole tree up to
the register, and the margin is the slack after the register's setup or hold time and the clock
uncertainty.

=========  ======  =======  ===========  =====  =========  ==========  =======  =======
Mode       Check   Corner   Input delay  Port   Input pad  Hold delay  Clock    Margin
=========  ======  =======  ===========  =====  =========  ==========  =======  =======
func       setup   slow     11.0         0.58   1.28       1.73        1.75     +3.26
func       setup   fast     11.0         0.23   0.52       0.72        0.77     +4.58
func       hold    slow     2.0          0.58   0.23       1.48        1.99     +2.46
func       hold    fast     2.0          0.24   0.09       0.64        0.86     +2.12
shift      setup   slow     20.0         0.58   1.28       1.73        1.82     +26.40
shift      setup   fast     20.0         0.23   0.52       0.72        0.82     +27.70
shift      hold    slow     0            0.58   0.23       1.48        2.07     +0.38
shift      hold    fast     0            0.24   0.09       0.64        0.93     +0.06
=========  ======  =======  ===========  =====  =========  ==========  =======  =======

The port column is the board's ``sg13g2_buf_4`` driving the bond pad and the pad pin. Until
release 1.2 the clock tree stage repaired this hold on placement parasitics, which price the
capture branch's long leaf nets at about twice their routed load. The ADC inputs then carried 3.91
ns of hold delay at the slow corner (1.44 ns at the fast one), the shift hold kept 0.70 to 0.90 ns
of margin, and the functional setup 1.13 to 1.61 ns in the flow's timing. By input, over the 20
inputs:

==============================================  =================  =================  =================
Figure                                          Release 1.2        Release 1.3        Release 1.4
==============================================  =================  =================  =================
Delay cells in each input (all 20)              5 to 7 (123)       4 to 7 (103)       4 to 7 (108)
Shift hold, fast corner, flow                   +0.701 to +0.883   +0.035 to +0.067   +0.035 to +0.073
Shift hold, fast corner, sign-off               +0.709 to +0.899   +0.029 to +0.087   +0.037 worst
Functional setup, slow corner, flow             +1.129 to +1.609   +3.257 to +3.481   +3.183 to +3.396
Functional setup, slow corner, sign-off         +1.451 to +1.946   +3.632 to +3.816   +3.551 worst
==============================================  =================  =================  =================

The release 1.2 figures come from the whole run of commit a1cb49a (runs/30_record_run.rst), the
release 1.3 figures from its release run (runs/32_release.rst), and the release 1.4 flow figures
from ``scripts/adc_capture.tcl`` on the release layout, with sign-off's worst input from its
reports (runs/33_receiver_faults.rst). Sign-off times the ports
without the bond pads and with its own extraction, so its hold figures lie within about 20 ps of
the flow's either way (7 ps under them at the worst input, ``adc_a[8]``), and its setup figures
about 0.35 ns above them.

Bond pad load
~~~~~~~~~~~~~

Each signal pad has a 70 um bond pad in front of it, with plates on Metal2 to TopMetal2. The pad
cell's own terminal is in its Liberty pin capacitance (about 0.23 pF for ``sg13g2_IOPadIn``), so
the bond pad is the only load that the layout adds to a port net. From the technology LEF's area
and edge capacitance to the substrate, with every plate counted as if it stood alone:

================  ==================  =====================  ==========================
Layer             Area (pF/um2)       Edge (pF/um)           70 um plate (pF)
================  ==================  =====================  ==========================
Metal2            1.81e-5             4.47e-5                0.101
Metal3            1.20e-5             4.48e-5                0.071
Metal4            8.94e-6             4.50e-5                0.056
Metal5            7.13e-6             4.37e-5                0.047
TopMetal1         5.64e-6             5.08e-5                0.042
TopMetal2         3.23e-6             4.18e-5                0.028
Sum                                                          0.346
================  ==================  =====================  ==========================

The plates are joined by vias, so the lower ones screen the upper ones and the true figure lies
between the Metal2 plate alone (0.10 pF) and the sum. The flow uses the sum, 0.35 pF
(``bond_pad_load``), as a pin load on every input until the layout is extracted. The router's
extraction prices the pad terminal and each plate against the substrate, 1.64 pF a port, so the
flow rewrites each port net's parasitics to the settled load before it reads them
(``write_settled_spef`` in ``flow/corners.tcl``). Sign-off's extraction writes no parasitics for
the port nets and reads the pad pin alone, so it times the ADC inputs and ``adc_clk`` 0.35 pF
lighter than the flow does.

Routing
-------

The picture shows the routed chip with the density of its cells; the hatched boxes are the
channels between the SRAM columns, which carry only wires.

.. image:: images/routed.png
   :width: 480

Signals route on Metal1 to Metal5; TopMetal1 and TopMetal2 carry only the supply grid. Global
routing keeps half of Metal1, 20% of Metal3 and 10% of Metal5 free for detailed routing, and
nothing of the vertical layers Metal2 and Metal4. It must end without overflow: the stage reads
the router's congestion report after each global route and stops on any gcell edge over capacity
(``check_overflow`` in ``flow/corners.tcl``). Where the incremental route after the repairs
leaves an overflow, the stage routes every net again first. The nets that leave the channel
between the SRAM columns turn onto Metal3 and Metal5 at its two mouths, and with 30% of Metal3
kept free those mouths were a track over. About 230 nets cross each strip, nearly all of them
through the 40 um channel between the SRAMs, which holds no cells and no pins, and with any
reserve on Metal2 and Metal4 that channel, with the double-spaced clock and control nets in it,
overflowed by up to 2,600 tracks for detailed routing to clear. Elsewhere the two layers are
under a tenth used. The routing records (``runs/14_closure_layout.rst`` and
``runs/15_closure_signoff.rst``) give the figures.

The clock nets above the leaf nets, and the test and reset controls, route with a non-default
rule of double spacing (``double_spacing``, from ``apply_spacing_rules`` in ``flow/corners.tcl``):
every net from the ``test_mode`` and ``rst_n`` pads up to the first cell that is not a buffer (the
reset synchronizers and the test multiplexers), and the nets of the ``scan_en`` buffer tree that
drive further buffers. The leaf nets, about 900 clock nets and 860 ``scan_en`` nets, keep the
default rule. The rule is set again after each repair, since new buffers make new nets. No
sign-off check covers crosstalk, so ``make check-crosstalk`` gives an own glitch estimate on the final
layout, which is described below.

The estimate extracts the routed layout with the kit's rules and the via resistances of sign-off,
keeping every coupling above 0.001 fF as a coupling. Its victims are every net from the
``test_mode``, ``rst_n`` and ``scan_en`` pads up to the first cell that is not a buffer or inverter,
every net into an asynchronous set or reset pin, and the two pad nets that the routed repair's
crosstalk warning names. Each victim gets two figures, as shares of the supply, with every aggressor
switching at once. The first is the charge-sharing bound, the sum of its couplings over its total
capacitance (wire to ground, receiver pins and couplings). The second lets the victim's driver hold
the net against each aggressor's ramp. The holding resistance is the slope of the driver's delay
against load at the slow corner, divided by ln 2, plus the wire resistance to the farthest receiver.
The slow corner is used because its drivers are the weakest. The aggressor's ramp comes from its
driver's slow-corner transition at its wire load alone, which makes the edge faster than it is. Tie
cells have no drive in the Liberty files, so their nets take the weakest holding resistance of the
library (27.2 kohm). The kit gives no noise data for its cells, so the check takes the conventional
0.3 of VDD (0.324 V at 1.08 V) as the receivers' noise margin. It fails when a victim's driven figure
exceeds that margin.

On the release 1.1 layout (final database of commit 5e5766c) the check failed. Six of its 2,502
victim nets were over the margin with their drivers holding, and 49 by charge sharing alone. Four of
the six were ``scan_en`` nets held by x1 buffers that the load repair had put into its tree (about
6.7 kohm), one a 1,192 um ``test_mode`` net into the decoder's clock gates behind an x2 buffer, and
one a 338 um tie-cell net into eight reset pins, whose figure rests on the assumed tie resistance.
The layout therefore gives every buffer and inverter of the ``test_mode``, ``rst_n`` and
``scan_en`` trees a drive of x8 (1,332 cells, followed through the hold delay cells, which keep
their size). Release 1.2 also gave each pin of a tie net longer than 150 um a tie cell of its own
(17 cells on three nets). From release 1.3 on both steps run in the global route stage, before the
decap cells take the free sites, and every tie pin gets its own tie cell beside it, since the placer
leaves most tie cells tens of microns from their pins. With the decap cells in place, a tie cell
added after routing found no free site near its pin, and its 90 um net reached 0.352 of the supply. This added 21,800 um2 of cell area (utilization 51.1% to 51.6%) and changed no timing
figure by more than 4 ps. In the whole sign-off run of commit bf432b0 every victim is under the
margin, and 34 are over it by charge sharing alone.

============  =================  =======  =======  ======================  =============  =============
Net           Source             Cg (fF)  Cc (fF)  Largest aggressor (fF)  Sharing        Driven
============  =================  =======  =======  ======================  =============  =============
``_00749_``   ``test_mode`` pad  54.98    1.98     ``scan_en_core``, 1.44  0.035 (0.034)  0.012 (0.009)
``_00748_``   ``rst_n`` pad      27.10    0.86     SRAM read data, 0.28    0.031 (0.021)  0.011 (0.007)
``net24831``  ``test_mode``      99.23    59.40    ``_00882_``, 6.94       0.374 (0.407)  0.269 (0.342)
``net28644``  reset              14.03    8.56     ``_27165_``, 3.68       0.379          0.259
============  =================  =======  =======  ======================  =============  =============

The figures in parentheses are those of the release 1.1 layout. ``net25304``, the worst ``scan_en``
net there at 0.323, is no longer among the worst ten. The pad nets that the repair step names stay
far below its figure of 1.00 of the supply, which it still prints after the change.

The double spacing shows in the extraction. Signal nets of 150 to 1,500 um couple 0.030 fF per
micron under the rule and 0.071 at the default spacing (medians of 100 and 3,357 nets). The largest
couplings that remain come from neighbours that run beside a rule net for most of its length just
outside the rule's spacing, as ``_12865_`` does beside ``net25304`` on Metal4. Note that OpenRCX in
OpenROAD, with the same rules, gives no coupling at all on the rule nets, because the kit's rules for
Metal2 to Metal5 price a coupling only at the minimum spacing of 0.21 um and count the side
capacitance of wires 0.42 um or more apart as ground. The estimate therefore uses the layout tool's
extraction, which keeps that capacitance as coupling. The check does not cover the effect of coupling
on setup and hold, the delay change of clock nets, noise that passes through a cell or dynamic noise
on the supplies, and it takes no account of when the aggressors switch.

The SRAM views in the platform's LEF carry antenna areas for every pin, so the router's antenna
check and repair see the wires into and out of the macros, and no diode is placed ahead of them.
After detailed routing, the ECO stage (``flow/eco.tcl``) works on the routed database with its
own extraction. It buffers every net that is over its load or slew limit with a margin of 20% on
load and 10% on slew, because the strip-crossing nets extract well above their global-route
estimate and sign-off's extraction reads about a tenth above the flow's. Only the new buffers move,
between cells that stay locked, and only the changed nets are routed again. Setup and hold are
then repaired on extracted wires, the ADC inputs' scan-shift hold last (see ADC capture budget). The finish stage fills what
the decap cells and the repairs left free with plain filler cells.

The layout stream adds the kit's seal ring in the 70 um margin and fill tiles on every metal,
5 um squares with smaller tiles between the wires where those do not fit. On Metal2 and Metal3 the
tiles keep 0.7 um apart and 0.5 um from the wires, and 2 by 5 um strips run along each layer's
routing direction, because with 1 um spacing and squares alone the 800 um windows over the logic
between the SRAM blocks stayed near 21%, under the 25% local minimum. Metal1 to Metal4
keep out of the SRAMs, which hold 38 to 48% of each. Metal5 and the top metals, which the SRAMs
leave empty, are filled over them too, and Metal2 also over the pad cells, which hold almost none,
because the pad ring is a quarter of the die and the kit asks for 35% of every lower metal over the
whole die.

Activ and GatPoly fill keeps 1.1 um from every cell, and the two layers are placed together,
because the kit's extra rules ask GatPoly fill that lies over Activ fill to overhang it by 0.18 um
(GFil.j). Tiles placed on each layer by itself overlapped in part and broke that rule. Every
3.4 um Activ tile is therefore crossed by two GatPoly strips, 1 um wide and 4.1 um long, which run
0.35 um past its left and right edges and stop 0.3 um inside its top and bottom. The crossed tiles
stand at least 0.9 um apart at the ends of the strips and 1.6 um along them. Where a crossed tile does
not fit, a 3.4 um Activ tile or a 2 um GatPoly tile is placed alone, 1.1 um from the other layer.
The fill adds 0.427 mm2 of Activ and 0.328 mm2 of GatPoly, which brings the chip to 37.5% Activ
and 18.0% GatPoly against the kit's minimum of 35% and 15%.

Scan chains
-----------

The scan swap replaces every flip-flop by its scan twin before the power grid is built. After
global placement the stitch builds four chains of equal length by location. The flops of each
clock tree are sorted into rows 60 um high, from south to north, and each row is walked west to
east and the next one back, so a chain crosses each SRAM strip only where its share of a tree
spans it. Each chain takes an equal share of every clock tree and visits the trees in the order
ADC, core, ring, output, so it starts in the ADC registers next to its scan input and ends in the
output registers next to its scan output. A lockup latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high, gated by the
launching clock) stands where a chain passes to another tree, which is three latches a chain.

==================  =======================================================================
Signal              Connection
==================  =======================================================================
Scan inputs         ``adc_a[3:0]`` pad nets, chain k from ``adc_a[k]``
Scan outputs        input A1 of ``u_scan_out_mux_k``, which drives ``out_data[k]`` in test mode
Scan enable         the ``scan_en`` pad net, buffered to a fan-out of 8 by the repair step
Chain order         ``scan_chains.csv`` in the build folder
==================  =======================================================================

The first stage of a synchronizer can go metastable, so its output must load nothing but its own
second stage. The stitch therefore puts every synchronizer's second stage directly behind its
first stage in the chain, and a chain's share of a tree never ends between the two, so the first
stage's output drives the second stage's data and scan inputs and no other flop. No chain ends on
a first stage. The stitch stops with an error if a first stage is followed by any other flop. The
32 first stages stay in the chains, so their stuck-at faults are tested as before.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed layout. It checks:

* utilization at 52% within 2 points when the area sets the core, or at most 54% when the SRAM
  row sets it (``utilization_tolerance``); at global placement, before the tree and the repairs,
  the cell area is first grown by ``cell_area_growth``, the same factor that sized the core,
* the ten SRAMs inside the core, apart, in R0 or MX as their roles say, with the west and east
  columns at least 270 and 150 um wide and no cell inside a halo,
* every pad on its side in the list's order, and the tuner's order around the ring,
* four chains whose lengths differ by at most 1%, none ending on a synchronizer's first stage,
* signal routing on Metal1 to Metal5 only.

``make check-floorplan-bad`` runs it on ``tests/cases/floorplan/swapped_pads.def``, a pad ring with
``adc_b[0]`` and ``adc_b[1]`` swapped, and passes only if both pad orders fail there.
``scripts/make_floorplan_case.py`` made that case from a placed layout.

Sizes of the present netlist
----------------------------

The counts come from ``make synth`` (``synth/counts.txt`` and ``synth/counts_by_unit.txt`` in the
build folder). ``ACS_UNITS`` is 8: it is the value in the range 8 to 32 whose cell count lies
nearest to the planned 31,000, since every larger value only adds cells.

The netlist of release 1.4 has 41,467 cells: 40,038 logic cells and flip-flops without buffers
and ties, 6,862 flip-flops, 28 clock gates and 0.659 mm2 of standard cells. The counts by unit come
from a second synthesis that keeps the units' boundaries (41,817 cells), so their sum differs a
little from the netlist laid out. The SRAM wrappers count with the
unit that holds them.

==================  ===========  ==========  ===============  ============
Unit                Logic cells  Flip-flops  Behind a gate    Area (um2)
==================  ===========  ==========  ===============  ============
u_demod_a           8,225        1,140       1,125            135,682
u_demod_b           8,205        1,140       1,125            135,675
u_deskew            4,758        1,133       0                103,401
u_viterbi           3,313        1,233       1,215            93,164
u_adc_frontend      2,718        579         0                55,459
u_frame_sync_a      891          199         0                18,146
u_frame_sync_b      887          199         0                18,094
u_ring_if           614          234         0                17,220
u_combiner          1,079        101         0                15,184
u_fifo_a, u_fifo_b  481, 482     183 each    0                13,712, 13,771
u_out_port          410          137         0                10,428
==================  ===========  ==========  ===============  ============

Logic cells here leave out flip-flops, buffers and ties. Areas include the unit's buffers. The
spare cells and their ties (1,980 cells, 23,596 um2) are added after synthesis and are in none of
these counts.
