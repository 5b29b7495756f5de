Viterbi decoder
===============

The decoder ``viterbi`` decodes the depunctured rate-1/2 stream of the K = 7
convolutional code with generators 171 and 133 (octal), the first coded bit from
171. It takes one trellis step from the combiner at a time, updates the 64 state
metrics with ``ACS_UNITS`` add-compare-select units, stores one 64-bit decision word
a step in two 256x64 SRAMs and traces back in blocks of 256 steps. Decoded bits leave
oldest first on ``bit_valid`` and ``bit_data``. The reference model is
``model/viterbi.py``, and the RTL matches it bit for bit.

The generator's bit i, counted from the most significant of its seven bits,
multiplies the input bit delayed by i steps. The trellis state holds the last six
input bits with the newest in bit 0, so a step moves from state p to
state ((p << 1) | u) mod 64.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the core datapath reset
   * - ``test_mode``
     - in
     - Opens every clock gate (scan)
   * - ``step_valid``
     - in
     - One trellis step, at least 8 cycles after the previous one
   * - ``step_soft0``, ``step_soft1``
     - in
     - Soft values -7..+7 of the 171 and the 133 coded bit, positive for bit 0
   * - ``step_erase0``, ``step_erase1``
     - in
     - Erasure of the coded bit (its soft value is then ignored). Both together
       mark a step of a break in the stream
   * - ``step_frame_start``
     - in
     - The step carries the first data bit of a frame
   * - ``bit_valid``, ``bit_data``
     - out
     - One decoded bit, in transmission order
   * - ``bit_frame_start``
     - out
     - With the decoded bit of the step that had ``step_frame_start``
   * - ``status_decoder``
     - out
     - Trellis steps completed since reset, wrapping at 65,536 (``DECODER_STATUS``)
   * - ``bist``, ``bist_rst_n``, ``bist_fail[1:0]``
     - in, in, out
     - Self-test port of traceback SRAMs 0 and 1, with their fail flags

.. list-table:: Parameters
   :header-rows: 1
   :widths: 22 10 68

   * - Parameter
     - Default
     - Meaning
   * - ``ACS_UNITS``
     - 16
     - 8, 16 or 32 units, so a step takes s = 64 / ``ACS_UNITS`` cycles
   * - ``TRACEBACK_DEPTH``
     - 192
     - Traceback depth D, which also sets the bits muted before a break, at most
       255

Word widths
-----------

A soft value with an erasure is replaced by 0. The branch metric of a hypothesis
is the sum, over its two coded bits, of the magnitude of every soft value whose
sign disagrees with the hypothesis. It lies in 0..14 (4 bits). This is the
correlation metric less a constant common to all branches of a step, so it gives
the same decisions as the correlation metric on the 4-bit values, and an erasure
costs every branch the same.

Every state can be reached from every other in six steps, so the spread of the
state metrics never exceeds 6 x 14 = 84. A comparison of two candidates sees at
most 84 + 14 = 98, which is below 128, so 8-bit state metrics compared modulo 256
(the sign of the 8-bit difference) need no normalization. The model measured a
largest spread of 26 over 6.5 million decoded bits a point at Es/N0 from 4 to
7 dB, but 7 bits would rest on that measurement rather than on the bound. A tie
keeps the predecessor whose oldest bit is 0.

Traceback depth
---------------

The bit error rate below is that of the rate-3/4 punctured code through the
combiner model (stream A alone) and the decoder model with its block schedule,
QPSK symbols of amplitude 16 in white noise quantized to the 6-bit symbol format,
256 streams of 100 blocks (6.5 million bits a point). It was made with::

   python3 model/viterbi.py --batch 256 --blocks 100 --es-n0 4,4.5,5,5.5,6,6.5,7

.. list-table:: Bit error rate (errors counted in brackets)
   :header-rows: 1

   * - Es/N0 (dB)
     - D = 48
     - D = 64
     - D = 96
     - D = 128
   * - 4.0
     - 5.10e-02 (330984)
     - 4.79e-02 (310604)
     - 4.53e-02 (293817)
     - 4.48e-02 (290415)
   * - 4.5
     - 1.87e-02 (121198)
     - 1.66e-02 (107940)
     - 1.53e-02 (98971)
     - 1.50e-02 (97513)
   * - 5.0
     - 6.04e-03 (39157)
     - 4.72e-03 (30631)
     - 4.19e-03 (27154)
     - 4.10e-03 (26609)
   * - 5.5
     - 1.79e-03 (11598)
     - 1.23e-03 (8009)
     - 1.07e-03 (6931)
     - 1.05e-03 (6834)
   * - 6.0
     - 5.35e-04 (3473)
     - 2.93e-04 (1900)
     - 2.40e-04 (1560)
     - 2.40e-04 (1558)
   * - 6.5
     - 1.54e-04 (996)
     - 6.92e-05 (449)
     - 5.55e-05 (360)
     - 5.55e-05 (360)
   * - 7.0
     - 5.73e-05 (372)
     - 1.40e-05 (91)
     - 1.34e-05 (87)
     - 1.34e-05 (87)

