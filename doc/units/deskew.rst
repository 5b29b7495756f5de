Deskew buffer
=============

The deskew buffer stores the symbols of both satellite streams and reads them back in pairs that belong to the
same transmitted symbol, so the combiner can add them. Each stream is written into its own circular buffer as
it arrives. A delay tracker knows where each stream's frames start in its buffer, and one read position (a frame
position common to both streams) addresses both buffers. Data positions (32 to N-1) leave as pairs, and so do
the pairs without weight that follow a slip correction or the loss of the last tracked stream.

Buffer organization
-------------------

Each stream has four ``sram_512x64`` macros, 2,048 words in all. Word address bits [10:9] select the macro and
bits [8:0] the row. A word holds five symbols, so a stream's buffer holds 10,240 symbols.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [11:0]
     - Symbol in slot 0 (I in [11:6], Q in [5:0])
   * - [23:12], [35:24], [47:36], [59:48]
     - Symbols in slots 1 to 4
   * - [63:60]
     - Lowest SNR code of the word's data symbols (of all five in a word of UW
       symbols only)

The SNR code is stored with the symbols, so a pair carries the weights its own symbols were received with, not
the stream's state at read time. This matters for the leading stream, whose symbols are read up to 10,168
symbols after they arrived. Because a word keeps the lowest code of its data symbols, a symbol next to a weight
change can take the lower weight (at most four symbols at each change). UW symbols are left out because they
are never read as pairs: the UW that confirms a stream carries code 0 up to its last symbol, and it would
otherwise take away the weight of the first data symbols of the frame, where the combiner resumes after a break.
The SRAM contents are not reset.

Write side
----------

``deskew_writer`` collects four symbols in staging registers. The fifth completes the word, which is written in
the next cycle straight from the staging registers. A flag notes whether the word holds a data symbol yet. A write always takes the SRAM port. The writer also keeps
the address of the next symbol (word and slot) and the frame position that symbol will have.

Delay tracking
--------------

For each stream the reader keeps a read pointer (word and slot) and a lag, the number of symbols written and not
yet read. A stream is tracked from the moment its pointer is placed until it loses frame lock.

Pointer placement
  When a stream that is not tracked reports a UW end with frame lock, the delay tracker takes a snapshot and
  places its pointer. With no stream tracked, the read position becomes the stream's next frame position and
  the pointer its next write address. With the other stream tracked, the new lag is the other stream's lag plus
  the frame-position difference of the two writers, reduced into [-N/2, N/2), and near N/2 placed as
  described under Differences of N/2. The pointer is the write address minus that lag, modulo 10,240, divided by five into word and slot in 14
  cycles. Reads wait during the 18 cycles of a placement. A lag beyond 10,235 either way, or one that would
  push the other stream's lag beyond 10,235 while the reader waits, is refused with the stream's error flag,
  and the next UW tries again.

  A negative lag places the stream behind the read position. This is the trailing satellite placed beside the
  leading one, and the reads must wait for its symbols for up to the whole skew. A wait of up to 32 symbols
  keeps two bytes of a frame within 150 us (239 symbols between bursts with ``adc_clk`` 200 ppm slow). For a
  lag below -32 the reader therefore sends the 170 pairs without weight of a lost stream (Pairs after the
  last stream is lost) as soon as the stream is placed. The frame under way ends early, its bytes before the cut leave without delay, and the combiner
  resumes at the next frame's first data symbol with both streams. A lag of 0 or more costs no wait beyond the
  usual one for a word, so a stream placed again after a short loss of lock does not break the other one's
  decoding.

  The pairs are left out while the read position is at most 266, in the first frame after the first lone
  placement since the reset (a stream placed with no other stream tracked, before any pair was issued). The
  decoder, reset with the reader, sends its first bits only after 448 trellis steps (298 data symbols), so
  the reads can wait there without a gap between bytes, and that frame is sent whole. This covers the usual
  acquisition after a reset with a skew of up to about 230 symbols. After both streams were lost the decoder
  keeps its block position through the 255 break steps of the 170 pairs, and it can send the first bits of
  the resumed frame about 130 data symbols into it. A stream placed more than 32 symbols behind then ends
  that frame early, as anywhere else.

