Receiver chain model
====================

The chain model ``model/receiver.py`` connects the unit models in the order of
the chip and runs them on a signal from the transmitter model
``model/transmitter.py``. For every run it gives the decoded bytes as they leave
the output pins, the byte index of each frame start, and, on request, a trace of
every unit. It compares the bytes with the transmitted data and fails on any
error after frame lock. You use it to check that the units work together, and
its traces give expected values for chip-level tests.

Transmitter
-----------

The transmitter follows the received signal of the interface description
(Interface, Received signal) exactly:

* random data bytes, sent most significant bit first
* K = 7, rate 1/2 code with generators 171 and 133, never terminated
* rate 3/4 puncturing X1 Y1 Y2 X3, restarting at each frame's first data symbol
* 32-symbol unique word from ``0xC3406A1A`` and ``0xEEC4E799``, then N - 32
  data symbols
* QPSK, I the first coded bit, bit 0 sent as +1

Its encoder is written afresh from the interface description, not taken from the
decoder model, so a shared misreading of the code would show up as errors. The
analog part (root-raised-cosine pulses with roll-off 0.35 at 36 samples a symbol,
IF at fs/4, white noise, 10-bit offset-binary codes) comes from ``model/channel.py``.

Both satellites carry the same symbols. The satellite with the larger delay
receives first the random symbols that the transmission would have sent before,
and the other one receives random symbols after the end, so both channels are
equally long. Each satellite gets its own conditions:

.. list-table::
   :header-rows: 1

   * - Setting
     - Satellite A
     - Satellite B
   * - Level
     - -8 dBFS
     - -13 dBFS
   * - Carrier offset
     - +12 kHz
     - -17 kHz
   * - Timing and carrier phase
     - random from the seed
     - random from the seed
   * - Delay
     - ``--skew`` if positive
     - minus ``--skew`` if negative
   * - Es/N0
     - ``--es-n0``
     - ``--es-n0-b``, else ``--es-n0``

The skew is the delay of A minus the delay of B, the sign convention of the SKEW
register.

Chain and timeline
------------------

The units run on one timeline counted in core cycles, so the deskew buffer and
the output port, whose models are cycle accurate, see their inputs in a realistic
order and spacing. The table gives the model used for each unit and the cycle at
which its output enters the timeline.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Model
     - Timing in the chain
   * - ADC front end
     - ``adc_frontend.frontend``, bit accurate, per channel
     - Sample n at 18 (n + 1) core cycles
   * - Sample FIFO
     - Not modelled
     - Fixed 4 cycles, never full
   * - Demodulator
     - ``demodulator.Demodulator``, bit accurate, per satellite
     - 13 cycles after the sample that completes the symbol
   * - Frame synchronizer
     - ``frame_sync.FrameSync``, per satellite
     - 34 cycles after the symbol
   * - Deskew buffer
     - ``deskew.Deskew``, cycle accurate
     - Called every core cycle
   * - Combiner
     - ``combiner.Combiner``
     - Steps 3 cycles after the pair, the second step of an odd symbol 8 later
   * - Viterbi decoder
     - ``viterbi.Decoder``, bit exact with its block schedule
     - A block's 256 bits leave one every 2 cycles, from 354 cycles after the step
       that starts its traceback
   * - Output port
     - ``out_port.OutPort``, cycle accurate, ``clk_out_div`` phase 3
     - Called every core cycle, bytes rebuilt from the pins

Every register keeps its reset value apart from FRAME_LENGTH (``--frame``) and
COMBINER (``--combiner``). The wiring follows the core: the frame synchronizer
takes the AND of carrier and timing lock as ``demod_lock``, and ``stream_lock``
of the output port is the OR of the two frame locks.

What the model abstracts
~~~~~~~~~~~~~~~~~~~~~~~~

The values of every symbol, SNR code, lock flag, pair, trellis step and decoded
bit are those of the unit models. Only the following is simplified.

