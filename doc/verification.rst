Verification
============

The chip is verified at its pins by one self-checking testbench, ``srx_tb``, written
from the interface chapter alone. It drives both tuner channels with a modelled
satellite signal, reaches every register through a model of the ring host, and
rebuilds the decoded bytes and frames at the output port, where it compares them
with the bytes that were sent. Nothing inside ``dut`` is read.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/srx_tb_pkg.sv``
     - Register map, unique word, nominal clock periods, the failure report
   * - ``tb/srx_transmitter_pkg.sv``
     - Transmitter: random data bytes, the rate 1/2 K = 7 coder (171, 133), the
       rate 3/4 puncturer, the framer with the unique word, QPSK mapping. It keeps
       the last 64 frames and 65,536 symbols.
   * - ``tb/srx_channel_pkg.sv``
     - One satellite path and tuner channel: root-raised-cosine pulses (roll-off
       0.35, eight symbols long, 36 polyphase branches, so each sample costs eight
       multiply-adds a rail), delay in samples and fractions of a sample, carrier
       offset, level, spectrum inversion, IF
       at a quarter of 59.04 MHz, white Gaussian noise and a 10-bit converter in
       offset binary or two's complement
   * - ``tb/srx_ring_host.sv``
     - Ring host: frames of 32 bits (or cut short), the shortest gap of two
       cycles, read data taken at edges 17 to 32, and a check that ``ring_do`` is
       0 at every other capture
   * - ``tb/srx_monitor_pkg.sv``
     - Output monitor: nibbles to bytes, bytes to frames, frame identification
       and comparison, and the decode-rate measurement
   * - ``tb/srx_tb.sv``
     - Clocks, the chip, the runs, the stored-stimulus player
   * - ``tb/bench.mk``
     - Build in Verilator, the long runs (``make bench-long``) and the runs from a
       random start state (``make bench-random-start``)
   * - ``tests/cases/bench/``
     - Stored stimulus (``stimulus.hex``) and the registers and bytes that the
       reference models expect from it (``expected_defaults.hex``,
       ``expected_tuned.hex``), written by ``generate.py`` in the same folder

The carrier phase and the IF are computed at the real sampling instant, and the
pulse shape at the nearest point of the nominal 59.04 MHz grid. A converter clock
off nominal therefore shows up as a small frequency and timing drift, as it does
with a real tuner, and a stopped converter clock loses the samples of that time.
A satellite can also be delayed by a fraction of a sample. Its pulse is then
evaluated at the shifted times with the scale of the grid's table, and with no
fraction the grid's table itself is used.

Both satellites are on the air when a run starts, as if the chip were switched on
in the middle of a broadcast. The trailing satellite reaches its first frame start
600 symbols after power-on, soon after its demodulator can first lock, so that
acquisition does not wait a whole frame for the next unique word.

In every run satellite A is received at -12 dBFS (of a full-scale sine) with a
carrier offset of +7 kHz and satellite B at -15 dBFS with -11 kHz. Both have an
Es/N0 of 12 dB, at which either satellite alone decodes without error. Converter
data change just after the rising edge of ``adc_clk``, ring inputs 20 ns after the
rising edge of ``ring_clk`` (10 MHz), and the output port is taken at the falling
edge of ``out_clk``, which gives what a rising-edge capture gets in the chip's
output budget.

Every edge of ``core_clk`` is exact, with the 50% duty cycle that the
constraints give it, because the latches of the chip's clock gates take the
falling edge. The falling edges of ``adc_clk`` and ``ring_clk`` are placed on the
nearest edge of ``core_clk`` (up to 2.1 ns off), because the chip uses only their
rising edges. Each rising edge of ``adc_clk`` is placed on the falling edge of
``core_clk`` inside the same ``core_clk`` cycle (up to 4.2 ns off). It then keeps
its order with every rising edge of ``core_clk``, so every transfer between the
two clocks happens in the same ``core_clk`` cycle as with the exact edge, and the
chip runs cycle for cycle as it would. The converter model still takes each
sample at the exact edge time. Only the stored-stimulus cases of ``ring`` keep
exact rising edges, because their pin window is measured from them. The rising
edges of ``ring_clk`` stay exact. A time step of its own would cost the simulator
a whole evaluation of the chip (see Results).

Moving the rising edge has one visible effect. A testbench event that falls
between the exact and the moved edge, such as a change of a satellite's gain,
reaches the converter one sample earlier or later. With seed 1 this happens in
``loss`` only, whose frames are sent up to 1.7 us apart from before, with the same
frames judged and no bit error.

The transmitter coder takes the newest bit as the most significant bit of the
7-bit generators, as in DVB-S, and the IF is formed as Re{x exp(j 2 pi f t)}.
The coder, puncturer and framer were checked against an independent Viterbi
decoder, and the pulse shaping, level and noise against an ideal matched-filter
receiver (0 errors, Es/N0 measured as 12.2 dB for 12 dB set).

Checks
------

The monitor applies these rules in every run. A mismatch prints ``BENCH FAIL``
with the reason and ends the run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Exception
   * - A byte is two consecutive valid nibbles, ``out_sof`` only with a high nibble
     - A byte cut by a reset
   * - Every byte belongs to a frame that began with ``out_sof``
     - None
   * - A frame has exactly (N - 32) x 3 / 16 bytes
     - A frame cut by a reset or by ``OUT_CONFIG.ENABLE``, in ``late_placement``
       and the ``near_half`` runs the frame under way when a stream is placed,
       and in ``both_return`` the frame under way when both streams are lost
   * - Each frame matches a transmitted frame without a bit error
     - After a front-end reset (except in ``fifo_resets``), a stopped ``adc_clk``
       or a slip (see below)
   * - Frame numbers follow one another
     - A gap after a reset, a slip or the loss of both streams, which never
       allows a repeated or older frame
   * - Two consecutive bytes of a frame leave at most 150 us apart (interface
       chapter, Output port)
     - A gap across a stop or a start of ``adc_clk``, and a frame dropped at a
       restart of the port (``OUT_CONFIG.ENABLE``)
   * - ``out_valid`` stays 0 in a datapath reset, a self-test, or with the port
       disabled, and no output is unknown
     - None
   * - Every change of ``out_data``, ``out_valid``, ``out_sof`` and ``out_lock``
       comes within 55% of the ``out_clk`` period after its rising edge
       (interface chapter, Port timing)
     - In ``out_port_reset`` late changes are counted and printed, and the run
       judges the count
   * - Every status and error flag read matches the register map
     - None

After a front-end reset or a stopped ``adc_clk``, frames with errors and frames
that match no transmitted frame are counted and printed, not failed, until the
first exact frame that the transmitter began after the event. From then on every
rule holds again. These events cut the sample stream in the middle of a frame
while frame synchronization may still hold its lock, so only the output after
reacquisition can be judged. ``fifo_resets`` allows cut and withheld frames after
its resets but no wrong byte, as after a slip.

After a one-symbol slip the frame under way may end early and the chip may
withhold whole frames, but every byte that it sends must be right. The allowance
ends with the first exact frame from the slipping satellite's next frame on. A
withheld frame is printed as ``monitor: frames N to M not sent``.

When a stream is placed more than 32 symbols behind the read position beside a
tracked one, the frame under way may end early (interface chapter, Output port).
``late_placement`` allows at most one such cut at each placement, with every byte
that is sent right. No frame may be lost or wrong, the next frame must leave whole
from its ``out_sof``, and the byte gap rule holds throughout. On the RTL of
commit dc70830, which stalled the frame instead, ``late_placement_a`` fails with
``BENCH FAIL: monitor: byte 38 of the frame begun at 2630.1 us came 280.0 us
after byte 37, limit 150 us``, and ``late_placement_b`` with a gap of 281.0 us.
On the RTL of commit 1d0d914 the first and third placements of each run cut a
frame after 31 and 26 bytes (27 in ``late_placement_b``), and the other two cut
none.

