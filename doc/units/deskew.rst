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
  to -N/2 + 1, so the integer would place the stream a frame off. A finer timing measurement does not mend
  this, because the two timing loops' phase jitter at 7 dB Es/N0, and a pointer synchronizer of one sample
  FIFO that takes an ``adc_clk`` edge one cycle later than the other (1/72 symbol), move any such measurement
  across N/2 for skews close enough to it. Near N/2 the pairing is therefore decided by the symbols.

  A stream placed beside the other with a reduced difference within three symbols of N/2 (D >= N/2 - 3 or
  D <= -N/2 + 2) is placed leading, at the lag of the other stream plus D, or D + N when D is negative. Its
  pairs are read as usual, but it has no weight (symbol 0 and SNR code 0 in the pair) until a pairing check
  passes. The check counts the first 192 pairs read from both streams whose words both have a nonzero SNR code,
  and compares the sign bits of I and Q of the two symbols of each pair. A word with SNR code 0 holds symbols
  from before that stream's frame lock, which a leading stream placed soon after its lock still has in the
  buffer, and their rotation can differ. When at least 288 of the 384 sign bits agree, the stream takes its
  weight from the next pair. Both satellites send the same bits, so a right pairing agrees in about 97% of the bits at
  7 dB Es/N0, and a pairing a frame off agrees in about half, unless both frames carry the same data.

  When the check fails, the stream is no longer tracked for a moment and is placed again at once, from the
  write pointers of that cycle, this time trailing (at D, or D - N when D is 0 or more). The usual rule for a
  trailing stream then applies (Pointer placement): the reads wait for its symbols, and beyond 32 symbols the
  frame under way ends early. A stream placed soon after its lock has SNR code 0 in its stored words up to
  its lock, so its check begins at a frame's first data symbol, and 192 pairs take it past the 192 trellis
  steps (128 data symbols) that the decoder mutes before a break. The break of a move then ends only the frame
  in which the check ran, and that frame still sends its first 64 data symbols' bytes. The new pairing is
  checked in the same way. When that check fails as well, the
  stream is dropped with its error flag set and waits for its next UW, where the whole sequence starts again.
  Meanwhile the other stream is decoded alone. A check also ends, with weight, when the other stream is no
  longer tracked.

  Placing the stream leading first means that the wrong guess costs only the 192 pairs of the check, because
  moving a stream from leading to trailing only makes the reads wait. The other way round, the reads would
  have to catch up N/2 symbols at three pairs a symbol, a burst that the output could not take.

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

  Within three symbols of N/2 the side of N/2 comes from the lags while both streams are tracked and no
  pairing check is under way: SKEW is positive when B's lag is the larger, so it reads the sign of the skew
  that the checked pairing found. Otherwise, and near N/2 only until a check passes, a true difference above
  N/2 has N subtracted and one below -N/2 has N added. SKEW lies in [-N/2, N/2].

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
     - Stream A has a read pointer and weight, which a stream placed near N/2 takes when its pairing check
       passes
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
     - Placement refused, lag overrun, or a pairing near N/2 found wrong both ways, sticky until datapath
       reset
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
difference of the newest symbols, the flags of the first frame after a reset, and the pairing check's
counters and flags, and the tracker has 223, with the three stages of SKEW.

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
sign bits. The generator finds the pairs of a check on its own. It derives the SNR code that each word of the
placed stream holds from the symbols and codes that stream delivered, and counts a pair only when that code and
the other stream's code are both nonzero. Around a check it also reads the DESKEW_STATUS that leaves with each
pair, in which the placed stream's TRACK bit must stay clear until the check passes. When a failed check began at
a frame's first data symbol, the 170 pairs without weight of the move must come at least 128 data symbols into
that frame, because the decoder mutes the 192 steps before a break and the frame before must be sent whole. The
model's pairs must hold the same transmitted symbol in both halves wherever both have weight, outside the frame
after a slip.

In the cases at or near a difference of N/2 that give SKEW in the table, the writers' difference at the last
placement must also be the one given there, and the model's SKEW and DESKEW_STATUS [7:0] two cycles after the
last symbol must equal the values in the table. SKEW is then the case's true skew rounded by the rule of Skew
measurement, with either sign allowed at exactly N/2. The status is taken there because later, with no symbol
coming, both ages saturate and the arrival difference no longer gives the true difference. SKEW near N/2 can
then read a frame off.

