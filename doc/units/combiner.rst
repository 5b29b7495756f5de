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

A misaligned pair (Misalignment detector) stops the combiner in the same way. So
do the four pairs without weight that the deskew buffer sends after it corrects
a slip (Slips at the frame end), and the 170 that it sends when the last tracked
stream is lost or a stream is placed behind the read position. Their 255 break
steps let the decoder send the bits that it holds ahead of its cut at once
(deskew buffer chapter, Pairs after the last stream is lost).

Depuncturing never erases both bits of a step, so the decoder takes such a step
as a break. It mutes the bits that a break could falsify (see the decoder's
chapter). The combiner is stopped after reset and resumes with the first
frame.

Misalignment detector
---------------------

When one satellite slips by a symbol while both keep frame lock, the deskew
buffer realigns it only at that satellite's next unique word. Until then the
two streams would be combined one symbol apart. The detector finds this from the
hard decisions (the signs of I and Q) and makes a break, so the frame ends early
with correct bytes and output resumes at the next frame start, after the
realignment.

The detector runs while the mode is maximal ratio and both SNR codes are 5 or more
(Es/N0 of 4 dB). It keeps two scores, one for B a symbol late against A and one
for A a symbol late against B. For each pair, both scores add 2 for every sign in
which A and B differ, and each subtracts 3 for every sign in which the late
stream differs from the previous symbol of the other one. A score is limited at
0 and starts again from 0 after a stop or a pair that is not checked. A pair at
which a score reaches 34 is taken as misaligned.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Streams
     - Signs A, B differ
     - Late stream differs from the previous symbol
     - Score drift a symbol
   * - Aligned, 4 dB
     - 11 %
     - 50 %
     - -2.5
   * - One symbol apart, 4 dB
     - 50 %
     - 11 %
     - +1.3
   * - One symbol apart, 12 dB
     - 50 %
     - 0.1 %
     - +2
   * - One stream noise only (a fade before its demodulator drops lock)
     - 50 %
     - 50 %
     - -1

Because a stream of noise moves the scores down, a fade or blockage still ends
through the demodulator's fade detector, and the other satellite goes on without
a break, unless the faded satellite comes back one symbol off while it kept frame
lock. Its unique word is then taken in the slip window, and the correction ends
the frame under way early, by its last 24 bytes. For the same reason, data that
repeats from symbol to symbol, where a one-symbol slip does no harm, never breaks
the stream.

The scores are a Markov chain, so the figures below are exact for independent
noise. They were checked against the model on generated pairs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - False break, both streams at 4 dB, codes 5
     - Mean time between breaks above 10^16 symbols (none in 20,000 pairs of
       the unit test)
   * - False break in the first 50 symbols of a fade
     - 7 x 10^-5 for each score
   * - Slip caught, 4 dB
     - Mean 26 symbols, later than 56 symbols with probability 2 x 10^-3
   * - Slip caught, 12 dB
     - Mean 18 symbols, later than 40 symbols with probability 3 x 10^-7

The decoder mutes the 192 steps (128 symbols) before a break. A slip caught
within 64 symbols leaves at least 96 correctly aligned steps between the cut and
the slip, which is what the traceback needs (decoder chapter, Traceback depth), so
it sends no wrong byte. The decoder's unit test checks this for misaligned
stretches of 57 to 64 symbols before a break.

Slips at the frame end
~~~~~~~~~~~~~~~~~~~~~~

The deskew buffer realigns a slipped stream at the step of its read position from
31 to 32, so the pairs are aligned again from the first data symbol of the next
frame. Every pair from the slip to the end of the frame holds the slipped stream
one symbol off. A score rises by at most 4 a pair, and on average the detector
needs 18 to 26 symbols to break. A slip in the last 20 to 30 data symbols of a
frame therefore often reaches the frame end without a break.

To cover it, the deskew buffer follows every slip correction with four pairs
without weight (symbols 0, SNR codes 0, no ``pair_data_start``), 24 cycles
apart, before the frame's first data pair. The combiner stops on the first of
them. A frame has an even number of data symbols, so the four pairs take the
even, odd, even and odd phase and give six break steps. The first data pair of
the new frame has weight and resumes the stream. The decoder mutes the 192 steps
before the first break step, which are the last 128 data symbols of the slipped
frame. If the detector has already stopped the combiner in that frame, the four
pairs change nothing at the output.

Six break steps are needed, not one. The encoder runs on across frames, and any
step inserted between two frames puts the decoder's trellis off the code. After
six break steps every state metric equals the best one, so the new frame starts
as it does after any other break. With one inserted break step the model decoded
the first byte of the next frame wrong (A one symbol early at the last data
position, 10 dB).