The first frame decoded after a datapath reset (``CTRL.DP_RESET`` or a self-test)
is the exception. When the trailing satellite is placed more than 32 symbols
behind within its first 234 data symbols, that frame is held and must be sent
whole (interface chapter, Output port). ``bist`` judges this after each of its two
self-tests. It reads ``STATUS`` until both frame locks are set. The frame in which
the first satellite locked is the first one decoded, and it is held when the other
satellite trails by more than 32 symbols and its lock is seen before position 266
of that frame. It must then be the first frame sent after the reset, whole. The
position is counted at the converter, from the end of the read that showed the
lock, so it is later than the chip's read position and a held frame can go
unjudged but is never judged by mistake. With a skew of 40 symbols nothing is held
when B locks first or a frame after A, which happened after 28 of the 47
self-tests and datapath resets of seeds 1 to 17. ``bist`` then adds up to eight
datapath resets at random points of a frame, and it fails when none of these
acquisitions held its first frame. No seed needed more than two. With seed 1 both
self-tests were followed by B locking first, and the first datapath reset held
frame 14::

   bist: after the datapath reset: A locked first in frame 14, B 40.31 symbols behind locked at position 86
   bist: after the datapath reset: frame 14 held for B and sent whole

The monitor identifies a frame, whole or cut, by its first bytes. A piece of a
few bytes can match an old frame as well as a new one, so a tie goes to the first
frame after the last one judged.

The monitor times every byte of a frame from the byte before it and prints the
largest gap of the run in its ``summary`` line, which is 118.4 to 129.3 us in the
sign-off set with seed 1 (``ring`` passes no byte to the monitor). Front-end
resets are not excepted, because the runs hold them for 3.4 us (6.8 us for the
first one of ``fifo_resets``), which the margin of the bound over its derivation
(126.2 us) covers.
With MISS_LIMIT 1 (``+sync_config=110c``) ``fifo_resets`` fails on this rule with
seeds 1 to 6, and with ``+seed=5`` at a byte 471.7 us after the one before it
(``make -f tb/bench.mk bench-build`` on the RTL of commit 5a04490).

Stored stimulus
~~~~~~~~~~~~~~~

The modelled satellites above are not bit exact, so they cannot catch a small
numeric fault that the decoder absorbs. The ``ring`` run therefore also plays a
stored stimulus of 82,944 converter samples (2,304 symbols) on both channels and
compares the frozen status with the reference models bit for bit. Satellite A is
at 9 dB Es/N0 and is blocked with its noise going on from symbol 1,850 to 1,970,
so its fade detector and loop hold act. Satellite B is at 12 dB and trails by 20
symbols, and frames have 288 symbols.

The player resets and configures the chip with ``adc_clk`` stopped, starts the
clock and drives sample n so that the edge n + 3 takes it, as the interface
chapter gives for the front-end reset. Each code is put on the pins at the first
``core_clk`` edge from 11.0 ns after a rising edge and replaced by a random code at
the first ``core_clk`` edge from 2.0 ns after the next one, so a capture on the
falling edge (6.4 to 10.6 ns after the rising one) takes the random code. After
the last sample has left the front end, ``adc_clk`` stops, and 100 us later the
run reads these registers and compares every bit:
``DEMOD_STATUS``, ``SNR``, ``FREQUENCY`` and ``AGC_GAIN`` of both demodulators,
``SYNC_STATUS``, ``SKEW``, ``DESKEW_STATUS``, both ``UW_MISSES``,
``DECODER_STATUS`` and ``BYTE_COUNT``. Every byte from the output port must also
equal the model's, in number and value.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Case
     - Settings
     - Place in the run
   * - ``defaults``
     - Every register at its reset value except ``FRAME_LENGTH``
     - First, from the first chip reset
   * - ``tuned``
     - A: ``CONTROL`` 0x0046 (hold disable, AGC step 6), other loop gains and
       target. B: ``CONTROL`` 0x0028 (wide loops only, AGC step 8), target 768.
       ``COMBINER`` 0x0005 (satellite A alone, gain 1), so the noise that A
       sends before its fade is detected is decoded
     - Last

You regenerate the files with ``python3 tests/cases/bench/generate.py`` after a
change to a model that alters them. It runs the transmitter, channel, front-end,
demodulator and frame synchronization models and the chain model's core
timeline, in about 3 s.

In the blockage runs the decoded bit errors are counted, and the bound is 64 bits
over the run. Because combining must never give a blocked satellite's symbols
weight, the other satellite alone must carry the output, and it decodes without
error. The bound only allows the SNR estimate a short settling at the edges of a
blockage. A weight that is not delayed with its symbols (the fault of review
finding R1) gives noise full weight for a whole skew, which is thousands of bit
errors.

The decode rate is measured from the starts of the output bursts within a window
of at least 4,000 symbols (seven frames of 576) that starts one frame after lock,
because the decoder sends its bytes in bursts. The
figure is printed as ``FIGURE cycles_per_symbol``. It is 72.0 at nominal clocks,
and the limit is 72.4.

Runs
----

Every run is named by its plusarg ``+test=NAME``, and the sign-off command adds
``+period_ns`` of ``core_clk``. ``+seed=N`` changes the data and the noise, and
``+frame=N``, ``+skew=N`` and ``+sync_config=HEX`` override the run's frame
length, skew and ``SYNC_CONFIG``, and ``+offset_symbols=N`` the length of the
converter clock's offset in ``adc_fast`` and ``adc_slow`` (2,500 symbols).
``+half_skews=N`` runs only the first N of the four skews of ``skew_half``, and
``+near_half`` gives it four skews closer to N/2, described after the table of
long runs. ``+near_phase=N`` (0 to 8, default 2) sets the trailing satellite's
delay modulo 9 samples in the ``+near_half`` runs. ``+return_position=N``
(default 200) sets the position of the leading satellite's frame at which the
signals of ``both_return`` come back, and ``+skew_reads=N`` (default 9,000) the
number of SKEW readings of ``skew_reads``.
A watchdog ends each run after its expected length in frames plus 2 ms of
simulated time. The first twelve runs below are the
sign-off set of ``design.json``, and the others are the long runs.

``adc_fast`` and ``fifo_resets`` set MISS_LIMIT to 2 (``SYNC_CONFIG``
0x120C). A gap in the samples shifts both streams, and with the reset value of 4
the synchronizers keep a shifted stream for four frames before they search again.
The shorter limit saves two frames after each of the ten gaps in these runs and
leaves the sample path that they check unchanged. The run writes ``SYNC_CONFIG``
just after it releases the soft resets of its configuration, so the release comes
at the same time as in the other runs. Written before the release, it delays the
release by one ring frame (3.4 us), the receiver misses the first unique word
after lock, and acquisition takes a frame (176 us) longer.

With MISS_LIMIT at 1 (``+sync_config=110c``) the RTL before commit 50860b6 broke
the rule for an interruption in the interface chapter (Interruptions and fades).
Both synchronizers dropped lock at their first unique word after the gap, and the
deskew buffer then read nothing until a stream was placed again. If it had read
no pair without weight before the streams dropped, the combiner did not stop and
the decoder got no break step. The decoder, whose latency is counted in steps,
kept the tail of the interrupted frame and sent it about 650 us later, joined to
the next confirmed frame, with bits next to the join wrong on either side. With
``+seed=1`` the last 32 bytes of frame 27 (front-end reset at cadence cycle 5)
came 646 us after its first 16, with one bit error in the last byte, and seeds 2,
3, 4 and 6 failed on a wrong byte at a join. Seed 5 sent the last bytes of a cut
frame 472 us late without an error. With MISS_LIMIT 2 the streams kept lock
through the first missed unique word, and the pairs without weight read in the
next frame stopped the combiner and emptied the decoder first. The deskew reader
now sends 170 pairs without weight when its last tracked stream drops (deskew
chapter, Pairs after the last stream is lost), and the long run
``fifo_resets_miss1`` passes. With ``+sync_config=110c`` and seeds 1 to 6,
``fifo_resets`` passes with 5 to 10 exact and 16 to 18 cut frames, no bit error and
largest byte gaps of 124.1 to 129.3 us (testbench of commit 4397329; the one
before, which waited for an exact frame after each case, gave 19 exact and 18
cut frames and gaps of 127.2 to 129.7 us). ``fifo_resets`` accepts no wrong frame after a
front-end reset, because the first symbol after a gap clears ``confirmed`` (frame
synchronization chapter).