Against D = 96, D = 64 raises the bit error rate by 6% at 4 dB and by 22 to 25% at 6
and 6.5 dB,
and D = 48 by 13% at 4 dB and more than twice at 6 dB and above, while D = 96 stays
within 3% of D = 128. A bit therefore needs 96 steps after it for its traceback. The
amplitude of 16 is the level that the demodulator's AGC is assumed to hold, and at
the combiner's default gain it gives soft values of about 4 for a clean symbol.

D also sets how many bits are muted before a break (Breaks in the stream), and
that needs more than 96. A break that follows a one-symbol slip of a satellite
comes after a stretch of misaligned steps, and the traceback of the last bits
before the cut passes through them. The combiner covers a slip with a break
within 64 data symbols (96 steps) of it (combiner chapter, Slips at the frame
end), so D = 192 leaves at least 96 correctly aligned steps between the cut and
the slip, and the bits before the cut are decoded as well as any other. D is
therefore 192, which is 128 data symbols or 24 bytes. With D = 96 only 8 to 10
aligned steps were left for a slip 57 to 59 data symbols before the break, and
about 2% of such slips sent a wrong byte. A deeper traceback does not raise the
bit error rate.

Architecture
------------

.. list-table:: Step pipeline (cycle 0 has ``step_valid``)
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Action
   * - 1
     - The branch-metric input register holds the step (latency share 1).
   * - 2
     - The step is at the head of the four-entry step queue, and the four branch
       metrics are loaded into the step register if the trellis is free.
   * - 3 .. 2 + s
     - One group of ``ACS_UNITS`` new states a cycle.
   * - 3 + s
     - The decision word is written to the SRAM.

The 64 state metrics are held in registers in the order in which they are read.
Group g of ``ACS_UNITS`` slots holds the predecessors of butterflies
g x ``ACS_UNITS``/2 onwards, each butterfly's two predecessors j and j + 32 side by
side. Every cycle the units read the lowest group, which has a fixed position, so
the metric read path has no multiplexer. The array then moves down by one group
and the new metrics enter at the top, in state order. In the last cycle of a step
the array is loaded with the new metrics reordered into butterfly order, which is
a fixed wiring. Each metric register therefore has two sources (shift or reorder),
and each add-compare-select update is one cycle from register to register. The
decisions of a group shift into a 64-bit decision register in the same way, so
bit n of the decision word belongs to state n.

The step queue holds steps from the input register while the trellis is busy or
stalled. A new step can start in the last cycle of the previous one, so the trellis
can complete a step every s cycles.

Decision memory and traceback
-----------------------------

Step k of the stream is written to address k mod 256 of SRAM (k / 256) mod 2, so
block n fills SRAM n mod 2. When block n holds D steps, the traceback starts at
its step D - 1 in state 0, reads back D words of block n, and then reads all 256
words of block n - 1 in the other SRAM, one word a cycle. The read data of the
SRAM wrapper is registered, so a word selects the next state two cycles after its
read is issued. Each of the 256 states of block n - 1 gives its decoded bit (bit 0
of the state), newest first, into a 256-bit register stack. When the stack is
full, the bits are popped oldest first, one every second cycle, onto ``bit_valid``
(512 cycles a block, which the output port drains at its own rate of four bits in
eight cycles). ``bit_frame_start`` comes from the address of the frame start in
that block, which is kept per SRAM. A frame has at least 384 trellis steps, so a
block holds at most one frame start.

A decision write has the SRAM port first, and a traceback read of the same SRAM
waits one cycle. A traceback request waits until the previous block has left the
stack. SRAM b is marked as holding a complete block after its word 255 is written,
and is released when the traceback issues the read of its word 0. The first step of
a block is held back while its SRAM is still marked. That stall, with the queue
behind it, is what keeps the traceback ahead of the writes.

With a start latency of L = 2 cycles (request to first read), the traceback takes
256 + D p / (p - 1) + L cycles, where p is the number of cycles between decision
writes, and the next block reaches address 0 of the older SRAM after p (256 - D)
cycles. At D = 192:

.. list-table:: Traceback bound at D = 192
   :header-rows: 1

   * - ``ACS_UNITS``
     - s
     - Traceback, p = s
     - Next block, p = s
     - Traceback, p = 8
     - Next block, p = 8
   * - 8
     - 8
     - 478
     - 512
     - 478
     - 512
   * - 16
     - 4
     - 514
     - 256
     - 478
     - 512
   * - 32
     - 2
     - 642
     - 128
     - 478
     - 512

Steps arrive at least 8 cycles apart, so in operation p is 8 or more at every
``ACS_UNITS`` and the bound holds with a margin of 34 cycles. Only at 16 and 32
units, and only if steps were queued and written every s cycles, would the
traceback fall behind, and then the stall holds back the first step of the next
block until the release. The unit test provokes this with D = 198 at 32 units and
steps 8 cycles apart (195 stall cycles in 14 blocks, no step lost).

Breaks in the stream
--------------------

While no satellite is frame-locked and confirmed, the combiner sends steps with
both coded bits erased (break steps) until a frame's first data step. They keep
the trellis going with branch metrics of 0, and after six of them every state
metric equals the best one, so the new frame starts from equal metrics. Two kinds
of decoded bit would be false, and they are muted (``bit_valid`` stays low):

* The D steps before the first break step. Their traceback runs into the break
  steps and later steps that do not continue them.
* The break steps themselves.

Muting starts at the cut, the step D before the first break step, and ends at
the step with ``step_frame_start`` that resumes the stream, whose bit leaves
with ``bit_frame_start``. The frame that was being decoded therefore ends early,
by its last D bits at least, and the output port realigns its bytes at the next
frame start.

The bits ahead of the cut leave with the traceback of their block, which starts
when the next block holds D steps. Whatever D is, that is at most 255 steps after
the first break step. Because the latency is counted in steps, those bits would
wait for the next frame if the steps ended with the break. After a fade or a slip
correction the pairs go on, and when the last tracked stream is lost or a stream
is placed behind the read position the deskew buffer sends 170 pairs without
weight, which give exactly 255 break steps (deskew buffer chapter, Pairs after the
last stream is lost).

A flag for each step follows it through a copy of the step queue, and the break
is handled at the decision write, in step order. The decoder keeps the cut as a
9-bit step index. The end, the frame start that resumed the stream, is marked
beside the frame start address of its SRAM, so every block keeps its own end. When
the traceback requests a block, the decoder hands it the cut and the end that fall
into that block, with the mute state at the start of the block. The traceback
mutes from the cut address and unmutes at the end address as it emits the block.
A break whose cut would come before the last end (the stream resumed less than D
steps earlier), or that comes while the last cut has not been handed over yet,
joins the two intervals: it cancels that end, which the traceback has not taken
yet. Such a join mutes correct bits between two breaks but never lets a false bit
out, because the mute that was on before the cancelled end stays on. For the same
reason the decoder leaves reset muted, as after a break, and unmutes at the first
frame start. The bits that leave are those of the model, whatever the timing of
the steps.

Latency
-------

The bit of the step at address a of a block leaves after the stream has reached
step D - 1 of the next block, which is (256 - a) + D - 1 steps later, plus the
traceback and the emission of a bits before it. With steps 8 to 20 cycles apart
the unit test measured 2,538 to 6,816 cycles from ``step_valid`` to ``bit_valid``
(``units8`` in Verilator). At the nominal rate of one step every 48 cycles the
same count gives about 10,200 to 21,900 cycles.

Clock gating
------------

Every register group of the decoder that changes only on a known condition runs on
a ``clock_gate`` opened by that condition. ``test_mode`` opens every gate. At
``ACS_UNITS`` = 8, 1,215 of the 1,233 flip-flops are behind the twelve gates below.