A slip is caught either by the detector, which is clean when it breaks within
64 symbols of the slip, or by the slip correction, which mutes the last 128
data symbols of the frame and is clean for a slip in the last 59. After a slip
of one satellite while both have frame lock, you receive the following:

* The slipped frame starts with ``out_sof`` as usual and ends early. Every byte
  that is sent is correct.
* If the detector has not broken in that frame, exactly its last 24 bytes
  (192 bits) are missing, so (N - 32) x 3 / 16 - 24 bytes are sent.
* If the detector broke at a pair of that frame, the frame ends at the 192nd
  step before the first break step, and the partial byte there is dropped. More
  than 24 bytes are then missing (25 to 28 in the runs below).
* No byte is sent after the cut until the next frame start.
* The next frame, whose unique word carried the correction, is sent whole from
  its first byte with ``out_sof``. ``DESKEW_STATUS.SLIP_A`` or ``SLIP_B`` is
  set.

The receiver model checks this with a slip at each of the last 30 data positions
of frame 3, each satellite one symbol late (a repeated symbol) and one symbol
early (a lost symbol), 1,056-symbol frames, A 100 symbols behind.

.. code-block:: none

   python3 model/receiver.py --frame 1056 --frames 6 --skew 100 --es-n0 10 --seed 1 --slip-sweep 30

.. list-table:: Slips in the last 30 data symbols (120 runs at each setting)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Setting
     - Runs with a wrong byte
     - Bytes sent of 192
     - Caught by the detector
   * - 10 dB
     - 0
     - 164 to 168
     - 52
   * - 6 dB, seed 2
     - 0
     - 165 to 168
     - 22

In every run the next frame was sent whole.

Some slips still send wrong bytes:

* Below code 5 on either stream the detector is off. A slip in the last 59 data
  symbols is muted by the slip correction, but an earlier one can send wrong
  bytes from the slip up to the cut at the frame end.
* A slip more than 59 symbols before the frame end that the detector catches
  only after more than 64 symbols (at 4 dB it is later than 56 symbols with
  probability 2 x 10^-3).
* A slip of a satellite that is decoded alone (the other one is not tracked or
  the mode selects one satellite). The detector needs both satellites, so only
  the slip correction acts, and a slip more than 59 data symbols before the
  frame end can send wrong bytes ahead of the cut. With A alone at 14 dB the
  model's slip sweep over the last 59 data symbols (``--frame 544 --es-n0 14
  --combiner 1 --slip-sweep 59``, otherwise as above) sent no wrong byte in any
  of the 118 slips of A, late and early, and every next frame was whole.

The slip pairs also come when the slipped stream carries no weight, for example
in a single-satellite mode that uses the other one. They then cost the last 24
bytes of a correct frame.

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
stopped state and the break flag of a waiting second step. The misalignment
detector adds 18: two 6-bit scores, the previous signs of A and B, the check
enable and the misaligned flag. It works in cycles 1 and 2, so the latency is
unchanged.

Synthesis onto the slow SG13G2 library gives 1,048 cells (13,856 um2, 100
flip-flops), against 894 cells (11,660 um2, 82 flip-flops) without the detector.

Verification
------------

``tests/units/combiner`` runs the pairs from ``tests/cases/combiner/generate.py``,
24 to 40 cycles apart. It compares every step with the model and checks the
3-cycle latency and the 8-cycle spacing. The blocks are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Block
     - Pairs
   * - Random
     - 400 for each of ten settings of ``cfg_combiner`` (every mode and every
       gain), random symbols, codes including 0 (3 % each), frame starts every
       96 pairs and at random
   * - Aligned
     - 384 in three settings, one QPSK stream seen by A and B at 0 to 14 dB
   * - Slips
     - A late early in a frame and B early at 12 dB, B late near the end of a
       frame at 6 dB, A early near the end at 4 dB, each with one break, and A
       late 10 symbols and B early 4 symbols before the frame end (10 and 6 dB),
       realigned before the limit. Each slip is followed by the deskew buffer's
       four pairs without weight, which must give six break steps just before
       the realigned frame start
   * - Fade
     - 50 pairs in which B is noise at full weight, with no break
   * - False breaks
     - 20,000 aligned pairs at 4 dB with codes 5, with no break

``generate.py --rate N`` also counts the false breaks of the model in N aligned
pairs at 2, 3 and 4 dB. ``make unit-combiner`` runs it in Verilator and in the simulator that
``tools/`` names.