The other runs keep the reset value. ``resets_min`` keeps it although its
front-end reset also leaves a gap: with MISS_LIMIT 2 that case took two frames
less, but the later steps then fell at other points of the carrier loop's
acquisition, satellite B took 680 us instead of 211 us to regain carrier lock
after two of the nine cadence steps, and the run took 0.35 ms longer with seed 1.
With ``+seed=21`` and the testbench of commit 243acd4, ``resets_min`` fails on its
carrier lock limit of four frames (702 us) after the chip reset at cadence cycle
4. In a scratch copy with the limit raised and the demodulators probed, satellite
B started about half a symbol from its timing lock point. Timing lock came after
1,280 symbols and carrier lock after 1,536 symbols (937 us), while the other eight
steps locked 183 us after their release. This is the timing loop's acquisition
tail that the demodulator chapter gives (Figures), not a reset fault. The
testbench of commit 4b95d59 passed this seed, since the moved edges of ``adc_clk``
put the front end's reset release at another point of the sample cadence. The
run's limit was left as it is, so a seed that meets the tail fails.

.. list-table::
   :header-rows: 1
   :widths: 12 8 48 8 24

   * - Run
     - Frame
     - What it shows
     - Review
     - Figure
   * - ``workload``
     - 576
     - Both satellites (B leads by 25 symbols), sustained decode, SKEW, lock and
       status bits, no missed unique word, BYTE_COUNT against the port, each
       satellite alone through ``COMBINER``, and the port disabled for half a frame.
       Its activity is the decode workload for power.
     -
     - ``cycles_per_symbol``
   * - ``bist``
     - 288
     - Self-test of all ten SRAMs: busy, a second start ignored, pass, no failing
       SRAM, ``BIST_DONE`` on ``ring_irq`` and its clearing, and its length from
       the starting write to the rise of ``ring_irq`` (43.3 to 44.0 us). Then a
       self-test in mid-reception: ``out_lock`` falls, no byte is sent,
       reacquisition, and the same length. At least one acquisition must hold
       its first frame for the trailing satellite and send it whole (see
       Checks).
     -
     - self-test length in us (printed)
   * - ``ring``
     - 288
     - Reset values of every fixed register, write and read-back of every
       read-write register (fields that the map leaves to a unit are found by
       writing all ones), read-only registers ignoring writes, all 89 unmapped
       addresses, frames cut after 1 to 31 bits, back-to-back frames, the
       ``FE_CONFIG`` rule with ``CONFIG_ERROR``, ``ring_irq`` set, masked and
       cleared, frames ignored during a chip reset. Before and after these, the
       stored stimulus with the ``defaults`` and ``tuned`` cases
     - R13
     -
   * - ``resets_min``
     - 288
     - ``rst_n`` of 400 ns in mid-frame, with a ring access in the first
       ``ring_clk`` cycle after it, each soft reset and both together at the shortest that
       the ring gives, ``rst_n`` inside both soft resets, ``rst_n`` swept in steps of
       two core cycles across a ring write crossing into the core, and across
       nine cycles of the sample cadence, each followed by a working ring and
       receiver
     - R11
     -
   * - ``skew``
     - 2,032
     - A leads by 1,000 symbols, SKEW, and a one-symbol slip of the trailing
       satellite (B one symbol later) at a random point of the first combined
       frame
     -
     -
   * - ``loss``
     - 288
     - Blockage of the trailing satellite until it loses frame lock and its
       return, then the same for the leading one, with the output unbroken
     -
     - bit errors (printed)
   * - ``blockage``
     - 2,032
     - B leads by 1,000 symbols, SKEW, a one-symbol slip of the trailing
       satellite (A one symbol earlier), then B is blocked for 500 symbols, with
       the error count bounded until the blocked symbols have left the deskew
       buffer
     - R1
     - bit errors (printed)
   * - ``adc_fast``
     - 288
     - ``adc_clk`` 200 ppm fast for over 2,500 symbols with no FIFO overflow, then
       stopped for 200 symbols: no byte is sent, and reception resumes
     - R2
     -
   * - ``adc_slow``
     - 288
     - ``adc_clk`` 200 ppm slow for over 2,500 symbols, with two's complement
       samples and satellite B's spectrum inverted through ``FE_CONFIG``
     - R2
     -
   * - ``fifo_resets``
     - 288
     - ``FE_RESET`` and then ``DP_RESET``, each alone in mid-frame, with the write
       that sets them ending at each of the nine cycles of the sample cadence
       (counted from the last front-end release). Each is followed by
       reacquisition (a frame begun after the reset, sent with correct bytes), and
       no FIFO overflow, and the last of each kind by an exact frame. The first of
       each kind also reads the status under the reset and the registers in the
       first ring frame after it, and every datapath reset must take
       ``out_lock`` low and keep the port quiet. ``+sync_config=110c`` gives
       MISS_LIMIT 1 (long run ``fifo_resets_miss1``)
     - R11
     -
   * - ``fade``
     - 288
     - B leads by N/2 - 0.125 symbols with MISS_LIMIT 1, within the quarter symbol
       where a satellite placed beside the other waits for its pairing check.
       B locks first and A, placed beside it a symbol off in the writers'
       difference, is checked and moved to trailing. B then fades by 30 dB over
       200 symbols, drops out of lock and recovers in mid-frame, and is placed
       again beside A, this time the leader placed second. After each placement
       both streams must be tracked within a time limit, A pacing, no error flag
       and SKEW of the skew's sign, with every byte correct
     -
     -
   * - ``skew_reads`` with ``+skew_reads=3000``
     - 288
     - A leads by 40.28 symbols, with B's strobe held at a sample boundary and
       its widest timing gain. SKEW is read 3,000 times, and every reading must
       be -40. The pairing near N/2 is judged in ``fade`` and in the long runs
       ``skew_half_a``, ``skew_half_b``, ``skew_near_half_a``,
       ``skew_near_half_b``, and ``near_half_noise`` to ``near_half_margin``
     -
     -
   * - ``skew_max``
     - 20,368
     - A leads by 10,168 symbols (``+skew=-10168``: B leads), SKEW and
       ``DESKEW_STATUS``, then two frames decoded from both satellites without
       error
     -
     -
   * - ``end_slips``
     - 288
     - A leads by 40 symbols. Satellite A (``+satellite=B``: B) slips one symbol
       late and then one symbol early at each of the last 30 positions of a
       frame, 60 slips. After each, every byte sent must be right, and the next
       frame must be the first exact frame, within six frames. The run prints a
       table of the positions (``FAIL`` for a wrong byte, ``held`` for a
       withheld next frame) and fails if any slip sent a wrong byte or withheld
       the next frame.
     -
     - slips with wrong bytes, slips with the next frame withheld
   * - ``replace_pairs``
     - 288
     - B leads by 5 symbols, with MISS_LIMIT 1. A drops frame lock, and B drops
       as the last tracked stream 8 symbols before the unique word that
       confirms A, so A is placed while the pairs without weight after the loss
       of B are still going out. The frame under way is cut with every byte
       right, the next one comes exact from A alone, and both satellites are
       combined again after B returns (see below).
     -
     - ``out_lock`` low time, last byte of the cut frame after the loss