Differences of N/2
  The frame-position difference of the two writers in one cycle is an integer, and it can be a whole symbol
  off the true difference, since one stream's symbol of a sample can come before the other's. Near N/2 this
  decides the sign. A skew of N/2 - 0.2 symbols, say, shows as N/2 - 1, N/2 or N/2 + 1, and N/2 + 1 reduces
  to -N/2 + 1, so the integer would place the stream a frame off. A stream placed beside the other with a
  reduced difference within three symbols of N/2 (D >= N/2 - 3 or D <= -N/2 + 2) therefore takes its side of
  N/2 from the true difference, D plus the arrival difference of the two newest symbols (Skew measurement).
  A true difference above N/2 has N subtracted from its lag, and one below -N/2 has N added.

  That measurement has an error of its own. The two timing loops' phase jitter at 7 dB Es/N0, and a pointer
  synchronizer of one sample FIFO that takes an ``adc_clk`` edge one cycle later than the other (1/72
  symbol), can move it across N/2 for skews close enough to it. In the receiver model, with both satellites
  locked, the measured true difference strays from the real skew with a standard deviation of 0.029 symbol
  at 7 dB Es/N0 and 0.007 symbol without noise, and by at most 0.131 symbol in 1.05 s of locked time over 16
  seeds at 7 dB. A true difference within a quarter symbol of N/2 or -N/2 (1/16-cycle distance below 288),
  8.8 standard deviations at 7 dB, is therefore not trusted. Such a stream is placed leading, at
  the lag of the other stream plus D, or D + N when D is negative. Its pairs are read as usual, but it has no
  weight (symbol 0 and SNR code 0 in the pair) until the pairing check below finds its side.

Pairing check
  The check compares the two pairings that a stream near N/2 can have on the same symbols. For each symbol
  that arrives on one stream, it reads the other stream's newest symbol at the same frame position from that
  stream's SRAM and compares the sign bits of I and Q. The address is the other writer's address less one,
  less the difference of the two writers' next frame positions modulo N, divided by five into word and slot
  in 14 cycles. The read takes a cycle without a pair read and without a write on that stream. Near N/2 the
  other stream's newest symbol at that position is the one that a pairing with the arriving stream trailing
  would combine, so the comparisons on A's symbols test B leading and those on B's symbols test A leading.
  Both satellites send the same bits, so the right pairing disagrees only where noise flips a sign. The wrong
  one, a frame off, also disagrees wherever two consecutive frames differ. A comparison counts only when both
  symbols carry a nonzero SNR code, because symbols from before a stream's frame lock can have another
  rotation, and when the other symbol lies 8 to 10,220 symbols back.

  The check counts the disagreeing sign bits of 256 compared symbols on each stream. A leads when A's count
  is at least twice B's plus 32, and B leads when B's is at least twice A's plus 32. Otherwise the next 256
  are counted. With random data the wrong pairing disagrees in about half of its 512 bits and the right one
  in about 2.5% at 7 dB Es/N0. Frames that repeat give both counts the same distribution, and the stream
  stays without weight until frames differ in enough bits. Noise alone decides a window with a probability
  of at most 6.8e-9 at any bit error rate (two equal binomial counts of 512 bits).

  A slip moves a stream's frame positions only at its next UW, up to a frame after the symbols it moved, and
  comparisons by frame position across it are wrong on both sides. Near N/2 the comparisons reach at most
  N/2 + 3 symbols back. The check therefore counts only after N/2 + 8 of A's symbols without a jump in
  either stream's frame position next to a symbol with a nonzero SNR code, and it reports a window's
  decision only once both streams have ended a UW after it without such a jump. The jump of a stream's
  search for its first UW does not count, because the symbols on both sides of it carry SNR code 0.

  When the check finds the stream on the side it was placed, the stream takes its weight from the next
  pair. Otherwise it is no longer tracked for a moment and is placed again, with weight, once the read
  position is 192 data symbols into a frame, from the write pointers of that cycle and this time trailing
  (at D, or D - N when D is 0 or more). The usual rule for a trailing stream then applies (Pointer
  placement): the reads wait for its symbols, and beyond 32 symbols the frame under way ends early. Because
  the move comes past the 192 trellis steps (128 data symbols) that the decoder mutes before a break, its
  break ends only that frame, and the frame before is sent whole. Meanwhile the other stream is decoded
  alone. A check also ends, with weight, when the other stream is no longer tracked.

  A decision thus takes 256 compared symbols after the placement, and then up to a frame for the UWs of
  both streams, and for a move up to another frame. Placing the stream leading first means that a wrong
  guess costs only that wait, because moving a stream from leading to trailing only makes the reads wait.
  The other way round, the reads would have to catch up N/2 symbols at three pairs a symbol, a burst that
  the output could not take.

