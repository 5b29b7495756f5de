Layout closure: scan order, global-route overflow, ADC capture and spacing rules
================================================================================

Runs 22 to 24 of ``runs/table.csv``: layouts of the frozen netlist (RTL of commit b003d3b) with
``make route THREADS=8``, judged at global route, then checked with sign-off's timing groups
(``make signoff-timing``). Before is the signed-off layout of commit 21765a1 (run 21).

Global-route overflow
---------------------

Run 21's global route ended with 1,940 tracks over the adjusted capacity on 615 gcell edges
(Metal2 1,577, Metal4 355), and 1,823 after the repairs' incremental route; the router's last
iterations stood at 2,592. Binned by position, all of it lay in the two 40 um channels between the
deskew SRAMs 2 and 3 of each strip (x 1,440 to 1,481 um), over the macros' height, not at their pin
rows. The nets in those gcells were mostly numbered logic, repair buffers and scan links.

Two causes were found and removed.

* The scan stitch sorted each tree's flops by their position along a row and only then, in a
  stable sort, by row, so the row order was lost: the chains ran south to north and back at every
  step of x. At placement 440 scan links crossed strip A and 360 strip B, and the chains held
  1,784 mm of wire (Manhattan, from the placed positions). With the rows as the outer key, four
  links cross the strips in all and the chains hold 178 mm.
* The flow put an antenna diode beside each of the SRAMs' 2,840 inputs and each of the 640 gates
  that their outputs drive, on the belief that the SRAM views carry no antenna areas. The
  platform's LEF views do carry them (``ANTENNAGATEAREA`` and ``ANTENNAMAXAREACAR`` on the inputs,
  ``ANTENNADIFFAREA`` on the outputs), so the router's own check and repair cover these nets, and
  the 3,476 diodes only added pins at the pin rows. Without them the overflow fell from 1,765 to
  896 on the same placement.

What then remained was in the channels again: about 280 nets cross each strip (the write word and
address, the per-bank enables and the read data after the first level of the bank multiplexer),
and global placement pulls their cells towards the channel, the shortest way across. Global
routing kept 40% of Metal2 as a reserve for pin access everywhere, the channels included, where
there are no cells. With Metal2's reserve at Metal4's 10%, global routing ends with no overflow.

================================  ===============  ===============
Figure                            Run 21           Run 24
================================  ===============  ===============
Overflow, first global route      1,940 (M2 1,577  0
                                  M4 355 M1 4
                                  M3 3 M5 1)
Overflow, incremental route       1,823            0
Scan links across strip A, B      440, 360         2, 2
Scan chain wire (placed)          1,784 mm         178 mm
Routed wire length                5,666 mm         3,088 mm
Detailed route, first pass        21,269           20,498
Detailed route, end               0 (after 4 in    0
                                  two passes)
Detailed route time               77 s             31 s
================================  ===============  ===============

Trials that were dropped:

* The channel widened from 40 to 58 um with the 18.5 um that the columns leave: overflow rose to
  3,110, because the wider channel drew more nets and each gcell edge still carried the 40% cut.
* The layer adjustments given as region adjustments around the channels: the router's region
  adjustment only cuts capacity further, and the overflow was 1,147, with Metal4 and Metal5
  overflowing too.

ADC capture
-----------

The flow loaded every input with 1.8 pF for its bond pad and, after extraction, read 1.64 pF on
each port net. The board's ``sg13g2_buf_4`` then took 1.83 ns into the pad with a 2.37 ns slew,
the pad itself 2.33 ns, and six ``sg13g2_dlygate4sd3_1`` (3.8 ns) sat in every ADC input for
scan-shift hold: the flow read the functional setup at 0.00 ns (``capture_a[7]``) where sign-off,
whose extraction has no port nets, read +1.49 ns. The technology LEF gives the bond pad at most
0.35 pF (the floorplan chapter derives it), the flow now uses that as the pin load and writes it
into the extracted parasitics of the 38 port nets, and the test clock of the capture registers
comes from one buffer at the ``core_clk`` pad instead of the end of the core tree.

====================================  ===============  ===============  ===============
ADC capture, slow corner              Run 21, flow     Run 23, flow     Run 23, sign-off
====================================  ===============  ===============  ===============
Port and pad, adc_a[7]                4.16 ns          1.72 ns          not read
Worst functional setup slack          0.00 ns          +1.32 ns         +1.68 ns
                                      (capture_a[7])   (capture_a[9])   (capture_a[9])
Worst scan-shift hold slack, fast     +0.32 ns         +0.61 ns         +0.61 ns
Delay cells in an ADC input           6 to 14          5 to 7           5 to 7
====================================  ===============  ===============  ===============

The two timers now differ by 0.36 ns on the same path, which the 0.35 pF that the flow adds to
the port nets of ``adc_a[9]`` and ``adc_clk`` explains. The hold delay is still 5 to 7 cells,
because the clock tree stage repairs hold on placement parasitics, which price the capture
branch's 2 mm leaf nets at about twice their routed load: the routed layout keeps 0.6 ns of hold
slack at the fast corner that it does not need. The scan inputs ``adc_a[3:0]`` now reach their
chains through a buffer of their own (run 24); the delay in the capture path is set by the capture
register's own shift-mode hold, so that changed the ADC figures by less than 0.06 ns.

Spacing rules and crosstalk
---------------------------

The clock nets above the leaves (329) and the controls from the ``test_mode``, ``rst_n`` and
``scan_en`` pads (about 840 nets) route with double spacing. The repair step's estimate of nets
ahead of set or reset pins that switching neighbours could flip did not change: in run 21 and
run 23 alike, the routed repair reports four such nets, the worst the ``test_mode`` pad net
(``_00749_``, about 600 um from the pad to its first buffer) at 1.00 of the supply. The estimate
does not say whether it counts the rule's spacing. No sign-off check covers crosstalk, and none
was run.

Timing
------

Sign-off's timing groups on run 23 (``make signoff-timing``): slack, electrical, clocks, sdc,
constrained and exceptions pass, setup slack +1.191 ns and hold slack +0.075 ns, against +0.789 and
+0.105 ns in run 21.