``+stored_delay_ns=T`` delays the start of ``adc_clk`` for the stored stimulus by T
ns, which moves its phase against ``core_clk``. The ``ring`` run passed with 0, 3,
11, 29, 47, 63, 81 and 97 ns, so the frozen status does not depend on that phase.

Run the sign-off set with ``signoff run signoff/srx_chip.toml --only
design,bench`` from the project's root. ``make bench-long`` builds ``srx_tb`` with
Verilator (``--binary --timing``) from the files of ``design.json``, runs the 21
long runs below up to ``THREADS`` at a time, and prints their SKEW, lag, slip
table and times. It fails when a run fails, times out (``BENCH_TIMEOUT``, 900 s)
or does not run. ``make bench-skew_max_a`` and the like run one of them. The
testbench also runs in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Long run
     - Plusargs
     - Satellites
   * - ``skew_max_a``
     - ``+test=skew_max``
     - A leads by 10,168 symbols
   * - ``skew_max_b``
     - ``+test=skew_max +skew=-10168``
     - B leads by 10,168 symbols
   * - ``end_slips_a``
     - ``+test=end_slips +satellite=A``
     - the leading satellite slips
   * - ``end_slips_b``
     - ``+test=end_slips +satellite=B``
     - the trailing satellite slips
   * - ``fifo_resets_miss1``
     - ``+test=fifo_resets +sync_config=110c``
     - as ``fifo_resets``, with MISS_LIMIT 1 (see Runs)
   * - ``replace_pairs``
     - ``+test=replace_pairs``
     - B leads by 5 symbols, then by 8, MISS_LIMIT 1 (0x110C) by default
   * - ``adc_fast_long``
     - ``+test=adc_fast +offset_symbols=16000``
     - as ``adc_fast``, with the offset held for 16,000 symbols
   * - ``out_port_reset``
     - ``+test=out_port_reset``
     - A leads by 40 symbols. Datapath resets and self-tests at each eighth of
       the ``out_clk`` period, half of them in a byte burst, then ``rst_n``
   * - ``late_placement_a``
     - ``+test=late_placement``
     - A decoded alone, B placed beside it four times, 297, -250, 275 and -300
       symbols behind A (a negative lag makes B lead)
   * - ``late_placement_b``
     - ``+test=late_placement +skew=-297 +satellite=B``
     - as ``late_placement_a`` with the satellites exchanged
   * - ``skew_half_b``
     - ``+test=skew_half``
     - B leads by 527.78 down to 527.58 symbols (N/2 = 528), A paces
   * - ``skew_half_a``
     - ``+test=skew_half +skew=528``
     - A leads by the same skews, B paces
   * - ``skew_near_half_b``
     - ``+test=skew_half +near_half``
     - B leads by 527.97 down to 527.78 symbols, with both newest symbols in
       one core cycle. Both combined with A pacing, SKEW 527 or 528
   * - ``skew_near_half_a``
     - ``+test=skew_half +near_half +skew=528``
     - A leads by the same skews, B paces, SKEW -527 or -528
   * - ``alone_slips_a``
     - ``+test=alone_slips +satellite=A``
     - A decoded alone slips one symbol late and early 55 to 59 data symbols
       before the frame end, ten rounds. Every byte right, no frame withheld and
       the last 24 bytes or more of the slipped frame muted
   * - ``alone_slips_b``
     - ``+test=alone_slips +satellite=B``
     - as ``alone_slips_a``, with B alone
   * - ``near_half_noise``
     - ``+test=near_half_noise``
     - A or B, drawn in each of 14 rounds, leads by 143.972 symbols (N/2 = 144)
       at 8 dB Es/N0
   * - ``near_half_fraction``
     - ``+test=near_half_fraction``
     - as ``near_half_noise`` without noise, at 143.975 to 143.996 symbols
   * - ``both_return_a``
     - ``+test=both_return``
     - A leads by 211.9 symbols, both vanish and return four times, MISS_LIMIT 1
   * - ``both_return_b``
     - ``+test=both_return +satellite=B``
     - as ``both_return_a``, with B leading
   * - ``skew_reads``
     - ``+test=skew_reads``
     - A leads by 40.28 symbols, B's interpolator phase about a sample
       boundary, SKEW read 9,000 times
   * - ``near_half_same``
     - ``+test=near_half_same``
     - A or B, drawn in each of 10 rounds, leads by N/2 - 2.5 to N/2 - 0.5
       symbols (N = 544, no noise), every frame the same bytes but a frame
       number until both satellites are tracked, random bytes after that
   * - ``near_half_fixed``
     - ``+test=near_half_fixed``
     - as ``near_half_same``, with bytes 2 to 87 the same in every frame and
       bytes 88 to 95 random throughout
   * - ``near_half_fixed_close``
     - ``+test=near_half_fixed_close``
     - as ``near_half_fixed``, 1/256 to 1/40 symbol below N/2
   * - ``near_half_held``
     - ``+test=near_half_held``
     - as ``near_half_fixed_close`` in 6 rounds, every frame the same bytes but a
       frame number for 8 frames after both frame locks, then random bytes
   * - ``near_half_margin``
     - ``+test=near_half_margin``
     - as ``near_half_same`` at 7 dB Es/N0 with random bytes, 0.30 to 0.45
       symbol below N/2
   * - ``near_half_blocked_a``
     - ``+test=near_half_blocked +satellite=A +seed=7``
     - A decoded alone, then A blocked as B comes on, N/2 - 1.2 to N/2 - 0.3
       symbols from A either way, 24 rounds; B placed beside A while A keeps
       frame lock on its flywheel, then A back
   * - ``near_half_blocked_b``
     - ``+test=near_half_blocked +satellite=B +seed=16``
     - as ``near_half_blocked_a`` with the satellites exchanged

With ``+near_half`` the skews are 19,007, 19,005, 19,003 and 19,000 converter
samples, 1 to 8 samples below N/2, and the trailing satellite's delay is set to 2
modulo 9 samples unless ``+near_phase`` gives another value. The newest symbols of both satellites then belong to one
decimated sample and come in the same core cycle, so only their interpolator
phases order them. Release 1.4 took the order from the cycle, and both runs fail
there at the first skew with ``DESKEW_STATUS`` 0x0030, both satellites refused
and neither tracked. When one satellite sends an exact frame alone before the
other is placed, the trailing satellite is placed at a lag below -32 and the
frame under way is cut (deskew chapter, Pointer placement). The run then allows
that one cut frame and waits three frames instead of two for the next exact one.

``near_half_noise`` and ``near_half_fraction`` use frames of 288 symbols, with
satellite A at +4 kHz and B at -3 kHz. Each of their 14 rounds draws the leading
satellite, sets ``CTRL.DP_RESET``, moves both satellites to the round's skew and
starts the write that clears the bit 2 us later, so the reset is held for 5.2 us.
The run then waits until both satellites have frame lock and both streams are
tracked, prints ``DESKEW_STATUS`` and SKEW, and receives three exact frames. Every
byte must be right. One frame that ends early after the placement is accepted,
since the interface lets the frame under way end there. After the three frames
``DESKEW_STATUS`` must show both streams tracked with the trailing satellite
pacing and no hold, and SKEW must lie within a symbol of the skew, A minus B, which
below N/2 holds only integers of its sign. Neither error flag (``ERROR_A``,
``ERROR_B``) may be set. In a scratch copy of the RTL that sets the flag at every
placement, ``near_half_noise`` fails in its first round with ``DESKEW_STATUS
0x0233 and SKEW 144 with B leading by 143.9722 symbols``. ``near_half_noise`` holds the skew one converter sample below
N/2 with both satellites at 8 dB Es/N0. ``near_half_fraction`` has no noise and
draws the skew in each round between 1/256 and 1/40 symbol below N/2, which the
channel model makes with a delay of a fraction of a sample (see Testbench).