Placement beside a stream without SNR code
  A stream that has lost its signal keeps frame lock through the flywheel, and its symbols carry SNR code 0
  until a UW at the expected position confirms its frame again (frame synchronizer chapter). Its timing loop
  runs free meanwhile, so its frame positions and the arrival times of its symbols can stray by more than a
  symbol from the satellite's. A placement beside such a stream cannot take the side of N/2 from them, and
  neither can the pairing check, which counts only symbols with an SNR code on both sides.

  When the other stream's newest symbol carries SNR code 0 at the snapshot, the stream is therefore placed
  as usual (on the side that the true difference gives, or leading within the quarter symbol band) but with
  weight at once and without a check. The other stream is marked unpaired and has no weight and no TRACK bit
  from then on. At its first UW end whose symbol carries an SNR code it is no longer tracked for a moment
  and is placed again beside the first stream, from its own confirmed timing, by the rules above. That
  placement takes the side from the true difference, or within the quarter symbol band puts it leading and
  hands it to the pairing check. Either way the two streams carry weight together only on a pairing that was
  measured while both had a signal. A placement on the same side as before leaves the pointer where it was,
  and one on the other side follows the usual rule for a trailing stream, so the frame under way of the first
  stream can end early.

  The same holds when the other stream loses its SNR code while a stream placed within the band waits for
  its check. The waiting stream takes the weight in the next cycle and the check stops, and the other stream
  is unpaired until its next UW with an SNR code. So one satellite is always decoded while it has a signal.

Slip correction
  Every UW end of a stream is recorded with its write address. When the read position steps from 31 to 32, a
  tracked stream whose recorded UW end sits one symbol after its pointer skips a symbol, and one whose UW end
  sits one symbol before its pointer repeats one. This follows the frame synchronizer's one-symbol slip window.
  The symbols between the slip and the next UW cannot be realigned, since the slip is only known at the UW.
  Every correction is followed by four pairs without weight (below), so the combiner breaks and the decoder
  mutes the end of the frame that was read one symbol off.

Skew measurement
  While both streams have frame lock, SKEW is the position difference B minus A plus the arrival difference of
  the two newest symbols, rounded to the nearest integer, halves up. It is the delay of A minus the delay of B
  in symbols, so it is negative when A leads. It follows the positions two cycles later.

  The arrival time of each stream's newest symbol is measured more finely than a cycle. Each symbol comes with
  the interpolator's mu of its on-time strobe (``symbol_phase``, in 1/256 of a sample, demodulator chapter),
  which the frame synchronizer passes on with the symbol. For each stream the reader keeps the phase p of its
  newest symbol and the age a of that symbol in cycles (0 in the cycle after ``valid``). Both ages stop once
  either reaches 127, so a gap in the samples of both streams keeps their difference. The arrival time in 1/16
  cycle is t = p + p / 8 - 16 a, with p / 8 rounded down, because a sample lasts 18 cycles. The true
  difference B minus A is then D + (t_A - t_B) / 1152, where D is the integer difference reduced into
  [-N/2, N/2) and 1152 is a symbol of 72 cycles in 1/16 cycle. It takes the nominal symbol period, which the
  converter clock's offset of up to 200 ppm changes by 0.02 cycles.

  Within three symbols of N/2 the side of N/2 comes from the lags while both streams are tracked, neither is
  unpaired and no pairing check is under way: SKEW is positive when B's lag is the larger, so it reads the sign of the
  pairing that was placed or checked. Otherwise, and during a check, a true difference above N/2 has N
  subtracted and one below -N/2 has N added. SKEW lies in [-N/2, N/2].

