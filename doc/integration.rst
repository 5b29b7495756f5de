Integration notes
=================

These notes are for the board and system designer who uses Embrune-SRX, and for
the chip integrator who takes its views.

Bringing the chip up
--------------------

1. Apply the core supply (1.2 V) and the I/O supply (3.3 V) and start
   ``core_clk`` and ``ring_clk``. ``adc_clk`` may start later.
2. Hold ``rst_n`` low for at least 400 ns, then release it. Tie ``test_mode`` and
   ``scan_en`` low.
3. Read ``CHIP_ID`` (0x5352) over the ring to check the connection.
4. If your tuner's converter sends two's complement samples, or a channel's
   spectrum is inverted, set ``CTRL.FE_RESET``, write ``FE_CONFIG``, and clear
   ``CTRL.FE_RESET``.
5. If your broadcast uses another frame length, set ``CTRL.DP_RESET``, write
   ``FRAME_LENGTH``, and clear ``CTRL.DP_RESET``.
6. Enable the interrupts that you need in ``IRQ_ENABLE``. ``LOCK_A_CHANGE`` and
   ``LOCK_B_CHANGE`` tell you when a satellite is gained or lost.

The defaults of every other register acquire the specified signal. Decoded bytes
appear on the output port with the first complete frame after frame lock.

Board
-----

* Route ``adc_a``, ``adc_b`` and ``adc_clk`` as one bus from the tuner. The pads
  follow the tuner's pin order counterclockwise from the north side, so the
  traces need not cross (:doc:`pinout`).
* The ADC bus must be valid at the pins from 11.0 ns after a rising edge of
  ``adc_clk`` until 2.0 ns after the next one.
* Capture ``out_data``, ``out_valid``, ``out_sof`` and ``out_lock`` at the rising
  edge of ``out_clk``. The chip changes them after that edge, so a value that
  you capture was launched one period earlier.
* Loads of up to 10 pF are allowed on every output.

Hand-off views
--------------

``make handoff`` gathers the views of the finished chip for the board and
package into ``build/handoff`` (set ``HANDOFF_DIR`` to write them elsewhere). It
builds the final layout and the GDS first if they are out of date, and then
takes a few seconds. Every view comes from the same routed database, and
``manifest.txt`` in the folder lists each file with its source, corner and
SHA-256 checksum. The manifest is generated, so do not edit it.

================================  ======================================  ==========
File                              View                                    Corner
================================  ======================================  ==========
``srx_chip.gds``                  layout with seal ring and fill          none
``srx_chip.lef``                  abstract of the die with its bond pads  none
``srx_chip.v``                    final netlist                           none
``srx_chip_pg.v``                 final netlist with supply connections   none
``srx_chip.spef``                 extracted parasitics                    nominal RC
``srx_chip_slow_1p08V_125C.lib``  timing model, functional mode           slow
``srx_chip_typ_1p20V_25C.lib``    timing model, functional mode           typical
``srx_chip_fast_1p32V_m40C.lib``  timing model, functional mode           fast
``sdc/func.sdc``                  functional constraints                  all
``sdc/shift.sdc``                 scan shift constraints                  all
``sdc/board.sdc``                 board drivers, loads and derates        all
``model_sdc/``                    constraints of the timing models        all
``manifest.txt``                  sources and checksums of the views      none
================================  ======================================  ==========

The three corners are those of the sign-off runs.

========  ===========  ==========  ===========  ==========================
Corner    Core supply  I/O supply  Temperature  Libraries
========  ===========  ==========  ===========  ==========================
slow      1.08 V       3.0 V       125 °C       kit's slow cells, pads and
                                                SRAMs
typical   1.20 V       3.3 V       25 °C        kit's typical cells, pads
                                                and SRAMs
fast      1.32 V       3.6 V       -40 °C       kit's fast cells and pads,
                                                SRAMs at -55 °C
========  ===========  ==========  ===========  ==========================

Every library is the kit's own characterization, the SRAMs' typical view
included, so no corner is scaled from another.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is the one that sign-off checks. The LEF abstract has the size of the
die, 2798 um by 2798 um with the seal ring, and its pins are the 70 um bond
pads on TopMetal2. Each of the 38 signal ports has one bond pad, and the
supplies have several each (``VDD`` and ``VSS`` six, ``IOVDD`` and ``IOVSS``
four), written as separate ports of one pin, so you must bond every one of
them. Every metal layer is blocked over the whole die, since nothing is routed
across it. The blockage on TopMetal2 also covers the bond pads, which the
abstract writer does not cut out of it.

Netlists and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``srx_chip.v`` is the netlist as the layout flow wrote it, with fill cells and
bond pads and without supply ports. ``srx_chip_pg.v`` has the same instances
with the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` and every supply
pin connected, for layout-versus-schematic and power-aware simulation.

The constraints are copies of the files that sign-off reads, not a rewrite by
the timing tool, whose ``write_sdc`` leaves out loads and transitions. Keep the
three files in one folder, because ``func.sdc`` and ``shift.sdc`` source
``board.sdc`` from their own folder. The clocks are ideal in the files, so
propagate them (``set_propagated_clock [all_clocks]``) when you time the
routed netlist with the SPEF.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one cell, ``srx_chip``, timed in functional mode on
the extracted layout. Each corner is written in a session of its own, since a
session with several corners loaded gave the fast model the slow minimum
periods. The models are written from ``model_sdc/``, which is the functional
constraints with the board's driving cell and derates commented out. You
therefore add your own board driver and on-chip variation margin, and the
models carry neither twice. Each output arc appears twice: the group with
``sdf_cond`` holds the early delays and the other the late ones. Checked
against timing of the flat layout at the slow and fast corners, the models'
input checks and output times agreed within 10 ps.

The models do not hold:

* An arc from ``core_clk`` to ``out_clk``. The forwarded clock is a clock path
  to a port, and the model writer gives no arc for it. The output flags and
  ``out_data`` have arcs from ``core_clk``, and ``manifest.txt`` gives, for
  each corner, the delay from ``core_clk`` to the ``out_clk`` pad. Set it as
  the source latency of the ``out_clk`` clock that you create at the model's
  pin.
* The I/O supply voltage. ``voltage_map`` gives ``IOVDD`` the core voltage of
  the corner; the pads run at the I/O supply in the corner table.
* Any timing of scan shift. ``scan_en`` and ``test_mode`` have no arcs, since
  functional mode holds them low.
* Power. The models have no leakage or switching energy; the power figures are
  in :doc:`power`.
* The die area. ``area`` is the sum of the cells' areas (4.90 mm2); the die is
  7.83 mm2.

Note that the outputs' ``max_capacitance`` is the output pad's own Liberty
limit (2.1 pF at the slow corner), below the 10 pF that the board may load. The
pads' delay tables reach beyond 10 pF, and sign-off times the outputs at
10 pF, so you can waive that limit as sign-off does.

Estimates
~~~~~~~~~

The extraction rules of the kit hold one set of nominal values, so there is a
single SPEF, and every timing model uses it. Sign-off instead scales the
extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast
corner. Against those, the slow model gives output times about 0.3 ns early,
and the fast model gives early output times about 0.1 ns late, so keep that
much margin on the board's setup and hold budgets. The worst internal slacks
in ``manifest.txt`` are of the same nominal timing and are not sign-off
figures; the README gives those.
