Routing across the SRAM strips
==============================

The first global route of the placed chip, with Metal1 to Metal5 and the layer adjustments that
the kit's notes give at this size (0.65 on Metal2, 0.5 on Metal3, 0.15 above), overflowed by
89,000 tracks. The router counted 4,250 nets that had to cross the band from y = 1,008 to
1,872 um (strips A and B with band C between them) over 3,340 tracks, put 9.2% of the die above
its capacity, and found 849% of capacity at the worst gcell, at the inner end of strip A.

The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so a wire that passes from one logic
band to the next can only go through the two columns (420 um together) or the 5 um gap between
the macros of a strip. A count on the placement found 3,557 nets that crossed strip A or strip B,
most of them logic of one unit spread over two bands at the placement density of 0.40. The
overflow lay wholly in the columns and in the gap.

Experiments
-----------

Each line is a global route of a placement before the tree (about 10 s each); the overflow is
the router's total.

==================================================  =========  =====================  ========
Floorplan                                           Density    Adjustments M1..M5     Overflow
==================================================  =========  =====================  ========
5 um gap                                            0.40       .5 .65 .5 .15 .15      88,978
5 um gap                                            0.40       .3 .3 .3 .1 .1         49,235
5 um gap                                            0.40       .05 everywhere         31,192
5 um gap, routability-driven placement              0.40       .5 .65 .5 .15 .15      87,276
5 um gap, routability-driven placement              0.65       .5 .65 .5 .15 .15      61,369
5 um gap                                            0.80       .5 .65 .5 .15 .15      40,912
300 um channel                                      0.40       .5 .65 .5 .15 .15      33,696
300 um channel                                      0.80       .5 .4 .3 .1 .1          3,195
400 um channel                                      0.80       .5 .4 .3 .1 .1          4,520
300 um channel                                      0.90       .5 .4 .3 .1 .1          3,828
150 um channel, kept free of cells                  0.80       .5 .4 .3 .1 .1          4,214
200 um channel, kept free of cells                  0.80       .5 .4 .3 .1 .1            130
300 um channel, kept free of cells                  0.80       .5 .4 .3 .1 .1              7
==================================================  =========  =====================  ========

With an open channel the overflow moved into it: the placer filled it with logic whose own wires
took its tracks. A placement blockage over each channel, for the height of the macros beside it,
ended that. The floorplan now has a 300 um channel between the two macros of each SRAM row, kept
free of cells, and a placement density of 0.80; the die grew from 2,744 to 3,039 um.

Bond pads
---------

The first detailed route of that floorplan ended with 3,306 shorts, 544 to 557 on each layer
from Metal2 to TopMetal2, all of them at the die's edge in groups of about 60 a pad position
(for example 66 at x = 822 to 897 um, y = 2,899 to 2,969 um on the north side). The floorplan had put a bond pad in front of every I/O filler as well as every I/O cell, and the
fillers' bond pads overlapped their neighbours'. Bond pads now go in front of I/O cells only.

Result
------

=================================  =========  ===========  ==========  ======================
Run                                Overflow   Violations   Antennas    Detailed route (wall)
=================================  =========  ===========  ==========  ======================
5 um gap, density 0.40             88,978     not routed
300 um channel, density 0.80       4,649      3,317        720         80 s
Channel kept free of cells         9          3,306        0           18 s
Bond pads at I/O cells only        7          0            0           12 s
=================================  =========  ===========  ==========  ======================

Before global routing, 3,476 antenna diodes are placed beside the SRAMs' inputs and beside the
gates that the SRAMs drive, since the SRAM abstracts carry no antenna areas. The router's own
check then finds no violation. Not checked here: the kit's KLayout antenna deck on the GDS, and the
few gcell edges (7 tracks) that global routing still overflows, which detailed routing cleared.