Read pacing
-----------

The trailing tracked stream (the one with the smaller lag) paces the reader. A position is read when every
tracked stream's symbol for it is in the SRAM (its lag exceeds the writer's slot count) and the pacing stream's
lag exceeds the floor. The floor is 0 while both streams are tracked.

When the pacing stream loses frame lock, the other stream paces and the floor is set to that stream's lag at
the change. The read position does not move and the reader keeps one read for each new symbol of that stream, so
its decoding continues without a gap or a burst. When the lost stream is placed again, its pointer is computed
from its new UW, the read position and the other stream's pointer are left as they are, and the floor returns
to 0. A stream that is not tracked is read with symbol 0 and SNR code 0. When the last tracked stream is lost,
the reader sends 170 pairs without weight (Pairs after the last stream is lost), and after them nothing is read
until a stream is placed again.

UW positions 0 to 31 are stepped through at one a cycle under the same pacing rule, without SRAM reads. The step
from 31 to 32 also waits until every tracked stream has a symbol written after its pointer (a lag of at least 2).
A UW found one symbol late ends on that symbol, and the slip correction needs its UW end. The pacing stream can
otherwise take the step as soon as its pointer's symbol completes a word, before the late UW end arrives, and the
whole next frame would be read one symbol off. The wait bites only when a pointer sits on the last slot of a
word. The read of position 32 then needs the next word anyway, except after a UW found one symbol early, where
it comes up to one symbol later.

Read schedule and latency
-------------------------

Reads are issued at least 24 cycles apart and never in a cycle with a write on either stream. Both streams'
macros are read in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Read issued to the SRAM wrapper (enable, address)
   * - 1
     - Macro output, registered in the wrapper at the end of the cycle
   * - 2
     - Macro and slot selected, pair registers loaded at the end of the cycle
   * - 3
     - ``pair_valid`` asserted with both symbols and SNR codes

The read-to-``pair_valid`` latency is exactly 3 cycles. Assertions in ``deskew_reader`` check this latency, the
24-cycle spacing of all pairs, and that no read meets a write. ``pair_data_start`` marks the pair at position 32,
and ``pair_is_data`` equals ``pair_valid``.

Pairs after a slip correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the UW step from position 31 to 32 corrects a slip of either stream, the reader issues four pairs without
weight before it reads position 32. They have symbols 0 on both streams, SNR codes 0 and no
``pair_data_start``, and they read no SRAM. The first is issued in the cycle of the UW step, which comes at
least 32 cycles after the last read, because the reader has stepped through the 32 UW positions since then. The
other three and the read of position 32 follow at the 24-cycle spacing, so that read comes at least 96 cycles
after the UW step. These pairs may come in a write cycle. A count of the pairs still to send holds the data
reads back meanwhile.

Because N - 32 is a multiple of 16, the four pairs reach the combiner in the even, odd, even and odd phase
and give six break steps. The decoder mutes the 192 steps before the first of them, which are the last 128 data
symbols of the frame. Six steps also leave every state metric of the decoder equal. The next frame needs this,
because the encoder runs on across frames and the inserted steps put the decoder's trellis off the code. The
combiner chapter (Misalignment detector, Slips at the frame end) gives what leaves the chip.

Pairs after the last stream is lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last tracked stream drops (lock loss or lag overrun, one stream after the other or both in the same
cycle), the reader sends 170 pairs without weight before it stops. They are formed like the pairs after a
slip correction and counted by the same register. The first leaves as soon as 24 cycles have passed since the
last pair, and the others follow 24 cycles apart, 4,080 cycles (34.6 us) in all. The combiner stops on the
first of them, and the decoder mutes the 192 steps before its first break step as after any break. The frame
under way therefore loses its last 24 bytes or more, even when all its data symbols were read before the
loss, and every byte of it that is sent leaves without delay.

