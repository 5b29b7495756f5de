Clock trees and repair in both modes
====================================

The clock tree stage (``flow/6_cts.tcl``) builds the trees of ``core_clk``, ``adc_clk``,
``ring_clk`` and ``out_div_clk`` at once, with leaf clusters of at most 8 sinks for the library's
fanout limit and a skew bound of 0.5 ns. At a bound of 150 ps the tree builder reported that it
keeps 413 ps in reserve for legalizing and routing and that about 461 ps would leave room, so the
bound is 0.5 ns. A first run with a 60 um cluster diameter and 150 ps gave 1,977 clock buffers and 15 levels for
the same result, so the diameter was dropped. Nine in ten registers of the core tree arrive
within 0.22 ns of each other (2.57 to 2.79 ns at the slow corner on global-route wires); the
reported skew of 1.26 ns is the divider register, which the tree reaches 1.4 ns early. The SRAM
clock pins arrive 0.2 to 0.4 ns before the registers that capture their read data, which helps
the read path, and hold repair covers their inputs.

Functional mode alone
---------------------

The first stages timed the functional mode only, at the slow and fast corners. The sign-off run
of the timing groups then failed hold in scan shift by 1.77 ns on 999 endpoints:

::

   fail hold/shift/slow_1p08V_125C: -1.7656 ns (at least 0), adc_b[9] to
        u_core.u_adc_frontend.capture_b[9]$_DFF_PP0_/D; 999 of 21842 endpoints miss
   fail removal/shift/slow_1p08V_125C: -1.0229 ns (at least 0), rst_n to
        u_core.u_clock_reset.u_reset_core_reg.u_sync.sync_first$_DFF_PN0_/RESET_B

In shift mode the clock muxes pass ``core_clk`` to every register, and the tester's inputs have a
minimum delay of 0 at the pin, so every input path needs the tree's latency in delay, and the
capture paths between the former domains see the difference between the trees. The stages from
the tree on now read both SDC files as modes (``read_sdc -mode``) and time four scenes, so the
tree is balanced across the muxes and hold repair sees shift mode too. This took 560 hold buffers
in place of the 288 of the functional mode alone.

A scan link from the divider register to the next flop of its chain ran through the divided
clock's net, which repairs leave alone, and failed hold by 0.64 ns. The stage gives such a link a
buffer of its own after the tree.

Routed repair
-------------

With both modes repaired, the extracted layout missed setup by 0.27 ns on the ADC inputs: hold
repair for shift mode had put six delay cells behind each ADC pad, and the functional setup of
the same path has only 4 ns for the pad and its wire. The routed repair stage (``flow/eco.tcl``)
trades the two on extracted wires and brings setup to +0.02 ns with hold at +0.05 ns. Its repair
of limits stops with an internal error on this layout, so it runs without it (the tool's part is
in ``tools/pnr_hooks.tcl``); the only pins at their limits are the pads' own, which sign-off judges
by the board load.

=================================  =========  =========  =========  =========
Stage (slow / fast corner)         Setup      Hold       Setup      Hold
                                   func (ns)  func (ns)  shift      shift
=================================  =========  =========  =========  =========
Tree, functional mode only         +0.856     +0.100     not timed  -1.77
Tree, both modes                   +0.199     +0.100     +15.38     +0.100
Global route, both modes           +0.792     +0.101     +15.35     +0.101
Extracted, before routed repair    -0.266     +0.046     +15.37     +0.046
Extracted, after routed repair     +0.022     +0.052
=================================  =========  =========  =========  =========

Hold is the worse of the two corners. Not checked here: the ADC capture path keeps almost no
setup margin, so a tree with less latency at the ADC capture registers would serve both modes
better than more delay cells.