* ``adc_clk`` is exactly half of ``core_clk``. With ``--adc-ppm`` the sample
  spacing in core cycles changes by that amount, but it stays regular.
* The sample FIFOs are a fixed delay. Overflow, the resets and the clock crossing
  are not modelled.
* The demodulator's 16-step schedule is not modelled. A symbol enters the
  timeline at a fixed offset from the sample that completes it. The chain notes
  that sample through a subclass of the demodulator model that only records it.
* The frame synchronizer's serial correlator is a fixed 34-cycle delay.
* The decoder's step queue, trellis cycles and traceback schedule are not
  modelled. The decoded bits are those of the model, and their timing on
  ``bit_valid`` is the nominal burst of the traceback, with no stall.
* The register ring, resets, memory self-test, scan and clock gates are outside
  the model.

Running it
----------

A run of six 1,056-symbol frames takes about 4 s, and twelve take about 8 s:

.. code-block:: none

   python3 model/receiver.py --frame 1056 --frames 6 --skew 100 --es-n0 10 --seed 1

The run prints each stage as it finishes, then the frame-lock changes of each
stream, the number of decoded bytes, the transmitted byte that the first decoded
byte matches, and the number of byte errors after lock. It exits with 1 on any
byte error, misplaced frame start or output overflow, or when no frame-aligned
byte was decoded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Meaning
   * - ``--frame``, ``--frames``
     - Frame length N and the number of frames sent
   * - ``--skew``
     - Delay of A minus delay of B, symbols
   * - ``--es-n0``, ``--es-n0-b``
     - Es/N0 of both satellites, or of B alone, dB
   * - ``--seed``
     - Data, noise, timing and phase
   * - ``--block``, ``--block-first``, ``--block-length``
     - Remove the signal of satellite ``a`` or ``b`` over a stretch, in symbols at
       the receiver. The noise continues.
   * - ``--silent``
     - The blocked tuner also delivers no noise (mid-scale codes)
   * - ``--adc-ppm``
     - ``adc_clk`` fast against ``core_clk`` by this amount
   * - ``--timing-ppm``
     - Symbol clock of A fast against ``adc_clk`` by this amount, B slow by the same
   * - ``--slip``, ``--slip-at``
     - Satellite ``a`` or ``b`` repeats one symbol at that receiver symbol time,
       so it arrives one symbol later from then on
   * - ``--slip-earlier``
     - The slip drops a symbol instead, so the satellite arrives one symbol earlier
   * - ``--combiner``
     - COMBINER register value
   * - ``--trace``
     - Folder for the unit traces
   * - ``--flip-expected``
     - Invert one expected byte, to see the check fail

The decoded bytes are compared with the transmitted ones frame by frame, from
one frame start on the pins to the next. The first decoded frame is matched
against every transmitted frame, and each later one against the next two. A
frame longer than a frame's bytes counts as a misplaced frame start. A frame cut
short by a break is allowed and counted, and so is a frame lost after one.

The test ``tests/units/receiver/run.sh`` runs two cases and fails on any byte
error. Options that you add are passed on to both, so
``tests/units/receiver/run.sh --flip-expected 500`` must fail in both cases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - What it shows
   * - ``diversity``
     - Both satellites at 10 dB, A 100 symbols behind
   * - ``blockage_a``
     - Twelve frames, A (the trailing stream, which paces the reader) silent for
       5,000 symbols from symbol 3,300. A loses frame lock, B carries the output
       alone and A is placed again after it relocks.

Traces
~~~~~~

With ``--trace`` every unit writes a text file, one row per output and the
columns named in its first line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Columns
   * - ``frontend_a``, ``frontend_b``
     - I and Q of each 12-bit sample
   * - ``demodulator_a``, ``_b``
     - Sample index, I, Q, SNR code, carrier lock, timing lock
   * - ``frame_sync_a``, ``_b``
     - Cycle, I, Q, SNR code, frame position, UW end, frame lock, rotation,
       confirmed
   * - ``deskew``
     - Cycle, both symbols, both SNR codes, data start
   * - ``combiner``
     - Cycle, soft values, erasures, frame start
   * - ``viterbi``
     - Cycle, bit, frame start
   * - ``out_port``
     - Every ``clk_out_div`` edge: cycle, data, valid, sof, lock as sampled

