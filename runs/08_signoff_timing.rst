Sign-off of the timing groups
=============================

``make signoff-timing`` runs sign-off's slack, electrical, clocks, sdc, constrained and exceptions
checks on the final DEF. It took four layouts to pass.

Reading the layout
------------------

The first run could not read the DEF: sign-off reads the kit's cell LEFs and the SRAMs', but not
the pads' or the bond pads' for a routed layout. The configuration now lists them under
``[platform]``, with the technology and cell LEFs first. The output pads drive the board's 10 pF,
over their Liberty limit of 2.1 pF, so their ``pad`` pins are listed under
``[[timing.macro_pin]]``; electrical then passed all 19 items.

Port budgets
------------

The functional SDC first took its port delays from the mean clock arrival at the registers (the
reference pin that sign-off's at_mean_arrival procedure adds). The ports are timed against the pin, so that moved every
budget by the tree's latency and failed the sdc check:

::

   fail input_delay/func: adc_a[0], adc_a[1], adc_a[2] and 17 more: [3.793, 12.79] ns against
        the pin edge at slow_1p08V_125C (min at most 2, max at least 11)

The delays are back to plain ``-clock`` at the pin. In scan shift the output budget also covered
``out_clk``, which then carries ``core_clk`` through the output clock's mux, and it failed by
1.48 ns with the 10 pF load. ``shift.sdc`` now creates ``out_clk`` as a clock on its port, with the
12 ns setup uncertainty that the limits give it in that mode, and times only the data outputs.

Shift mode and the divider
--------------------------

With the budgets at the pin, shift mode failed hold and removal on 999 to 1,784 endpoints, which
the clock tree record treats: the later stages now time both modes. The next run failed one clock
item:

::

   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.5009 ns (at most 1.5),
        u_core.u_clock_reset.divider_count[2]$_DFF_PP0_/CLK at 1.044, mean 2.545

The tree feeds the divider register from near its root. The clock tree stage now puts a delay cell
(``sg13g2_dlygate4sd3_1``, kept untouched by repairs) in front of each divider register's clock pin.

=========================================  ======================================================
Run                                        Result
=========================================  ======================================================
Pads not in the views                      all six groups could not run
Budgets from the mean arrival              sdc 18 of 22; shift output out_clk -1.48 ns
Budgets at the pin, functional repair      slack 36 of 42: shift hold -1.77 ns, removal -1.02 ns
Both modes repaired                        clocks 15 of 16: divider 1.501 ns from the mean
Divider clock delayed                      all pass: setup +0.723 ns, hold +0.054 ns
=========================================  ======================================================

Whole run
---------

The first whole run (``make signoff``) on that layout passed lock, design, size, structure,
placement, antenna, grid, parasitics, electrical, slack, corners, equiv, macros, clocks,
constrained, sdc, exceptions, power and ir. Routing failed one item:

::

   fail top_layer: 38 nets above Metal5: adc_a[0] on TopMetal2 at 105.000 1839.000 um, ...

Those are the ports, which the pad ring put on the bond pads' TopMetal2. The final stage now moves
each signal port to its pad cell's terminal on Metal5. The run also showed the rtl check failing on
139 registers, because the RTL had changed after the layout's synthesis, and ``make image-routed``
had rebuilt the layout from the new RTL while sign-off read it, so the run was stopped before its
decks ended and started again on a fresh layout.

On the second whole run, with the ports on Metal5 and the current RTL, routing passed 5 of 5, and
so did rtl (7 of 7), bench, coverage, equiv and every timing group. Crossings failed with 397
crossings that have no ``[[crossing]]`` entry; those describe the design's synchronizers, FIFOs and
handshakes and are listed as open. LVS passed 25 of 25, power, ir, gatesim and mutants passed. The
decks found two faults of the layout stream and the floorplan, listed as open:

=======================  ==================================================================
Rule                     Finding
=======================  ==================================================================
NW.b1 (516 markers)      the stacked SRAMs abut, and their wells stand under 1.8 um apart
M1.j, M2.j               global Metal1 density 31.7% and Metal2 27.9%, at least 35%
M1Fil.h to M5Fil.h       40 windows of 800 um under the local minimum, over the SRAM strips
=======================  ==================================================================

The fill of ``scripts/make_gds.py`` keeps out of every macro on every layer and 1 um from all
other metal; it needs Metal5 over the SRAMs and denser tiles in the channels.

Sign-off's setup slack (+0.72 ns) is better than the flow's own extracted figure (+0.14 ns after the
routed repair); its hold slack (+0.054 ns) matches the flow's within 2 ps. The run takes about two
minutes.
