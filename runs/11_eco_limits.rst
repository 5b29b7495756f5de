Limits repaired by ECO, and the ADC capture leaves by side
==========================================================

The group sign-off of the previous layout left 21 pins over their 300 fF load limit and two over
the slew limit, on long nets that cross an SRAM strip. The routed repair of the place-and-route tool
stops with an internal error (LPN-0009, an index out of bounds in its buffer sites) as soon as it
repairs limits, so the layout had kept its timing repair alone. The timing group, run again with
sign-off 1.6d, also failed the clock slew at the typical corner::

   fail slew/func/typ_1p20V_25C: 509.04 ps (at most 150), u_core.u_adc_frontend.capture_a[9]$_DFF_PP0_/CLK; 7 of 6865 pins over

Cause
-----

The limits. Global-route estimates read the strip-crossing nets up to a quarter lower than the
extraction, and sign-off's extraction reads about a tenth above the flow's (376.5 fF against
340 fF on the worst pin), so a repair at global route without margins leaves them over.

The clock slew. The clock tree stage sorted the 20 ADC capture registers by their angle round the
core's center and gave each run of seven a leaf buffer. No ADC pad sits on the east side, so the
middle run joined capture_a[7] to capture_a[9] on the north edge with capture_b[7] to capture_b[9]
on the south edge: one sg13g2_buf_4 drove a net of 430 fF across the die.

Fix
---

The ECO stage (flow/eco.tcl), between detailed routing and the finish, now reads its own
extraction, locks every placed cell, runs repair_design with a 20% load and a 10% slew margin,
places the new buffers between the locked cells, routes the changed nets incrementally, and then
repairs setup and hold on extracted wires as before. The clock tree stage groups the capture
registers by the core edge that they sit on and splits each side into leaves of at most seven:
two leaves of five on the west side and one of five on the north and on the south.

Results
-------

Each column is a rebuild from the first changed stage at 8 threads: the ECO alone, and then the ECO
with the new capture leaves (commit fbe4c99). The first column is the layout of the group run.

========================================  ==============  ===============  ================
Figure                                    Group run       ECO              ECO and leaves
========================================  ==============  ===============  ================
Sign-off electrical                       23 pins over    pass             pass
Sign-off clocks (slew at typical)         not seen [#]_   7 pins, 509 ps   pass
Sign-off setup slack (worst)              +0.488 ns       +0.704 ns        +0.789 ns
Sign-off hold slack (worst)               +0.086 ns       +0.084 ns        +0.105 ns
ECO buffers (load limit with margin)      none            64, 4 resized    55, 2 resized
Router violations after the ECO route     none run        27, then 0       24, then 0
Cells (no fill, no pads)                  55,331          not kept         55,873
Flow setup, ADC capture, slow corner      +0.018 ns       +0.018 ns        -0.003 ns
========================================  ==============  ===============  ================

.. [#] The group run's clocks item passed on the same capture leaves, so the slew item at the typical
   corner appears to be new in this version of sign-off (1.6d). That was not confirmed.

Sign-off ran ``--only slack,electrical,clocks,sdc,constrained,exceptions,parasitics,corners`` on
each layout, and on the last one every group passed once the two electrical rows were taken out of
the pending list.

Open
----

The flow's own timing puts the ADC capture setup at -0.003 ns at the slow corner, where sign-off
reads the same path with room to spare. The flow times scan shift with scan_en free, so it pads the
ADC inputs for a capture from the tester, and those delay cells sit on the functional setup path.
The two timers disagree by up to 0.8 ns on this path, and the reason was not traced.

The ECO's repair reports that neighbours switching could disturb four nets ahead of reset pins, the
worst the test_mode net from its pad (47 fF over about 600 um) by up to the full supply. No
sign-off check covers crosstalk glitches, and this estimate was not checked otherwise.