The testbench ``tests/units/deskew/deskew_tb.sv`` drives the same inputs, with other phases in the cycles
without a symbol, and checks every pair, its cycle, and the status registers two cycles after the last symbol
and at the end against the model. ``make unit-deskew`` runs it in Verilator and in the simulator that
``tools/`` names, after the generator has written the vectors (about 23 MB, 50 seconds) into
``build/units/deskew/cases``. The generator builds up to four cases at a time (``GENERATE_JOBS``). A case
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
       exactly N/2. Both streams have the same delays after their ticks, so the arrival difference at the
       status is exactly half a symbol, SKEW = 528, DESKEW_STATUS [7:0] = 0x03
   * - ``half_frame_a_leads``
     - A leads by 527.5 symbols and is placed beside B at exactly N/2. The half rounds up, SKEW = -527,
       DESKEW_STATUS [7:0] = 0x07
   * - ``half_frame_tie``
     - B's symbols come in the same cycles as A's and with the same phase, exactly N/2 ahead. B is placed
       leading at a position difference of exactly N/2 and has no weight in the 192 pairs of its check, which
       starts at the first data symbol of its confirming frame. It is weighted from the next pair on, with A's
       symbols of the same index, SKEW = 528 (either sign allowed), DESKEW_STATUS [7:0] = 0x03
   * - ``half_frame_phase_b_leads``
     - Symbols in the same cycles, B's phase one step (1/1024 symbol) later than A's. B leads by 527.999
       symbols and is placed beside A at exactly N/2, SKEW = 528, DESKEW_STATUS [7:0] = 0x03
   * - ``half_frame_phase_a_leads``
     - As ``half_frame_phase_b_leads`` with A's phase one step later. A leads by 527.999 symbols and is
       placed, SKEW = -528, DESKEW_STATUS [7:0] = 0x07
   * - ``half_frame_age``
     - B's symbols come one cycle after A's, with phase 0 against A's 255 and no delay after their ticks, so
       A arrived 16.9 cycles later and leads by 527.77 symbols. B, at a position difference of exactly N/2,
       is placed leading and fails its check. It is placed again 528 symbols behind A, the 170 pairs without
       weight follow at once, and B has weight after its second check, SKEW = -528, DESKEW_STATUS [7:0] = 0x07
   * - ``half_frame_age_leader_last``
     - As ``half_frame_age`` with A placed last. The snapshot one cycle after A's UW end does not yet hold
       B's symbol of the same sample, so the writers differ by N/2 + 1. The arrival difference of 1.23
       symbols keeps the true difference below N/2, and A is placed 529 symbols ahead of B's writer,
       SKEW = -528, DESKEW_STATUS [7:0] = 0x07
   * - ``half_frame_early_b_leads``
     - B's symbols come two cycles before A's of the same sample, with phase 240 against A's 7, so B arrived
       14.4 cycles later and leads by 527.8 symbols. At B's placement the writers differ by N/2 + 1, which
       reduces to -N/2 + 1, and only the arrival difference of 1.2 symbols places B ahead. SKEW = 528,
       DESKEW_STATUS [7:0] = 0x03
   * - ``half_frame_early_a_leads``
     - As ``half_frame_early_b_leads`` with the streams swapped. A is placed ahead, SKEW = -528,
       DESKEW_STATUS [7:0] = 0x07
   * - ``near_check_pass``
     - A leads by 525 symbols, at the edge of the band (writers 525 apart), and is placed right after its
       lock. Its symbols before the lock are noise with SNR code 0, so the check skips them and counts A's
       first 192 data symbols after the lock, which agree with B's in all 384 sign bits. A has neither weight
       nor TRACK_A up to the end of that check and both in every pair after it, with B's symbols of the same
       index, SKEW = -525, DESKEW_STATUS [7:0] = 0x07
   * - ``near_check_move``
     - B trails by 526 symbols, at the other edge of the band (writers 530 apart). B is placed leading with A
       pacing, a frame off, and its check starts where B's words were written after its lock. That must be
       the first data symbol of a frame, and the case fails otherwise. B is placed again behind A when the
       check fails. The 170 pairs without weight follow at once, 192 data symbols into that frame, B paces,
       and from the pair after its second check on it has weight and TRACK_B, with A's symbols of the same
       index, SKEW = -526, DESKEW_STATUS [7:0] = 0x07
   * - ``near_check_both_wrong``
     - B leads by 527 symbols with symbols unrelated to A's. Both checks fail at each of B's UWs, B never has
       weight, and ERROR_B is set. A is read without a missing symbol and loses its weight only in the 170
       pairs without weight after each of B's moves, which end A's frame early
   * - ``near_check_other_lost``
     - B trails by 527 symbols and is placed again behind A when its first check, a frame off, fails. A fades
       32 symbols into B's second check, whose pairs with A's words of SNR code 0 do not count, and A drops
       lock at its next UW (MISS_LIMIT 1). The check ends there with fewer than 192 pairs, and B has weight
       and TRACK_B in every pair read after the loss, with consecutive data symbols
   * - ``near_check_threshold``
     - B leads by 526 symbols. Its first 192 data symbols after its lock agree with A's in 287 sign bits, so
       its first check fails, the check after its move fails a frame off, and ERROR_B is set. B's UW ending at
       index 6,367 is blocked, so B drops lock (MISS_LIMIT 1) and locks again two frames later. Its first 192
       data symbols after that agree in 288, and B, placed leading again, passes that check, SKEW = 526,
       DESKEW_STATUS [7:0] = 0x23
   * - ``late_after_loss``
     - A trails B by 210 symbols, as in ``trailing_late``. A sample gap of 40 symbols on both streams drops
       both (MISS_LIMIT 1). When they lock again, B is placed alone and A behind it 207 data symbols into the
       resumed frame. The 170 pairs without weight follow A's placement within 24 cycles, whereas after the
       reset in ``trailing_late`` none are sent

In every case the generator also runs the pairs through the combiner and decoder models and checks that two
consecutive decoded bits of one frame come at most 246 symbols (150 us) apart.