The five runs with a payload of their own (``near_half_same`` to
``near_half_margin``) use frames of 544 symbols and follow the same rounds, with
carrier offsets drawn within 5 kHz either way in each round. The transmitter's
payload mode (``+payload=random``, ``repeated`` or ``header`` replaces a run's
first one) makes the frames repeat apart from a two-byte frame number, or repeat
apart from the number and the last 8 bytes. Where frames repeat, a pairing a frame
off agrees in nearly every sign bit, so these runs judge that the chip never
combines the satellites a frame apart whatever the payload (interface, Diversity).
``near_half_held`` also prints ``DESKEW_STATUS`` once a frame while the frames
repeat, and every byte must be right meanwhile. On release 1.6 the first four fail
in every seed tried (1 to 13), with the trailing satellite placed a frame off and
pacing.

``near_half_blocked`` uses frames of 544 symbols, SYNC_CONFIG 0x1F0C (MISS_LIMIT
15) and both satellites at 14 dB Es/N0 while on the air, with carrier offsets
drawn within 5 kHz. Each round draws which satellite leads and a skew of N/2 - 1.2
to N/2 - 0.3 symbols. With only the first satellite, F, on the air it sets
``CTRL.DP_RESET`` for 2 us, waits until F is tracked alone and receives 2N
symbols. Then F's signal goes off and the other's, G, comes on at one instant,
the noise of both going on. G must reach frame lock and confirmation while F
still has frame lock, and its bytes must leave within three frames of that. F
comes back 300 to 800 symbols after G has its TRACK bit, or 2N symbols after G's
lock if G has none by then. Within six frames of F's return both must be
confirmed and tracked with weight, the trailing satellite pacing, no error flag
and SKEW of the skew's sign, and after 8N symbols the last four frames must be
whole and right. F's flywheel can stray by two symbols or more while it is
blocked, and its unique words are then not found on its return. Such a round
is printed as "F not confirmed again" and judged on G alone: G the only stream
with its TRACK bit, no error flag and the last four frames whole and right. Every
byte must be right throughout. On release 1.7 both runs fail at their default
seed and at every seed from 1 to 16, with B placed beside the blocked A on the
wrong side of N/2 and every byte of the combined frames wrong, or with G placed
without weight and no byte sent for thousands of symbols.

``both_return`` uses frames of 640 symbols, MISS_LIMIT 1, both satellites at 14
dB Es/N0 and A leading B by 211.9 symbols (``+satellite=B`` makes B lead). Once
both are decoded, both signals vanish at once, with their noise going on, for a
length drawn between 900 and 1,300 symbols. Both frame locks must fall and
neither stream may be tracked before the signals come back at position 200 of
the leading satellite's frame. The trailing satellite's unique word ends 44
symbols after that, before either demodulator can relock. The leading satellite
then finds its next unique word first and is placed alone when it locks a frame
later, and the trailing one is placed about 212 symbols after it. The run
follows the placements in ``DESKEW_STATUS``, checks the trailing satellite
pacing and SKEW, and waits for two exact frames. Every byte must be right, and
no two consecutive bytes of a frame may leave more than 150 us apart at the
output port. A return after which the trailing satellite is placed first,
because the leading satellite's demodulator missed its first unique word, is
judged as well but not counted. The run needs four returns with the leading
satellite placed first, within eight.

``skew_reads`` uses frames of 288 symbols and places A 40.28 symbols ahead of B,
with B's delay 1.1 samples and A's 2 samples later than in the other runs, which
on the RTL of commit 03bbe9e keeps B's interpolator phase about a sample boundary.
Once both satellites are decoded, the run sets B's ``TIMING_GAIN`` to 0x4052
(tracking proportional path error >> 0, integral step error >> 4), the widest
tracking gain, so that B's strobe crosses the boundary more often. It then reads
SKEW 9,000 times, 0 to 5 ring cycles apart so that the reads fall in every core
cycle of a symbol. Every reading must be -40, A minus B rounded to the nearest
symbol (interface chapter, register ``SKEW``), and every byte must be right. The
run is there for a fault that shows in single core cycles of SKEW (see Mutation
check). It passes in 16 to 19 s (34.3 ms simulated), and every reading was -40
with seeds 1 to 3 as well. In a scratch copy of the testbench that printed the
reader's arrival difference, the fraction that SKEW rounds stayed between 0.08 and
0.43 symbol, at least 0.07 symbol from the rounding point.

In ``end_slips`` a slip at position p is placed exactly at the first sample of
that symbol. A late slip sends symbol p - 1 twice, and an early one leaves out
symbol p, so the slipping satellite's next unique word comes one symbol late or
early. The late slip and the early slip that follows it leave the skew as it
was.

``replace_pairs`` places a stream while the 170 pairs without weight that follow
the loss of the last tracked stream are still going out (deskew chapter, Pairs
after the last stream is lost). The pairs take 4,080 core cycles, about 57
symbols, so the unique word that confirms the new stream must end less than that
after the loss. Satellite A, which trails B by 5 symbols, slips three symbols
late at the first symbol of a unique word. That unique word then ends beyond the
synchronizer's one-symbol window, so A misses it and drops frame lock with
MISS_LIMIT 1, while its demodulator keeps lock. In SEARCH it finds the shifted
unique word at once, and it confirms the next one, which now ends 8 symbols after
B's. B is blocked, with its noise going on, from the first sample of that unique
word, so it misses it and drops as the last tracked stream. A fade would not fix
the frame in which A confirms, because the demodulator declares carrier lock only
at the end of a 256-symbol window (demodulator chapter, Fade detector).

The run fails unless the pins and registers show that order:

* Before B is blocked, ``SYNC_STATUS`` shows A without frame lock and B locked
  and confirmed, and ``DESKEW_STATUS`` shows B tracked alone, pacing and held.
* ``out_lock`` falls exactly once, so for a while no stream has frame lock and
  none is tracked, and it rises again with A's lock less than 4,062 cycles later
  (the pairs less the 18 cycles of a placement).
* The first ``DESKEW_STATUS`` read after the rise shows A tracked alone at LEVEL
  0, and it ends within 4,080 cycles of the fall.
* ``UW_MISSES_A`` and ``UW_MISSES_B`` each rise by one.
* The frame under way is cut, with every byte right, and its last byte leaves
  within 6,000 cycles of the fall. That is the pairs, two tracebacks of about 990
  cycles and 160 cycles for the step queue and the output port.
* The next frame, decoded from A alone, is the first exact one, and no frame is
  withheld.
* After B returns, both streams are tracked and confirmed, and a frame that A
  begins after that is exact.

On the RTL of commit 94e2eef the run passes in ``make bench-long THREADS=4``
(1.87 ms simulated, 1.4 s), the same binary passes it with seeds 2 to 4, and the
four-state simulator prints the same lines with seed 1.
``out_lock`` is low for 472 core cycles (488 with seeds 2 and 3), the
``DESKEW_STATUS`` read ends 855 cycles (871) after the fall and reads 0x0001, and
the cut frame sends 36 of its 48 bytes, the last of them 4,036 cycles after the
fall. With a lead of 63 symbols (``+skew=-60``) A locks 4,448 cycles after the
fall, and the run fails.

With the decoder muting 192 steps before a break, the cut frame sends 24 of its 48
bytes, the last of them 1,892 cycles after the fall, and its ``out_sof`` leaves
after the fall. The run therefore tells the cut frame from A's next one by the
transmitted frame that the monitor matched, not by the time of ``out_sof``.

Two changes of the deskew reader in a scratch copy make the run fail. When data
reads no longer wait for the pairs while a stream is tracked, the weightless pairs
fall among A's first reads, A's first frame is not sent, and the run fails with
``BENCH FAIL: monitor: frames 6 to 6 lost``. When the placement clears the count
of pairs still to send, the decoder holds the end of the cut frame until A's
steps start the traceback of its block, and the run fails with ``BENCH FAIL:
replace_pairs: frame 5 sent 10404 core cycles after the loss of B, limit 6000``.
That frame's bytes are right and no byte gap passes 120.5 us, so with that bound
raised the run passes, and only the bound catches this fault.