.. list-table::
   :header-rows: 1
   :widths: 27 25 38 10

   * - Gate
     - Enable
     - Registers
     - Flip-flops
   * - ``u_input_gate``
     - ``step_valid``
     - input register (``input_soft0``, ``input_soft1``, ``input_frame_start``,
       ``break_input``)
     - 10
   * - ``u_acs_gate``
     - ``busy``
     - state metrics (64 x 8), decision word (64)
     - 576
   * - ``u_schedule_gate``
     - ``take`` or ``busy``
     - ``busy``, ``phase``
     - 4
   * - ``u_take_gate``
     - ``take``
     - step register (``branch_metric``, ``step_frame``, ``step_break``,
       ``step_index``, ``next_index``), read pointers of both queues
     - 40
   * - ``u_queue_gate``
     - ``break_input_valid``
     - step queue (4 x 9), break queue (4), write pointers of both queues
     - 44
   * - ``u_write_gate``
     - ``busy`` and ``last_phase``
     - ``write_sram``, ``write_address``, ``write_frame``, ``write_break``
     - 11
   * - ``u_block_gate``
     - ``write_pending`` or ``release_older``
     - block bookkeeping (``occupied``, ``frame_valid``, ``frame_address``),
       break handling (16), ``step_count``
     - 52
   * - ``u_traceback.u_request_gate``
     - ``start``
     - the request's SRAM, mute state, cut and end
     - 20
   * - ``u_traceback.u_active_gate``
     - ``start``, ``pending`` or a phase other than ``IDLE``
     - ``pending``, phase, read address, held block data, read tags, state,
       push, spacing and emit counters, ``muting``, ``bit_data``
     - 74
   * - ``u_traceback.u_stack_gate``
     - push or pop
     - bit stack (256)
     - 256
   * - ``memory[0..1].u_sram.u_read_gate``
     - ``read_due`` (a traceback read in the previous cycle) or a self-test read
       in the previous cycle
     - registered read data (64 each)
     - 128

A register that loads in every cycle in which its gate is open has no load enable
of its own. The others keep theirs, because their gate also opens for other
registers. ``break_input_valid`` is the break queue's copy of the input register's
valid flag and equals ``input_valid`` in every cycle. While the traceback is idle,
its state, push, spacing and emit counters keep their last values instead of 0, and
the cycle of the next request clears them before they are read. The outputs are the
same in every cycle as with every register on ``clk``.

The other 18 flip-flops run on ``clk``: the strobes (``input_valid``,
``break_input_valid``, ``write_pending``, ``bit_valid``, ``bit_frame_start``), the
queue count and the self-test compare of both SRAM wrappers.
The power chapter (:doc:`../power`, Clock gating) gives the reason for each, and
its gating check fails on any other ungated flip-flop.

Reset
-----

Every register of the decoder has the asynchronous reset ``rst_n``. Reset clears
the state metrics to 0, empties the queue and the stack, marks both SRAMs as free
and abandons any traceback, so the bits of the blocks in flight are lost and
decoding starts again with the next step. Reset also mutes the output until the
first step with ``step_frame_start``. The SRAM contents are not cleared,
because the traceback reads only words written since the reset.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Checks
   * - ``branch_metric``
     - The input register holds a step in the cycle after every ``step_valid``
       (latency rule). No step arrives at a full queue, so no step is dropped.
   * - ``viterbi``
     - No decision word is written to an SRAM whose block still waits for its
       traceback. Only a waiting block is released.
   * - ``traceback``
     - No request arrives before the previous traceback has sent its last bit,
       so a request never waits. The stack never takes more than one block.

An assertion is judged only after ``rst_n`` has been low at a clock edge, because
until then the registers that it reads hold the simulation's start state. The
flag that records the reset (``reset_seen`` in each module) starts at 0 in
simulation, and synthesis removes it with the assertions.

Verification
------------

``tests/units/viterbi`` runs 3,606 steps from ``tests/cases/viterbi/generate.py``
(two noisy streams combined by the combiner model, fades, a stretch of code 0 on
both streams and frames of 256 and 400 data symbols) and compares every decoded
bit and frame flag with the model. Four pairs without weight break the first
frame after 100 symbols, and the stretch of code 0 is another break. At D = 192
the decoder sends 2,494 bits in 6 frames, all equal to the transmitted ones. It
mutes the first frame whole, because its break comes less than D steps after the
first frame start after reset, and the rest of the frame with the stretch.

The run ``slips8`` decodes 120 frames of 256 data symbols (N = 288) of stream A
alone at 8 to 14 dB. In each frame one symbol is dropped or repeated 57 to 64 data
symbols before its end, and the four pairs of the slip correction follow. The run
checks every sent bit against the transmitted bit at its place in the frame, and
that every frame start is sent. In 29 frames the stream resumes while the end of
the previous interval still waits for the traceback. At D = 192 all 23,030 bits
are right. With D = 96 the same steps gave 14 wrong bits in 5 of the 120 frames,
all in the last two bytes before the cut.

``make unit-viterbi`` runs the first vectors at 8, 16 and 32 units and the stall
case, and ``slips8`` at 8 units, in Verilator and in the simulator that
``tools/`` names. The stall case sets D = 198 and the others keep the decoder's
own depth.
