ADC front end
=============

The front end ``adc_frontend`` runs on ``adc_clk`` (59.04 MHz). It captures the two
10-bit tuner channels at the pads, mixes each from the IF at fs/4 to complex
baseband, decimates by 9 with a third-order CIC filter and delivers 12-bit I/Q
samples at 6.56 MS/s, four samples a symbol. Each channel has its own
``cic_decimator``. The reference model is ``model/adc_frontend.py``, and the RTL
matches it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - ``adc_clk`` and the front-end reset
   * - ``adc_a``, ``adc_b``
     - in
     - Raw pad inputs of channels A and B, registered at once
   * - ``cfg_adc_twos``
     - in
     - 1 for two's complement codes, 0 for offset binary (``FE_CONFIG.ADC_TWOS``)
   * - ``cfg_invert_a``, ``cfg_invert_b``
     - in
     - Spectral inversion of a channel, which negates its Q (``FE_CONFIG.INVERT_A``, ``INVERT_B``)
   * - ``sample_a_valid``, ``sample_b_valid``
     - out
     - One-cycle pulse every 9 cycles, on both channels in the same cycle
   * - ``sample_a``, ``sample_b``
     - out
     - ``sample_t``, 12-bit signed I and Q, valid with the pulse and held until the next

The settings are static. You must change them only while ``rst_n`` is low, which
the register ``FE_CONFIG`` enforces by accepting writes only while
``CTRL.FE_RESET`` is set.

Processing
----------

The capture registers take ``adc_a`` and ``adc_b`` at every edge with no logic in
front of them, so they can be placed next to the west pads. Behind them the pipeline
is fixed and needs no schedule:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action for ADC sample n (presented before edge n + 1, counted from reset)
   * - n + 1
     - Capture register
   * - n + 2
     - Conversion to signed and mix by sign and swap: I is x, 0, -x, 0 and Q is
       0, -x, 0, x for n mod 4 = 0, 1, 2, 3. Inversion negates Q.
   * - n + 3
     - Three chained integrators, 20 bits, wrapping
   * - n + 4
     - For n mod 9 = 8 only: three chained combs, rounding to 12 bits, output register
       and valid pulse

The first captured sample after reset has index 0, so the decimation phase is
fixed by the reset. The output for the nine samples ending with sample n is valid
in the cycle after edge n + 4, which is a latency of four ``adc_clk`` cycles from
the capture of the last sample.

Word widths
-----------

The mixed value needs 11 bits, because -(-512) is 512. A CIC of three stages and a
decimation of 9 has a DC gain of 9^3 = 729, so a register of 11 + log2(729) = 20.5
bits would hold every value. Twenty bits are enough because the mixer sets every
second input of each component to zero, so the largest comb output is
512 x 365 = 186,880, which fits 19 bits and sign. The integrators wrap, and the
combs undo the wrap. The output is the comb value plus 64, shifted right by 7. Its
largest magnitude is 1,460, so it needs no saturation and a 12-bit word keeps
about 1.5 bits of headroom for a stronger signal than the -3 dBFS maximum. A
signal at -20 dBFS still spans about 150 LSB at the output.

Filter choice
-------------

The signal occupies +-1.107 MHz at baseband (1.64 Msym/s with roll-off 0.35). The
model prints the figures that justify a plain CIC of three stages:

.. code-block:: none

   python3 model/adc_frontend.py --report

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Droop at the band edge (1.107 MHz)
     - -1.22 dB
   * - Worst alias attenuation over the signal band (bands at k x 6.56 MHz)
     - 42.4 dB
   * - White noise folded into the band, relative to the band's own
     - -50.0 dB
   * - Attenuation of the fs/2 image of the real IF
     - 57.3 dB at least

The tuner delivers noise and the wanted channel only, so the folded noise is what
alias rejection must keep small, and -50 dB leaves the Es/N0 untouched. The image
of the real IF at fs/2 lands at 3.28 MHz after decimation, outside the signal band,
and the matched filter removes what the CIC leaves of it. The droop is not
corrected here. The demodulator's matched filter divides the root-raised-cosine
response by the CIC response over the passband, which raises the ISI-limited MER
from 32.0 dB to 41.2 dB (demodulator unit documentation). A separate
compensation filter would cost multipliers for no further gain.

Reset
-----

Every register has the asynchronous reset ``rst_n``. During reset the capture
registers hold 0 and the mixer outputs zero, so the integrators start clean, and
the valid pulses stay low. The first valid pulse follows the twelfth edge out of
reset. A front-end reset alone restarts the decimation phase, so the
demodulators see a gap and a phase jump in their sample stream, which they treat
like a short blockage.

Verification
------------

The testbench ``tests/units/adc_frontend/tb_adc_frontend.sv`` streams the codes of
three cases from ``tests/cases/adc_frontend`` and compares every output with the
model. Case 0 has offset binary codes at -3 dBFS (+20 kHz) on A and -20 dBFS
(-20 kHz) on B. Case 1 has two's complement codes with A inverted. Case 2 has
random full-range codes on A and, on B, the pattern that gives the largest output.
The generator ``tests/cases/adc_frontend/generate.py`` writes the cases.

``make unit-adc_frontend`` runs the testbench in Verilator and in the simulator
that ``tools/`` names. Both runs print ``PASS: adc_frontend`` for 7,200 outputs.