Known faults
~~~~~~~~~~~~

Two design faults that the testbench has found, the two changes of the deskew
reader that ``replace_pairs`` must catch (see Runs), and the fixed sample schedule
of review item R2 stand in the sign-off configuration as faults (``[[fault]]``). Every whole sign-off run plants each in a
copy of the project and passes only when the named run fails on it and passes
without it.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Fault
     - Patch in ``tests/cases/faults``
     - Caught by
   * - Each side of a sample FIFO reset by its own domain's reset alone (review
       item R11)
     - ``fifo_one_sided_reset.patch``
     - ``fifo_resets``: register 0x06 reads 0x000b under the first ``DP_RESET``
       (8,282.687 us)
   * - No pairs without weight after the last tracked stream drops (the deskew
       reader before commit 50860b6)
     - ``held_tail.patch``
     - ``fifo_resets_miss1``: byte 16 of a frame 822.8 us after byte 15, against
       the 150 us limit
   * - Data reads of the deskew reader not held back by the pairs while a stream
       is tracked
     - ``reads_pass_pairs.patch``
     - ``replace_pairs``: the first frame from A alone is lost
   * - Placement of a stream clears the count of pairs still to send
     - ``pairs_cut_on_placement.patch``
     - ``replace_pairs``: the cut frame's last byte 10,404 core cycles after the
       loss, against the 6,000-cycle bound
   * - A sample schedule started every 18 core cycles, blind to the converter's
       offset (review item R2)
     - ``fixed_sample_schedule.patch``
     - ``adc_fast_long``: register 0x06 reads 0x000b at the end of the offset
       (10,514.987 us)

``signoff run signoff/srx_chip.toml --only faults`` caught all four in 510 s on
commit 0474ba3 with the testbench of ``replace_pairs``. The partial sign-off run of runs/29_bench_time.rst caught all
five in 254 s.

Random start state
~~~~~~~~~~~~~~~~~~

``make bench-random-start`` runs one test once for each seed from 1 to
``RANDOM_START_SEEDS`` (120 by default) with ``+verilator+rand+reset+2
+verilator+seed+N``, so every register and latch of the chip begins at a random
value before the first reset. ``RANDOM_START_TEST`` names the test (``bist`` by
default). A seed passes as a long run does, and a seed whose log shows a failed
assertion is counted as such. The target prints the count by result and by
assertion, and it fails when any seed fails or does not run.

Each clocked assertion in the RTL is off until its own reset has been asserted
once, because until then the registers hold their start state. The frame
synchronizer's check of its input register also waits until ``symbol_valid`` has
been low once after that reset. In Verilator a reset that is already low at time
zero gives the registers no edge, so a register behind a closed clock gate keeps
its start value through the whole reset, and the demodulator can hold
``symbol_valid`` high for up to about 1 us (115 cycles) after the release, until
its gate first opens. The chip's registers follow the level of the reset, so
after a real reset every check is on from the first cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Seeds
     - With an assertion, before
     - With an assertion, now
   * - ``make bench-random-start``
     - 120
     - 59
     - 0
   * - ``make bench-random-start RANDOM_START_TEST=workload RANDOM_START_SEEDS=30``
     - 30
     - 13
     - 0

Every seed ends with ``BENCH PASS``. "Before" is the RTL of commit 0187336. In
its ``bist`` seeds the frame synchronizers' check fired in 41 (20 at the first
clock edge, 21 after the reset release), the deskew reader's latency check in 21
and its spacing check in 4, and the combiner's second-step check in 7, each of
these three at the first clock edge only.

Limits
------

The twelve runs of the sign-off set must stay under 40 s of simulation together,
because the gate-level and mutation checks repeat them many times. Frames are
therefore shortened through ``FRAME_LENGTH``, mostly to the shortest that the
interface allows (288 symbols), and each run waits only for the frames that it
judges. The following cases are narrower than the interface allows, or not run:

* The largest skew in the sign-off set is 1,000 symbols, each satellite leading
  in one run. The largest skew of the interface, 10,168 symbols, needs frames of
  20,368 symbols and is decoded only in the long runs (``skew_max``), which
  ``make signoff`` runs but the mutation and coverage checks do not.
* Slips near the end of a frame are judged only in the long runs
  (``end_slips``). The slips of ``skew`` and ``blockage`` fall at a random point
  of a frame.
* The workload's frames of 576 symbols spend 5.6% of the time on unique words,
  against 0.13% at the default length, which leaves the decoder slightly more
  slack than a default frame does.
* The soft resets are held for 3.4 us, which is two back-to-back ring frames at
  10 MHz. The interface gives 1 us as their minimum, which the ring cannot make
  shorter at its highest clock.
* The seed draws the point in traffic at which a run starts. Random register
  values are run only from the start of ``bist`` and ``workload`` (Random start
  state above) and in the gate-level runs, which start from random values.
* Levels of -3 and -20 dBFS, carrier offsets of 20 kHz, and test mode with scan
  are not run by this testbench.
* The stored stimulus is one signal of 2,304 symbols, so its bit-exact checks
  cover only the states that this signal reaches. Its file holds 0.5 MB, and a
  longer signal would cost about 0.6 s a case for every 1,000 symbols.

Results
-------

In the release run of commit ef9df69, sign-off's bench check passes (17 of 17
items), with the twelve runs taking 45 s together (``rtl_simulation_s``) on a
host shared with another run, and 42 s in the record run of the same layout.
Coverage reads 97.79% of lines and 96.34% of branches, the mutation check
26 of 30 and 19 of 20 (see Mutation check), and the 28 long runs of ``make
bench-long`` pass. The figures below are those of earlier commits.

All eleven runs of the sign-off set pass, and sign-off's bench, coverage and
mutation checks pass on them (lines 97.9% and branches 96.8% covered, 26 of 30
and 18 of 20 mutants caught, with six survivors).
Sign-off's gate-level check passes all eleven runs from its four start states on
the synthesized and on the final netlist (22 of 22 items). These figures come from
the whole ``make signoff`` run of commit 2957756 (runs/26_record_run.rst), which
also ran the five long runs to a pass. The whole run of commit bf432b0
(runs/27_crosstalk_record.rst) gave the same figures and ran the six long runs,
``replace_pairs`` among them, to a pass. The whole release run of commit b532f80
(``make signoff`` with ``--release``, runs/28_release.rst) gave the same figures
and ran the six long runs to a pass.

Apart from ``fifo_resets``, whose cases now end sooner (runs/25_bench_time.rst),
the runs print the same lines as with the testbench of commit 4b95d59, frame for
frame, except ``loss`` (see Testbench), on the RTL of that commit. The
``summary`` line has since gained the largest byte gap (see Checks).

Most of the time is the evaluation of the chip, and each time step costs about the
same whether the receiver runs or ``adc_clk`` is stopped, so the time follows the
number of time steps and of processes that the simulator resumes. The testbench of
commit 0187336 took three time steps for every ``core_clk`` cycle, its two edges
and one edge of ``adc_clk``. Commit fb8b2b8 placed the falling edges of ``adc_clk``
and ``ring_clk`` on ``core_clk`` edges and made the converter driver a plain
``always`` block, which took 17% of the instructions out of ``fade`` (callgrind,
4.45 to 3.67 billion). The present testbench also places each rising edge of
``adc_clk`` on a ``core_clk`` edge (see Testbench) and moves ``adc_clk`` from the
``core_clk`` process, so only the rising edges of ``ring_clk`` still take time
steps of their own. ``fade`` then takes 342,951 time steps instead of 425,035, and
3.23 billion instructions instead of 3.66 billion (11.6% fewer). Moving the rising
edges of ``ring_clk`` as well took another 2.3% out of ``fade``, but it shifted the
ring accesses by a few ns, which moved the recorded self-test window and made
``resets_min`` 0.35 ms longer, so it was left out.