The number follows from the decoder, whose latency is counted in steps. It sends the bits ahead of its cut
with the traceback of their 256-step block, and that traceback starts when the next block holds 192 steps.
From the first break step this takes at most 255 steps. The 170 pairs alternate between the even and the odd
phase, so they give exactly 255 steps whatever the phase of the first. Without them the decoder would keep up
to about 450 steps of the interrupted frame until the steps of the next confirmed frame arrive, and then send
them late. With MISS_LIMIT 1 both streams drop at their first UW after a sample gap. If the gap falls into a
UW, no pair without weight is read before the loss, the combiner does not stop either, and the held bits
would be sent joined to the next frame with wrong bits at the join.

A stream placed while these pairs are still being sent waits for them with its first data read. Its lag grows
by at most 57 symbols at the nominal symbol rate, and the reads catch up afterwards.

The same 170 pairs follow the placement of a stream more than 32 symbols behind the read position (Pointer placement). The reads
then go on, after the wait for that stream, with both weights but no ``pair_data_start`` up to the next frame,
so the combiner stays stopped until then.

Skew range
----------

The largest skew is 10,168 symbols either way. The leading stream's lag is then 10,168 plus the few symbols the
trailing stream waits in its staging word, within the lag limit of 10,235 (10,240 minus one word). The skew is
measured modulo the frame length, so it must also be less than N/2. The default frame (24,576) allows the full
range, and frames of 20,368 symbols or more do too.

Status registers
----------------

SKEW (``status_skew``) is the signed skew described above (Skew measurement). Once both streams are paired,
a skew of N/2 - 0.2 symbols reads N/2 when B leads and -N/2 when A leads.

