Core at 52% with placement fences
=================================

The routing record left a 300 um channel between the macros of each SRAM row, which made the SRAM
row set the core (2,328.48 um) and put the utilization near 42%. The specification asks for 52%
at the final layout. Sign-off's decks also failed three rules: NW.b1 where the stacked SRAMs abut,
the global Metal1 and Metal2 density, and the local density of Metal1 to Metal5 over the strips.
The ADC capture path kept 0.055 ns of functional setup after the routed repair.

Outline
-------

The floorplan stage now sizes the square at 52% for the final cell area, 1.16 times the area after
the scan swap, and the channel is 40 um, so the area sets the core: 2,087.52 x 2,086.56 um on a
2,798 um die. The stacked SRAMs stand 4 um apart. The netlist is the one with the self-test's
compare inside the SRAM wrappers (41,291 cells).

Fences
------

All experiments below are global routes of the same netlist on that outline, each a whole run of
the stages up to global route (about two minutes). "Crossings" counts the nets with pins on both
sides of strip A after global placement.

=====================================================================  =========  ==========  ========
Placement                                                              Crossings  Wire (m)    Overflow
=====================================================================  =========  ==========  ========
No fences, density 0.60                                                69         11.55       31,992
Plan's units: demodulators in the west column and the bands' west      648        10.76       108,608
ends, frame sync and deskew in bands A and B, density 0.80
Same, density 0.60, demodulators 700 um into bands A and B             587        11.15       92,336
Three fences across the core (north, middle, south), plan's units      766        13.39       110,000
Same, without the placer's buffering inside the fences                 805        13.37       107,827
Demodulators, front end and FIFOs in the middle fence                  542        8.55        10,538
Frame sync in the middle fence too                                     398        7.22        1,743
Deskew writers in the middle fence too                                 271        6.27        2,197
Same, bands 15 : 70 : 15 instead of 30 : 40 : 30 (kept)               271        6.70        2,454
=====================================================================  =========  ==========  ========

The free placement kept few nets across the strips, but at 0.60 it spread the demodulators over
the columns beside the strips, where their own wires took the tracks that the crossings need. The
plan's bands put units that talk to band C into the outer bands: the demodulators' configuration
and status (about 230 nets to their register nodes), the frame sync's links to its register node,
to the other stream and to the deskew reader (about 190), and the writers' links to the reader.
Their wires all had to pass the columns and the 40 um channel. Only the SRAM wrappers now stay in
the outer bands, with the ADC capture registers next to their pads.

A first try with the fences kept the placer's timing-driven buffering. The buffers join no fence
and so stood outside every fence, in the columns beside the strips; turning that off changed
little, since the crossings themselves were the load. With the writers in band A and B the final
setup was -2.35 ns on their paths from the frame sync and to the reader, which detour round the
strips; with the writers in band C the routed repair closed them.

ADC capture clock
-----------------

The capture registers now hang on two buffers at the root of the ADC tree (latency 2.99 ns
against 3.44 ns). That alone bought little: hold repair after the tree still padded each ADC
input with eight delay cells, because placement parasitics leave out the bond pad (1.8 pF on each
input port net once extracted), so the inputs read 0.7 ns early at the fast corner. The late
stages now load every input port with 1.8 pF until extraction.

::

   before  adc_a[8] -> capture_a[8]  6 dlygate4sd3,            clock 3.44 ns   slack +0.11 (worst +0.055)
   after   adc_a[5] -> capture_a[5]  5 dlygate4sd3 and 7 buf_1, clock 2.99 ns   slack +0.02 (worst)

The margin did not grow. In scan shift the ADC inputs have a minimum delay of 0 against core_clk,
which reaches the capture registers 1.8 ns after its pad at the fast corner, so hold still needs
about 1.1 ns of delay (3.9 ns at the slow corner) in every input, however short the branch.
Sign-off reads the path with more margin (its worst setup over the chip is +0.488 ns).

Density
-------

``scripts/make_gds.py`` now fills Metal1 to Metal4 with 5 x 5 um tiles at 1.2 um spacing (65% of
the free area, against 50% with the 2 x 5 um tiles), and fills Metal5 and both top metals over the
SRAMs too, which carry none of their own. The kit's deck (``run_drc.py --density_only``) on the
final GDS:

=============  ===========================  ===========================  ============
Rule           Before (3,039 um die)        5 x 5 tiles, this layout     Minimum
=============  ===========================  ===========================  ============
M1.j           31.7%                        34.35%                       35%
M2.j           27.9%                        25.90%                       35%
M3.j to M5.j   pass                         41.7%, 43.5%, 43.9%          35%
M1Fil.h        8 windows                    0 windows                    25%
M2Fil.h        8 windows                    12 windows                   25%
M3Fil.h        7 windows                    8 windows                    25%
M4Fil.h        1 window                     1 window                     25%
M5Fil.h        16 windows                   8 windows                    25%
=============  ===========================  ===========================  ============

The pad ring is a quarter of the die, and its cells hold almost no Metal2 (none in the I/O fillers
and corners, 11 to 31% in the pads), so the fill now also covers them on Metal2. The windows that
stay low lie over band C and the strips, where the routing leaves gaps too narrow for a 5 um tile,
so a second pass puts 2 x 2 um tiles into what the large ones leave. A direct count of the drawn
and fill shapes on the GDS with both changes gives 35.4% Metal1 and 41.5% Metal2 over the die; the
kit's density deck on that GDS had not finished when this record was written, so its windows are
unchecked here.

Result
------

=================================  ==============  ==============  ==================================
Figure                             Before          After           Note
=================================  ==============  ==============  ==================================
Core                               2,328.48 um     2,087.52 um     x 2,086.56 um
Die                                3,039 um        2,798 um
Utilization, final layout          about 42%       51.9%           check_floorplan, final DEF
Nets across strip A / strip B      84 (strip A)    271 / 240       after global placement
Global-route overflow              56              2,454           detailed routing cleared it
Router violations, antennas        0, 0            0, 0
Setup, hold (flow, extracted)      +0.120, +0.053  +0.018, +0.090  ns
Setup, hold (sign-off)             +0.723, +0.054  +0.488, +0.071  ns
ADC capture setup (flow)           +0.055          +0.020          ns
NW.b1 (kit deck, nwell table)      516 markers     0
Electrical (sign-off)              pass            21 pins over    300 fF; worst 376.5 fF
=================================  ==============  ==============  ==================================

Sign-off's electrical check fails on 21 pins above the 300 fF load limit and 2 above the 2.507 ns
slew limit at the slow corner (worst ``load_slew29921/X`` at 376.5 fF, then
``u_core.u_deskew.u_reader.pair_symbol[7]`` at 345.7 fF). These are nets that cross a strip and
grew on their detours in detailed routing. The routed repair leaves limits alone, because its repair
of limits stops with an internal error on this layout; a slew and load margin in the repair at
global route brought the same internal error into the routed repair's setup step, so it was
taken out again.

The kit's nwell table (``run_drc.py --table=nwell``) passed on the final GDS, so NW.b1 is clear with
the 4 um stack gap. Not checked here: the kit's density deck on the final fill, the full DRC, LVS
and the other groups of the whole sign-off run, which was started on this layout.

The whole sign-off run on this layout failed parasitics on the three leaf nets of the capture
branch (``adc_capture_leaf_0`` to ``2``, no parasitics at any corner): each net had the name of the
buffer that drives it. The clock tree stage now names them ``adc_capture_clock_0`` to ``2``; the
layout has not been rebuilt with that change.