The table gives user CPU time (``/usr/bin/time``) of binaries built as the
sign-off command builds them, on the RTL of commit 4b95d59, with each run started as
the sign-off command starts it (``+verilator+seed+1 +test=NAME +period_ns=8.4688``),
one after another on one thread. The two binaries took turns run by run, and each
time is the shortest of three. The three rounds took 37.9, 37.1 and 36.2 s with the
testbench of commit 4b95d59 and 33.2, 32.8 and 31.9 s with this one. Simulated time
is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Run
     - Simulated (ms)
     - Time before (s)
     - Time now (s)
     - Notes
   * - ``workload``
     - 5.44
     - 3.00
     - 2.64
     - ``cycles_per_symbol`` 72.06, as before
   * - ``bist``
     - 1.56
     - 0.84
     - 0.75
     - self-test window 28,787 to 72,387 ns, as before
   * - ``ring``
     - 4.64
     - 2.51
     - 2.36
     - exact ``adc_clk`` edges in the stored cases, as before
   * - ``resets``
     - 3.15
     - 1.71
     - 1.55
     -
   * - ``resets_min``
     - 8.77
     - 4.80
     - 4.29
     -
   * - ``skew``
     - 5.50
     - 3.05
     - 2.66
     -
   * - ``loss``
     - 3.15
     - 1.75
     - 1.63
     - frames sent up to 1.7 us apart from before (see Testbench)
   * - ``blockage``
     - 6.67
     - 3.80
     - 3.25
     -
   * - ``adc_fast``
     - 5.25
     - 2.89
     - 2.56
     -
   * - ``adc_slow``
     - 4.32
     - 2.40
     - 2.07
     -
   * - ``fifo_resets``
     - 14.91
     - 8.16
     - 7.34
     -
   * - ``fade``
     - 1.39
     - 0.74
     - 0.67
     -
   * - total
     - 64.75
     - 35.65
     - 31.77
     -

The sign-off command runs the set side by side, and its ``rtl_simulation_s`` adds
the CPU times of the runs. On the machine of the table the twelve runs took 34.8 s
one after another, 32.9 s six at a time, and 39.9 to 46.3 s twelve at a time. On
the machine of commit 4397329, which is slower, twelve copies of ``fade`` side by
side took 1.09 to 1.26 s each against 1.11 s alone, and the twelve runs of commit
a36ca7e took 54.7 s one after another at one time and 39.95 s about an hour
later. The reading therefore follows the speed that the machine gives at the time
more than the load of the other runs. On that machine and day sign-off read 38.7
to 50 s for the twelve runs of commit a36ca7e and 40 to 50 s for the eleven of
commit 4397329, 46 s of them in the whole run of commit 2957756
(runs/25_bench_time.rst).

Commit 4397329 leaves out ``resets``, whose three resets the other runs already
made, and ends each case of ``fifo_resets`` when a frame begun after its reset is
under way, which takes the set from 64.75 to 60.54 ms of simulated time. Every run
waits only for the frames that it judges, and most of the rest is reacquisition
after a reset or a loss, which cannot be shortened without judging less. The
budget of 40 s is therefore met on a fast or quiet machine and missed on a slow
one.

``adc_fast`` and ``adc_slow`` now hold the converter's offset for 2,500 symbols
instead of 6,000. A schedule blind to a 200 ppm offset overflows the sample FIFO
only after about 10,000 symbols, so the old length did not catch the fault of
review item R2 either, and the long run ``adc_fast_long`` now holds the offset
for 16,000 symbols and fails on that fault (see Known faults). The sign-off set
simulates 56.33 ms, and sign-off read 39.8 s for it with ``--only`` and 35.2 s in
the whole run of commit a1cb49a, with no budget note (runs/29_bench_time.rst,
runs/30_record_run.rst).

The ``skew_max`` rows below come from ``make bench-long`` in the whole sign-off
run of commit aa4891a (runs/16_closure_pass.rst), four at a time, and the
``end_slips`` rows from ``make bench-long THREADS=4`` on commit 766c27c, which
holds the deskew fix. All four pass. Before
the slip correction's weightless pairs (the RTL of commit 69a35e9), both
``end_slips`` runs failed: 8 and 4 of their 60 slips sent wrong bytes (2 to 17
bit errors in the last bytes of the slipping frame), every one 2 to 18 symbols
before the frame's end.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 10 54

   * - Long run
     - Result
     - Simulated (ms)
     - Time (s)
     - Notes
   * - ``skew_max_a``
     - pass
     - 50.2
     - 37.0
     - SKEW reads -10,168, LEVEL 158 in ``DESKEW_STATUS``, three frames decoded
       exactly, 11,456 bytes
   * - ``skew_max_b``
     - pass
     - 50.2
     - 34.6
     - SKEW reads 10,168, the same figures
   * - ``end_slips_a``
     - pass
     - 22.1
     - 22.1
     - a slip late and early at each of positions 258 to 287 of 288, no wrong
       byte, no frame withheld after a slip
   * - ``end_slips_b``
     - pass
     - 22.1
     - 23.2
     - the same for the trailing satellite, no wrong byte and no frame withheld
       (``FIGURE end_slips_withheld 0``)

With this testbench on the RTL of commit 0187336, ``make bench-long THREADS=4``
passes all four with the same simulated times, SKEW, LEVEL and slip tables (24
frames withheld in ``end_slips_b``), in 35.0, 33.4, 16.0 and 20.5 s.

The combiner chapter says that the frame after a slip is sent whole from its
first byte. Before commit 766c27c the chip withheld that frame in 24 of the 60
slips of ``end_slips_b``: the deskew reader stepped past the unique word before
the trailing stream's late unique-word end was written, so the next frame was
read one symbol off (the deskew chapter gives the rule that fixed it). With the
trailing satellite decoded alone, the same slips sent wrong bytes in 23 of 60
cases. ``end_slips`` now fails on a withheld frame as well as on a wrong byte,
and the figures above are of the fixed RTL (``make bench-long THREADS=4`` on
commit 766c27c, beside other jobs).

The sample alignment of the interface chapter was checked with the stored
stimulus: with sample 0 taken at the third ``adc_clk`` edge every register and
byte matches, and with it taken at the second or the fourth edge the run fails.

