Combiner
========

The combiner ``combiner`` weights the two aligned, rotation-corrected soft symbols
of a pair by maximal ratio, requantizes the sum to the decoder's 4-bit soft values
and depunctures the rate-3/4 stream into rate-1/2 trellis steps. The reference
model is ``model/combiner.py``, and the RTL matches it bit for bit.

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
     - ``core_clk`` and the core datapath reset
   * - ``cfg_combiner``
     - in
     - Register ``COMBINER`` (below)
   * - ``pair_valid``
     - in
     - One pair, at least 24 cycles after the previous one
   * - ``pair_a_symbol``, ``pair_b_symbol``
     - in
     - Soft symbols of satellites A and B, I and Q in -31..+31
   * - ``pair_a_snr_code``, ``pair_b_snr_code``
     - in
     - SNR codes of the two symbols, 0 for no signal
   * - ``pair_data_start``
     - in
     - The pair is the first data symbol of a frame
   * - ``step_valid``
     - out
     - One trellis step
   * - ``step_soft0``, ``step_soft1``
     - out
     - Soft values -7..+7 of the 171 and the 133 coded bit
   * - ``step_erase0``, ``step_erase1``
     - out
     - The coded bit was punctured (its soft value is 0). Both together mark a
       step of a break (Breaks)
   * - ``step_frame_start``
     - out
     - The step carries the first data bit of a frame

.. list-table:: Register ``COMBINER`` (``cfg_combiner``)
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Reset
     - Function
   * - [1:0]
     - 0
     - 0 maximal ratio, 1 satellite A only, 2 satellite B only, 3 as 0
   * - [3:2]
     - 0
     - Soft-value gain: the weighted sum is divided by 64, 32, 16 or 8 before
       rounding
   * - [15:4]
     - 0
     - Not used

Weights
-------

The SNR code rises by one for each dB of Es/N0, so the ratio of the maximal-ratio
weights of two streams depends only on the difference d of their codes. The
weights are integers that add to 16. Stream A gets
round(16 r / (1 + r)) with r = 10^(d/10), and stream B gets the rest:

.. list-table::
   :header-rows: 1

   * - d = code A - code B
     - -14..-10
     - -9, -8
     - -7, -6
     - -5
     - -4, -3
     - -2
     - -1
     - 0
   * - weight A
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8

For positive d the weights of A and B are exchanged. A stream with code 0 gets
weight 0 and the other stream, if its code is not 0, gets 16. With both codes 0,
or in a single-stream mode with that stream's code 0, both weights are 0 and the
steps carry soft values 0. The weight ratio equals the ratio of the two Es/N0
values, which is the maximal-ratio rule when both demodulators hold the
constellation at the same amplitude.

Requantization
--------------

The weighted sums of I and of Q, wa x a + wb x b, lie within +-496 (10 bits). Each
is divided by 2^(6 - gain), rounded half away from zero and limited to +-7. With
gain 0 a clean symbol of amplitude 16 gives a soft value of 4, and full scale (31)
gives 7.

Depuncturing
------------

Data symbols alternate between two kinds, starting again with the even kind at
``pair_data_start``:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Carries
     - Steps (soft0, soft1)
   * - 2k
     - X1, Y1
     - (X1, Y1)
   * - 2k + 1
     - Y2, X3
     - (erased, Y2), then (X3, erased)

``step_frame_start`` is set on the step of the pair that had ``pair_data_start``.
Reset clears the phase, so the first pair after a reset is taken as an even one.

Breaks
------

A pair whose two weights are both 0 carries nothing that the decoder could use,
and in practice it means that no stream is both frame-locked and confirmed
(after a loss of lock, a fade of both satellites or a gap in the samples). The
combiner then stops: that pair and every later one give steps with both coded
bits erased, soft values 0 and no frame start, in the same number as their
normal steps, so the step count of a frame is kept. It resumes with the first
pair that has ``pair_data_start`` and a weight, so the decoder restarts at a
frame's first data bit with the puncturing in phase. A weighted pair in the
middle of a frame does not resume it.

Depuncturing never erases both bits of a step, so the decoder takes such a step
as a break. It mutes the bits that a break could falsify (see the decoder's
chapter). The combiner is stopped after reset and resumes with the first
frame.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action (cycle 0 has ``pair_valid``)
   * - 1
     - Weights and symbols registered
   * - 2
     - Weighted sums registered
   * - 3
     - Requantized, depunctured step on the outputs (``step_valid``)
   * - 11
     - Second step of an odd symbol

The combiner's share of the path from the deskew SRAM read to the decoder's
branch-metric register is exactly 3 cycles. Steps are at least 8 cycles apart,
because pairs are at least 24 cycles apart and the second step of a pair follows
its first by 8. An assertion checks that no pair arrives while a second step still
waits.

Every register has the asynchronous reset ``rst_n``. The unit has no clock gate.
Breaks add four flip-flops: the zero-weight flag of two pipeline stages, the
stopped state and the break flag of a waiting second step.

Verification
------------

``tests/units/combiner`` runs 4,000 pairs from ``tests/cases/combiner/generate.py``
in ten settings of ``cfg_combiner`` (every mode and every gain), with random
symbols, codes including 0 (3% each), frame starts every 96 pairs and at random,
and pairs 24 to 40 cycles apart. About a third of the steps are break steps. It
compares every step with the model and checks the 3-cycle latency and the 8-cycle
spacing. ``make unit-combiner`` runs it in Verilator and in the simulator that
``tools/`` names.