Results
-------

All runs below use 1,056-symbol frames and seed 1 unless the table says
otherwise. The demodulators lock within frame 0, the unique word of frame 1
starts the verification and that of frame 2 gives frame lock, so the decoded
stream begins with transmitted byte 384, the first byte of frame 2. The last
decoder block of a run has no successor for its traceback, which leaves 736 of
the 768 bytes of frames 2 to 5 in a six-frame run.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Run
     - Bytes, errors
     - Notes
   * - Both at 10 dB, skew +100
     - 736, 0
     - SKEW 100, 3,994 pairs with both weights, 95 with B alone before A was
       placed
   * - Skew -100, seeds 2 and 3
     - 736, 0 each
     -
   * - Skew +120, seeds 4 and 5
     - 736, 0 each
     -
   * - Both at 6 dB
     - 736, 0
     - SNR code 7 on both
   * - ``--adc-ppm 200 --timing-ppm 200``
     - 736, 0
     - SKEW 98 at the end (the streams drift apart)
   * - ``--adc-ppm -200 --timing-ppm -200 --skew -100 --seed 7``
     - 736, 0
     - SKEW -98
   * - N = 288, 8 frames, skew -60
     - 206, 0
     - B gains frame lock a frame after A and is placed 60 symbols behind
       it, after 58 data symbols of frame 3. Frame 2 loses its last 12 bits
       (46 bytes sent), frame 3 is not sent, and frame 4 on are whole
   * - A silent, 5,000 symbols, 12 frames (``blockage_a``)
     - 1,888, 0
     - A lost frame lock at symbol 7,528 and regained it at 9,639. B alone for
       5,963 pairs.
   * - B silent, 1,000 symbols from 3,300
     - 736, 0
     - A alone for 1,671 pairs, B kept frame lock
   * - A blocked with noise, 1,000 symbols from 3,300
     - 736, 39
     - Errors at transmitted symbols 3,232 to 3,434
   * - B blocked with noise, 1,000 symbols from 3,300
     - 736, 46
     - Errors at transmitted symbols 3,328 to 3,568
   * - A blocked with noise, 5,000 symbols, 12 frames
     - 1,888, 33
     - Errors at transmitted symbols 3,242 to 3,424
   * - A alone (``--combiner 1``) at 7 dB, 60 frames, seeds 11 to 14
     - 43,648, 5
     - 0, 5, 0 and 0 errors in the four runs
   * - A alone at 6 dB, 60 frames, seeds 11 to 14
     - 43,622, 86
     - 17 to 30 errors a run, and one frame lost after a break in seed 14

The output byte FIFO never held more than one byte, because the decoder's bursts
(a bit every 2 cycles) match the drain rate of the bus.

The stream without delay counts one missed unique word at the end of every run.
Its channel carries random symbols after the last frame, so the flywheel finds no
unique word where the next frame would start.

Known limits
------------

A blockage in which the tuner noise continues costs byte errors although the
other satellite is clean. The demodulator decides lock and SNR code once every
256-symbol window and drops carrier lock at the end of the first window that is
all noise. Until then the blocked stream keeps its last SNR code, and the
combiner adds its noise with the same weight as the clean stream, which leaves
an Es/N0 of about 0 dB at the decoder. Between 256 and 512 symbols are affected
at each blockage onset. The deskew buffer's own test assumes that the weight
falls at the first blocked symbol. The silent blockage avoids the problem only
because the blocked stream's symbols are then close to 0.

After a blockage with noise the demodulator can come back two or three symbols
off its count, outside the frame synchronizer's one-symbol slip window. The
stream then keeps frame lock with zero weight until four unique words have been
missed and it has acquired again, about six frames in all. In the 1,000-symbol
run on A it kept zero weight to the end of the run.