No run of the sign-off set needed the tolerance for wrong frames described under
Checks. Every frame that reached the monitor after a disturbance was either exact
or cut by the disturbance itself. Before the deskew fix of commit 766c27c,
frames withheld after a slip occurred in the long runs and, with some seeds and
slip points, in ``skew`` (``+seed=6`` of the earlier runs lost two frames after a
slip near a frame's end); the monitor still accepts a withheld frame in the
other runs.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when any run fails or hangs. The figures
below come from the check on the RTL of commit 8784dd8, with the eleven runs that
the sign-off set had then. The count with ``skew_half`` follows from a scratch copy of the RTL with the mutant of the
newest-symbol flag (below), in which ``skew_half`` with ``+half_skews=2`` fails
at its second skew with ``SKEW reads -528, wrong for A minus B = 527.69
symbols``. The same run passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - Draw
     - Needed
     - Before the stored stimulus
     - Eleven runs
     - With ``skew_half``
   * - All modules
     - 26 of 30
     - 16
     - 25
     - 26
   * - Control logic
     - 14 of 20
     - 17
     - 18
     - 18

The earlier figures come from the same draw on the RTL before the combiner's
misalignment detector, which moved five mutants of the draw. The stored
stimulus catches the small numeric faults of the matched filter, AGC, CIC,
timing loop and carrier loop, the loop hold and its disable bit, the loop gain
selection, and a capture on the wrong ``adc_clk`` edge. The self-test length
catches a run that ends early.

The eleven runs missed the deskew reader's newest-symbol flag with its guard
``valid != 2'b00`` stuck at 1, so the flag is cleared in every cycle without a
symbol. A placement at a position difference of exactly N/2 then takes its sign
from a cleared flag and reverses SKEW. Only a skew within one symbol of N/2
reaches that case, and ``skew_half`` was added to the sign-off set for it. The
mutant needs the second skew, because the same skew placed first after power-on
passes with seeds 1 to 4 in either direction.

The reader later took the sign at N/2 from the arrival times of the newest
symbols, and the twelfth run became ``skew_half`` with ``+near_half
+near_phase=0 +half_skews=2``. Its first skew, 527.97 symbols, placed B in a
cycle where B's phase had just gone from 0 to 254, which caught the mutant that
inverts ``valid`` of stream B where the reader chooses the phase of the newest
symbol. With it the check on the RTL of commit 25a88f3 caught 26 of 30 mutants
over all modules and 18 of 20 in control logic.

The pairing near N/2 is now decided by a pairing check of the symbols (deskew
chapter, Differences of N/2), and no placement reads the arrival times, so that
run no longer caught the mutant. The check on the RTL of commit 03bbe9e caught
25 of 30 over all modules, with the mutant among the survivors, and 18 of 20 in
control logic.

With the mutant the reader takes the interpolator phase of B's previous symbol in
the cycle of each B symbol. The frame synchronizer holds the phase between
symbols, so the next cycle is right again, and only SKEW shows the fault, for one
core cycle. The stale phase moves the arrival difference by nearly a quarter
symbol when B's strobe has just crossed a sample boundary (phase 255 to 0 or
back), and SKEW then reads one off when that moves the skew across the rounding
point, which needs a fraction within a quarter symbol of one half. A reading of
SKEW takes the register in one core cycle, so it finds the fault only when it
falls in such a cycle.

In a scratch copy of the testbench that printed B's phase at each symbol, B's
strobe crossed from 255 to 0 in 0.3 to 2% of its symbols with the delays and gains
of the other runs, and in 8% with those of ``skew_reads``. A copy with the mutant
read SKEW one off in a single core cycle at such a crossing. In ``skew_reads``
that is one cycle in about 1,200, and the mutant gave 9, 8 and 8 wrong readings in
9,000 with seeds 1, 2 and 3. At one reading every 3.8 us a catch with a
probability of 95% takes about 3,600 readings, 14 ms of simulated time and about 8
s. In a scratch copy of the RTL with the mutant, ``make -f tb/bench.mk
bench-skew_reads`` fails::

   skew_reads: reading 2353 of SKEW is -41, expected -40, at 9495.787 us
   skew_reads: reading 2433 of SKEW is -41, expected -40, at 9795.787 us
   skew_reads: 3000 readings, 2 wrong, at 11910.2 us
   ...
   BENCH FAIL: skew_reads: 9 of 9000 readings of SKEW not -40, A minus B -40.281 symbols (at 34295.187 us)

The same run passes on the RTL, with every reading -40. With seed 1 the first
wrong reading is the 2,353rd, so the twelfth run of the sign-off set is now
``skew_reads`` with 3,000 readings (about 6.5 s), in place of ``skew_half``. The
check caught the mutant there (``signoff run signoff/srx_chip.toml --only
lock,design,bench,mutants`` on commit c025129 with the thirteenth run added: 26
of 30 and 19 of 20, with the design check failing on the thirteen runs, at most
twelve). The catch rests on the seed and on the drift of B's timing loop: after a
change in the demodulator, run the mutant again and raise the count if it passes.

The control-draw survivor that clears the first-frame flag ``fresh`` in every
cycle is now caught by ``bist``, which requires the held first frame (see
Checks). In a scratch copy of the RTL with the mutant, ``bist`` fails at its
datapath reset::

   bist: after the datapath reset: A locked first in frame 14, B 40.31 symbols behind locked at position 86
   monitor: frame 10 cut after 16 bytes, all correct
   monitor: frames 11 to 14 not sent
   BENCH FAIL: bist: after the datapath reset: frame 14, held for B placed at position 86, not sent, frame 15 came first (at 2774.087 us)

With ``skew_reads`` as the twelfth run, the check caught 26 of 30 mutants over
all modules and 19 of 20 in control logic.

The pairing check of the quarter symbol band (deskew chapter, Pairing check) drew
two mutants of the all-modules draw into its own logic and the tracker's distance
from N/2, and no run of the set placed a satellite within the band, so the check
caught 24 of 30 (``signoff run signoff/srx_chip.toml --only mutants,coverage`` on
the first form of the check). ``fade`` now places a satellite within the band
twice (see Checks) and catches both: a stuck bit of the state machine of B's
comparisons, and an inverted bit of the symbol constant in the distance, which
places A, whose writers' difference is N/2 - 1 at its placement, leading with
weight a frame off. On the RTL of commit 8d304c9 with that ``fade`` the check
caught 26 of 30 and 19 of 20, ``fade`` catching five of them, with the survivors
below, and coverage read 97.98% of lines and 96.53% of branches (the release
record gives the run). The RTL of commit d0064ea, which places an unpaired
stream again (deskew chapter, Placement beside a stream without SNR code), gave
the same draw and survivors. No run of the set places a satellite beside one
without signal, so a mutant of that logic would survive if it were drawn. The
deskew unit cases ``blind_half`` to ``blind_handover`` and the long runs
``near_half_blocked_a`` and ``near_half_blocked_b`` cover it.

These mutants survive. No sign-off run shows the effect of the first three, and
the last two change no output of the chip:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - ``frame_sync`` flag ``deciding`` never reset
     - It adds one decision on the reset state of the window at the first
       reset release. The synchronizer is then searching without demodulator
       lock, and the stored stimulus, which starts from that reset, showed no
       register or byte changed.
   * - ``ring_if`` request toggle of a queued request stuck
     - The toggle of the queued request (``pending``) never flips, so that
       request is lost. A request is queued only when a second one arrives
       within about four ``ring_clk`` periods of the first. The frame rules keep
       two requests at least ten ``ring_clk`` edges apart, so no host that keeps
       them reaches it, and no run breaks the rules.
   * - Deskew writer A, bit 2 of the word's SNR code stuck at 1 between symbols
     - The stored code changes only for a five-symbol word in which the code
       rises, which happens at a window decision of the demodulator. The pair
       weights then move for at most five symbols in 256, and the decoded bytes
       change only if those symbols hold a decoding error. No sign-off run
       decodes with errors at that point.
   * - Reset synchronizer of the read side of sample FIFO B bypassed outside
       test mode
     - The read side leaves reset two ``core_clk`` cycles early, while the write
       side is still in reset, so no word can be lost or repeated. In test mode
       it matters only to scan, which the RTL does not stitch.
   * - Deskew delay tracker, divide counter cleared in every state but the
       target step and held in it (control draw)
     - The counter is read only in the divide steps. A division always starts
       from the target step, which is entered only from the lag step, and the
       mutant clears the counter in the lag step, so every division still counts
       14 steps from 0. Only the value between divisions differs (0 instead of
       14), and nothing reads it. A proof of the delay tracker of release 1.7
       alone against the mutant, from reset and for any inputs, found every
       output equal in every cycle. The tracker of release 1.8 adds only the
       snapshot of the other stream's SNR code and its result, and the proof was
       not run again on it.

The decoder relies on every traceback request finding the previous traceback
idle, so that the request registers are never overwritten while a request waits.
With 8 ACS units a decision word is written at most every 8 cycles, so the
requests, one a block at step 191, come at least 2,048 cycles apart. A traceback is idle again about 990 cycles after
its request (478 to read, then 512 to send). The traceback's assertion checks the claim in
every run: a request fails it if another request is pending or the previous
traceback is still reading or sending its bits. Only 32 units with steps closer
than 8 cycles could make a request wait.
