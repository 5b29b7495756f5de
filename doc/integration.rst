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

The views for chip integration are the GDS with seal ring and fill, a LEF abstract,
Liberty at the slow, typical and fast corners, the final netlist, SPEF for each
corner and the constraints of both modes. ``make route gds`` builds the final
database, netlist, SPEF and GDS in ``build/srx_chip/final``, and the constraints
are ``constraints/func.sdc`` and ``constraints/shift.sdc``. A make target that
writes the LEF abstract and the Liberty views does not exist yet, so those views
are not delivered. The README says which build the figures come from and what is
still open.