DESKEW_STATUS (``status_deskew``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - TRACK_A
     - Stream A has a read pointer and weight. A stream placed within a quarter symbol of N/2 takes its
       weight when its pairing check finds its side, and an unpaired stream when it is placed again
   * - [1]
     - TRACK_B
     - The same for stream B
   * - [2]
     - PACE_B
     - B paces the reader (0 for A)
   * - [3]
     - HOLD
     - The pacing stream is kept at a nonzero lag after the other stream was lost
   * - [4], [5]
     - ERROR_A, ERROR_B
     - Placement refused or lag overrun, sticky until datapath reset
   * - [6], [7]
     - SLIP_A, SLIP_B
     - A slip was corrected, sticky until datapath reset
   * - [15:8]
     - LEVEL
     - Largest lag of a tracked stream in units of 64 symbols

BIST
----

``bist`` and ``bist_rst_n`` go to all eight wrappers. ``bist_fail[0..3]`` are the fail flags of the macros of
stream A (word address bits [10:9] = 0 to 3) and ``bist_fail[4..7]`` those of stream B.

Reset
-----

Every flip-flop has the asynchronous reset. After reset no stream is tracked and both write pointers are at
word 0.

Size
----

Synthesis onto the SG13G2 typical library (Yosys, macros as black boxes) gives 572 flip-flops and about 4,400
cells (69,700 um2), before the data flag added one flip-flop to each writer and the count of pairs without
weight eight to the reader: 105 flip-flops in each writer, 209 in the reader and 159 in the delay tracker.
In the chip's synthesis of commit 77aaa42 the reader has 287 flip-flops, with the ages, phases and arrival
difference of the newest symbols and the flags of the first frame after a reset, and the tracker has 223, with
the three stages of SKEW. The pairing check of a quarter symbol band brought the whole unit from 1,264 to
1,502 flip-flops and from 5,706 to about 7,400 logic cells in the chip's synthesis, mostly for the two
comparison paths, each with its address arithmetic, divider and read pipeline. Placing an unpaired stream
again added six flip-flops: the SNR-code and unpaired flags of both streams, and the tracker's snapshot of
the other stream's code with its result.

Verification
------------

``tests/cases/deskew/generate.py`` builds both streams as the frame synchronizer would deliver them (symbols
named by their transmitted index, SNR codes, interpolator phases, positions, UW ends, lock) and runs the
cycle-accurate model ``model/deskew.py``. Symbol ticks are 40 cycles apart to keep the runs short, except in the
cases at or near a difference of N/2, which need the 72-cycle symbol period that the reader's arrival difference
is converted with. A symbol comes 0 to 6 cycles after its tick. Unless a case sets the phases, a symbol's phase
takes that delay back, so every symbol of a stream arrives at the same time after its tick. A case that sets
the phases also sets the delays, so that the arrival times are those given in the table. A case can also give a
stream other symbols than the transmitted ones, so that a pairing check fails or passes by a given number of
sign bits, send frames that repeat or differ in a few positions, or gain or lose a symbol. The model records
its placements, the distance of each from N/2, the pairing check's windows with their counts, its decisions, and
every jump of a stream's frame position with whether it counted, and the generator's checks read them. Around a
check the generator also reads the DESKEW_STATUS that leaves with each pair, in which the placed stream's TRACK
bit must stay clear until the check decides. The 170 pairs without weight of a move must come at least 128 data
symbols into a frame, because the decoder mutes the 192 steps before a break and the frame before must be sent
whole. The model's pairs must hold the same transmitted symbol in both halves wherever both have weight,
outside the frame after a slip, and a case states it where a pairing is combined a frame off on purpose.

In the cases at or near a difference of N/2 that give SKEW in the table, the writers' difference at the last
placement must also be the one given there, and the model's SKEW and DESKEW_STATUS [7:0] two cycles after the
last symbol must equal the values in the table. SKEW is then the case's true skew rounded by the rule of Skew
measurement, with either sign allowed at exactly N/2. The status is taken there because later, with no symbol
coming, both ages saturate and the arrival difference no longer gives the true difference. SKEW near N/2 can
then read a frame off.

The testbench ``tests/units/deskew/deskew_tb.sv`` drives the same inputs, with other phases in the cycles
without a symbol, and checks every pair, its cycle, and the status registers two cycles after the last symbol
and at the end against the model. ``make unit-deskew`` runs it in Verilator and in the simulator that
``tools/`` names, after the generator has written the vectors into
``build/units/deskew/cases``, about 75 seconds. The generator builds up to four cases at a time (``GENERATE_JOBS``). A case
that fails the generator's own checks keeps its vectors and is counted as failed. The SRAM wrapper runs on the
kit's behavioral macro model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it shows
   * - ``skew_a_leads``
     - A leads by 10,168 symbols, 20,368-symbol frames, SKEW = -10,168
   * - ``skew_b_leads``
     - B leads by 10,168 symbols, SKEW = 10,168
   * - ``slip``
     - A loses a symbol, later B gains one; both corrected at the next UW, each followed by four pairs
       without weight
   * - ``trailing_late``
     - A (trailing, pacing) gains a symbol in five frames, once at each slot of a word at its UW end; each late
       UW is corrected at the step that follows it. A is placed 210 symbols behind B in the first frame after
       the reset, and no pair without weight comes before the first slip
   * - ``trailing_blockage``
     - B (trailing, pacing) blocked for more than five frames and loses lock; A is decoded without a missing
       symbol or a zero weight through the loss and the relock, with pairs 24 to 155 cycles apart as before
   * - ``leading_blockage``
     - A (leading) blocked for 250 symbols, later for nearly six frames; A's weight is zero from its first
       blocked symbol to the confirming UW, B is decoded without a break
   * - ``both_lost``
     - A sample gap of 40 symbols on both streams, with MISS_LIMIT 1 and A 15 symbols behind. Both drop lock at
       their first UW after it. The gap falls first into the UW, so every pair before the loss has weight, and
       later among the data symbols. The first loss is followed by exactly 170 pairs without weight, and
       through the combiner and decoder models the first bit decoded after each relock is a frame's first bit
   * - ``trailing_joins``
     - A decoded alone for three 640-symbol frames, then B appears 297 symbols behind A. B's placement is
       followed by 170 pairs without weight, and both are combined from the next frame on
   * - ``half_frame_b_leads``
     - B leads by 527.5 symbols in 1,056-symbol frames and is placed beside A at a position difference of
       exactly N/2. The arrival difference puts it half a symbol inside N/2, outside the quarter symbol band,
       so it has weight at once, SKEW = 528, DESKEW_STATUS [7:0] = 0x03
   * - ``half_frame_a_leads``
     - A leads by 527.5 symbols and is placed beside B at exactly N/2, with weight at once. The half rounds up,
       SKEW = -527, DESKEW_STATUS [7:0] = 0x07
   * - ``half_frame_b_trails``, ``half_frame_a_trails``
     - The placed stream trails by 527.5 symbols. The snapshot holds the other stream's symbol of the sample
       before, so the writers are N/2 - 1 apart, and the arrival difference places it trailing at once
   * - ``half_frame_below_b_leads``, ``half_frame_below_a_leads``
     - The leader comes in the same cycles, strobed a sample earlier, and leads by 527.25 symbols. The writers
       are N/2 - 1 apart, 0.75 symbol from N/2, and the leader is placed leading at once
   * - ``half_frame_tie``
     - B's symbols come in the same cycles as A's and with the same phase, exactly N/2 ahead. B is placed
       leading without weight, its pairing check finds it leading, and it has weight from the next pair on,
       SKEW = 528 (either sign allowed), DESKEW_STATUS [7:0] = 0x03
   * - ``half_frame_phase_b_leads``, ``half_frame_phase_a_leads``
     - Symbols in the same cycles, the leader's phase one step (1/1024 symbol) later. The leader leads by
       527.999 symbols, is placed within the band and confirmed by its check, SKEW = 528 or -528
   * - ``half_frame_age``
     - B's symbols come one cycle after A's, with phase 0 against A's 255, so A arrived 16.9 cycles later and
       leads by 527.77 symbols. B, 0.23 symbol inside N/2, is placed leading and moved by its check, the 170
       pairs without weight follow, and B trails with weight, SKEW = -528, DESKEW_STATUS [7:0] = 0x07
   * - ``half_frame_age_leader_last``
     - As ``half_frame_age`` with A placed last. The snapshot one cycle after A's UW end does not yet hold
       B's symbol of the same sample, so the writers differ by N/2 + 1. The arrival difference of 1.23
       symbols puts A within the band, and its check confirms it leading, SKEW = -528
   * - ``half_frame_early_b_leads``, ``half_frame_early_a_leads``
     - The leader's symbols come two cycles before the other's of the same sample, strobed late, so it
       arrived 14.4 cycles later and leads by 527.8 symbols. The writers differ by N/2 + 1, which reduces to
       -N/2 + 1, and the arrival difference puts the leader 0.2 symbol inside N/2, where its check confirms it
   * - ``near_band_287_leads``, ``near_band_288_leads``
     - B leads by N/2 less 0.249 or 0.25 symbol. At a distance of -287 it is placed near and confirmed by its
       check, at -288 it is placed leading with weight at once
   * - ``near_band_287_trails``, ``near_band_288_trails``
     - B trails by the same amounts. At 287 it is placed leading and moved by its check, at 288 it is placed
       trailing with weight at once
   * - ``near_check_pass``
     - A leads by exactly N/2 and is placed right after its lock. Its symbols before the lock are noise with
       SNR code 0, which B's comparisons read from A's buffer and skip. A's check confirms it, and A has
       neither weight nor TRACK_A before and both after, SKEW = -528, DESKEW_STATUS [7:0] = 0x07
   * - ``near_check_move``
     - B trails by N/2 and is placed leading. Its check finds it trailing, and B is placed again behind A
       exactly 192 data symbols into a frame. The 170 pairs without weight follow, B paces and has weight and
       TRACK_B from the next frame's first pair on, and nothing decides again, SKEW = -528
   * - ``near_check_both_wrong``
     - B leads, but up to transmitted index 5,280 it sends A's symbols of the frame before. The check finds A
       leading and moves B, which then has weight and no error flag. From index 5,280 on B's half of a pair
       holds the symbol a frame after A's, and nothing checks the pairing again
   * - ``near_check_other_lost``
     - B trails and is moved by its check with weight. A fades and drops lock at its next UW (MISS_LIMIT 1),
       and B keeps its weight and TRACK_B in every pair, with consecutive data symbols, and paces alone
   * - ``near_check_threshold``
     - Frames of 1,024 symbols, B leading by 512. Consecutive frames differ in 39 sign bits of any 256
       positions up to index 5,120 and in 40 after it, and A's symbols carry 8 more of their own. Windows of 47
       against 8 do not decide, and the first of 48 against 8 does, SKEW = 512, DESKEW_STATUS [7:0] = 0x03
   * - ``near_check_port``
     - B leads 0.13 or 0.22 symbol inside N/2, with its symbols 9 and 16 cycles after A's in turn, so about
       one comparison in seven finds the other stream's SRAM busy with a pair read or a write and waits
   * - ``near_check_repeat``
     - B leads in frames that repeat exactly. No window decides, and B stays without weight and TRACK_B to the
       end, DESKEW_STATUS [7:0] = 0x01
   * - ``near_check_part``
     - As ``near_check_repeat``, with frames that differ from the one before in 20 symbols at positions 700 to
       719. Windows without them decide nothing, and the first window over them decides for B
   * - ``near_check_jump``
     - B leads, and A gains a symbol after the first window has decided. The decision waits for both
       streams' UW ends, and A's UW end moves A's positions, so the decision is dropped. A later window
       decides, SKEW = 529
   * - ``near_check_jump_waiting``
     - As ``near_check_jump`` with B gaining a symbol. B's next UW end, the first the decision waits for,
       drops it, SKEW = 527
   * - ``near_check_lock_jump``
     - B leads, fades right after its placement with frame lock held, and loses a symbol. The UW that
       confirms its lock again moves B's positions after a symbol without SNR code. The jump stops the
       windows, counting starts again N/2 + 8 of A's symbols later, and the first window after that decides
   * - ``near_check_move_outside``
     - B trails by N/2, 0.15 symbol late, and is placed leading within the band. Its arrival then changes, and
       the snapshot of its move lies 0.35 symbol from N/2, outside the band. The move still places it trailing
   * - ``late_after_loss``
     - A trails B by 210 symbols, as in ``trailing_late``. A sample gap of 40 symbols on both streams drops
       both (MISS_LIMIT 1). When they lock again, B is placed alone and A behind it 207 data symbols into the
       resumed frame. The 170 pairs without weight follow A's placement within 24 cycles, whereas after the
       reset in ``trailing_late`` none are sent
   * - ``blind_half``
     - A leads by N/2 - 0.5 symbol and its signal is gone for 2,668 symbols, with frame lock held (MISS_LIMIT
       8). B locks meanwhile and is placed trailing beside it, blind, with weight. A has neither weight nor
       TRACK_A until its first confirmed UW, where it is placed again leading, SKEW = -527,
       DESKEW_STATUS [7:0] = 0x07
   * - ``blind_far``
     - The same with B 300 symbols behind A. A's new placement leaves its pointer where it was
   * - ``blind_wrong_side``
     - B leads by N/2 - 0.5 symbol. While A's signal is gone its symbols come 60 cycles late, so B's placement
       finds A trailing by N/2 + 0.33 and places B trailing, on the wrong side and outside the band. A returns
       on time, is placed again trailing, and only then are both combined, SKEW = 528, DESKEW_STATUS [7:0] =
       0x03
   * - ``blind_band``
     - B trails by N/2 - 0.1 symbol and is placed within the band beside the blocked A: leading, with weight and
       without a check. A is placed again leading within the band when it returns, and its check confirms it,
       SKEW = -528, DESKEW_STATUS [7:0] = 0x07
   * - ``blind_handover``
     - B is placed within the band beside A and waits for its check. A's signal goes before a decision, B has
       TRACK_B from the second pair after A's first symbol without SNR code, and A is placed again and
       confirmed by its check when it returns

In every case the generator also runs the pairs through the combiner and decoder models and checks that two
consecutive decoded bits of one frame come at most 246 symbols (150 us) apart.
