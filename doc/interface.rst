Interface
=========

This chapter gives everything that can be seen at the pins of ``srx_chip``: the
signal ports, the received signal that the chip expects, the register ring, the
output port, the resets and the test pins. It is complete enough to verify the
chip from its ports. Internal units are described in the specification.

Signal ports
------------

All inputs are CMOS inputs of the I/O supply. All outputs use 16 mA pads. Every
port is specified with a ``sg13g2_buf_4`` driver and a board load of at most 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``adc_a[9:0]``
     - in
     - ``adc_clk``
     - Tuner channel A (satellite A), 10-bit real samples, offset binary by
       default. In test mode ``adc_a[3:0]`` are the scan inputs.
   * - ``adc_b[9:0]``
     - in
     - ``adc_clk``
     - Tuner channel B (satellite B), same format.
   * - ``adc_clk``
     - in
     - 
     - Sample clock forwarded by the tuner's converter, 59.04 MHz.
   * - ``core_clk``
     - in
     - 
     - Core clock, 118.08 MHz. In test mode it clocks every register.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low.
   * - ``scan_en``
     - in
     - ``core_clk``
     - Scan shift enable, used only in test mode. Tie low in operation.
   * - ``test_mode``
     - in
     - static
     - Test mode. Tie low in operation.
   * - ``out_clk``
     - out
     - 
     - Forwarded output clock, ``core_clk`` divided by 8 (14.76 MHz).
   * - ``out_data[3:0]``
     - out
     - ``out_clk``
     - Decoded data, one nibble a period. In test mode the scan outputs.
   * - ``out_valid``
     - out
     - ``out_clk``
     - ``out_data`` holds a nibble of a decoded byte.
   * - ``out_sof``
     - out
     - ``out_clk``
     - First nibble of a frame's first byte.
   * - ``out_lock``
     - out
     - ``out_clk``
     - At least one satellite has frame lock.
   * - ``ring_clk``
     - in
     - 
     - Register ring clock from the host, 10 MHz at most.
   * - ``ring_cs``
     - in
     - ``ring_clk``
     - Frames a register transaction, active high.
   * - ``ring_di``
     - in
     - ``ring_clk``
     - Serial command and write data, MSB first.
   * - ``ring_do``
     - out
     - ``ring_clk``
     - Serial read data.
   * - ``ring_irq``
     - out
     - ``ring_clk``
     - Interrupt, active high.

The three input clocks come from separate crystals and are asynchronous to one
another. The chip tolerates at least 200 ppm between ``adc_clk`` and ``core_clk``
in either direction, and a stopped ``adc_clk``, which only stops reception.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pins
   * - ``adc_a*``, ``adc_b*``
     - rising ``adc_clk``
     - data valid from 11.0 ns after the edge (input delay maximum) until 2.0 ns
       after the next edge (input delay minimum)
   * - ``out_data*``, ``out_valid``, ``out_sof``, ``out_lock``
     - rising ``out_clk``
     - outputs change after the edge and are valid 45% of the period before the
       next edge, at which the board captures them
   * - ``ring_cs``, ``ring_di``
     - rising ``ring_clk``
     - input delay 0 to 40% of the period
   * - ``ring_do``, ``ring_irq``
     - rising ``ring_clk``
     - output delay 0 to 40% of the period

In scan shift (test mode) every port is timed against ``core_clk`` at 50 ns, with
input and output delays of 0 to 40% of that period.

Received signal
---------------

Each tuner channel carries one satellite's QPSK signal on an intermediate
frequency of a quarter of the sample rate (14.76 MHz), sampled at 59.04 MS/s. The
symbol rate is 1.64 Msym/s, so a symbol lasts 36 samples. Pulses are root raised
cosine with a roll-off of 0.35.

Decoding is specified down to an Es/N0 of 7 dB on each satellite that is
combined or decoded alone. At 7 dB the receiver model sends about one wrong byte
in 10,000 with one satellite alone (5 of 43,648 bytes, see the receiver model's
chapter, Results). A quarter-turn slip of the carrier loop without a fade is
taken only at the next unique word, so the rest of that frame can be sent wrong.

Modulation and coding
~~~~~~~~~~~~~~~~~~~~~

Data bits are coded by a rate 1/2 convolutional code with constraint length 7
and generators 171 and 133 (octal). The first coded bit of each pair comes from
171. The encoder runs on from frame to frame and is never terminated.

The code is punctured to rate 3/4. Of three input bits, the transmitter sends the
coded bits X1, Y1, Y2 and X3 in that order (X from 171, Y from 133), so each pair
of symbols carries three data bits:

.. list-table::
   :header-rows: 1

   * - Symbol
     - I carries
     - Q carries
   * - first of a pair
     - X1
     - Y1
   * - second of a pair
     - Y2
     - X3

A coded bit of 0 is sent as +1 and a bit of 1 as -1. The puncturing period starts
again at each frame's first data symbol.

Frame format
~~~~~~~~~~~~

A frame holds N symbols, set by the ``FRAME_LENGTH`` register (24,576 after
reset). N must lie between 288 and 32,752, and N - 32 must be a multiple of 16.
Positions 0 to 31 carry the unique word and positions 32 to N - 1 carry data.

The unique word is given as two 32-bit patterns, sent most significant bit first,
with a 1 bit sent as -1:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pattern
   * - I
     - ``0xC3406A1A``
   * - Q
     - ``0xEEC4E799``

A frame carries (N - 32) x 3 / 2 data bits, which is (N - 32) x 3 / 16 bytes.
Bytes are formed most significant bit first, from the first data bit of the
frame. At the default length a frame lasts 14.99 ms and carries 4,602 bytes.

Diversity
~~~~~~~~~

Both satellites send the same bits. Either may lead, by up to 10,168 symbols
(6.2 ms). The frame length must exceed twice the largest skew, because the
differential delay is measured modulo the frame length. When the second
satellite is found within a quarter symbol of N/2, the chip cannot tell from its
timing alone which frame of the first it belongs with. It then decodes the
first satellite alone and compares the second with both frames of the first it
could belong with. It combines the two once the comparisons have told the
frames apart, which takes 256 symbols in which consecutive frames differ in
enough sign bits, then up to a frame, and up to another frame when the second
satellite turns out to trail and is moved (deskew chapter, Pairing check). The
move can end the frame under way early. While the frames repeat, the first
satellite is decoded alone and every byte is still sent right. When the second
satellite is found while the first has no weight (it has lost its signal and
keeps frame lock through the flywheel), the second is decoded alone from its
first confirmed frame. The first gets weight again only after a UW confirms its
frame and it is paired anew from its own timing, through the comparisons above
within a quarter symbol of N/2. That pairing can end the frame under way early. Each satellite may have
its own carrier offset (up to 20 kHz either way), level (-20 dBFS to -3 dBFS) and
noise.

Register ring
-------------

The host reaches every register through a four-wire serial port clocked by
``ring_clk``.

Frame
~~~~~

A transaction is one frame of exactly 32 bits while ``ring_cs`` is high. The chip
samples ``ring_di`` at each rising edge of ``ring_clk`` while ``ring_cs`` is 1,
most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address (node in 30:28, index in 27:24)
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data (ignored in a read)

``ring_do`` is launched on rising edges of ``ring_clk``, and you sample it at the
same edges at which the chip samples ``ring_di``. In a read, you take read-data
bit 15 at the 17th sampling edge of the frame and bit 0 at the 32nd. At every
other time ``ring_do`` is 0, except at the first edge after a read frame that
ends during its read data, where the next bit can still show.

Rules
~~~~~

* A write takes effect after the 32nd edge. A later read of the same register
  returns the new value.
* Keep ``ring_cs`` low for at least two ``ring_clk`` cycles between frames.
* A frame that ends early (``ring_cs`` falls before the 32nd bit) is dropped and
  has no effect.
* Transactions are served in order, one at a time.
* Unmapped addresses read as 0 and ignore writes.
* While the core is in reset (``rst_n`` low, or its release not yet seen by the
  core clock), frames are ignored and reads return 0.

Interrupt
~~~~~~~~~

``ring_irq`` is 1 while any bit of ``IRQ_STATUS`` is set whose bit in
``IRQ_ENABLE`` is also set. It follows a change within four ``ring_clk`` cycles.
You clear a status bit by writing 1 to it. After a write that clears or enables
a bit, ``ring_irq`` follows within four ``ring_clk`` cycles of its 32nd edge.

Register map
------------

Registers are 16 bits wide. The address is the node number times 16 plus the
index. Reserved bits read as 0.

Chip control (node 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000
     - [0] ``DP_RESET`` holds the core datapath in reset. [1] ``FE_RESET`` holds
       the front end and both sample FIFOs in reset.
   * - 0x01
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - One enable per ``IRQ_STATUS`` bit.
   * - 0x02
     - ``FE_CONFIG``
     - RW
     - 0x0000
     - [0] ``ADC_TWOS`` samples are two's complement. [1] ``INVERT_A`` and [2]
       ``INVERT_B`` invert the spectrum of that channel. Writable only while
       ``CTRL.FE_RESET`` is 1. Another write is ignored and sets
       ``CONFIG_ERROR``.
   * - 0x03
     - ``CHIP_ID``
     - RO
     - 0x5352
     - 
   * - 0x04
     - ``VERSION``
     - RO
     - 0x0100
     - 
   * - 0x05
     - ``STATUS``
     - RO
     - 0x0040
     - [0] ``FRAME_LOCK_A``, [1] ``FRAME_LOCK_B``, [2] ``CARRIER_LOCK_A``, [3]
       ``CARRIER_LOCK_B``, [4] ``BIST_BUSY``, [5] ``DP_IN_RESET``, [6]
       ``FE_IN_RESET``, [7] ``OUT_LOCK``. ``FE_IN_RESET`` is 1 while the front
       end is held in reset, which after ``rst_n`` lasts until the second
       ``adc_clk`` edge.
   * - 0x06
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - [0] ``LOCK_A_CHANGE`` and [1] ``LOCK_B_CHANGE`` (frame lock gained or
       lost), [2] ``BIST_DONE``, [3] ``FIFO_OVERFLOW``, [4] ``OUT_OVERFLOW``, [5]
       ``CONFIG_ERROR``
   * - 0x07
     - ``FE_STATUS``
     - RO
     - 0x0000
     - [0] sample FIFO A overflowed, [1] sample FIFO B overflowed. Both clear in
       a front-end or datapath reset.

Demodulators (nodes 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Node 1 serves satellite A (0x10 to 0x17) and node 2 satellite B (0x20 to 0x27).
The fields of each register are given in the demodulator's chapter of the
specification. The defaults acquire the specified signal with no register write.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
   * - 0
     - ``CONTROL``
     - RW
   * - 1
     - ``CARRIER_GAIN``
     - RW
   * - 2
     - ``TIMING_GAIN``
     - RW
   * - 3
     - ``AGC_TARGET``
     - RW
   * - 4
     - ``DEMOD_STATUS`` ([0] carrier lock, [1] timing lock)
     - RO
   * - 5
     - ``SNR``
     - RO
   * - 6
     - ``FREQUENCY``
     - RO
   * - 7
     - ``AGC_GAIN``
     - RO

Frame synchronization and deskew (node 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x30
     - ``FRAME_LENGTH``
     - RW
     - 24576
     - [14:0] frame length in symbols. Change it only in datapath reset.
   * - 0x31
     - ``SYNC_CONFIG``
     - RW
     - 0x140C
     - Unique-word threshold and lock counts (frame synchronization chapter)
   * - 0x32
     - ``SYNC_STATUS``
     - RO
     - 0x0000
     - [0] frame lock A, [1] frame lock B, [3:2] rotation A, [5:4] rotation B,
       [6] stream A confirmed, [7] stream B confirmed
   * - 0x33
     - ``SKEW``
     - RO
     - 0x0000
     - Differential delay, A minus B, in symbols (two's complement), rounded
       to the nearest integer (deskew chapter, Status registers)
   * - 0x34
     - ``DESKEW_STATUS``
     - RO
     - 0x0000
     - Deskew chapter
   * - 0x35
     - ``UW_MISSES_A``
     - RO
     - 0x0000
     - Missed unique words of A, wrapping
   * - 0x36
     - ``UW_MISSES_B``
     - RO
     - 0x0000
     - Missed unique words of B, wrapping

Combiner and decoder (node 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x40
     - ``COMBINER``
     - RW
     - 0x0000
     - [1:0] 0 maximal-ratio combining, 1 satellite A only, 2 satellite B only.
       [3:2] soft-value gain, the weighted sum divided by 64, 32, 16 or 8.
   * - 0x41
     - ``DECODER_STATUS``
     - RO
     - 0x0000
     - [15:0] trellis steps completed since the datapath reset, wrapping

Output port (node 5)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x50
     - ``OUT_CONFIG``
     - RW
     - 0x0001
     - [0] ``ENABLE``. With 0, decoded bytes are dropped and no byte starts. A
       byte whose high nibble has been sent is completed.
   * - 0x51
     - ``OUT_STATUS``
     - RO
     - 0x0000
     - [0] the byte FIFO overflowed (clears in a datapath reset)
   * - 0x52
     - ``BYTE_COUNT``
     - RO
     - 0x0000
     - Bytes sent, wrapping

Memory self-test (node 6)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x60
     - ``BIST_CONTROL``
     - RW
     - 0x0000
     - Writing 1 to [0] starts a run. A start while a run is busy is ignored.
   * - 0x61
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - [0] busy, [1] done, [2] pass: done with no failing SRAM (0 while busy)
   * - 0x62
     - ``BIST_FAIL``
     - RO
     - 0x0000
     - [9:0] one bit per failing SRAM. Bits 0 to 3 are satellite A's deskew
       SRAMs, 4 to 7 satellite B's, 8 and 9 the two traceback SRAMs.

A self-test is a March C- test of all ten SRAMs at once. It takes exactly
5,123 core cycles (43.4 us at 118.08 MHz). While it runs the core datapath is
held in reset, so reception stops, ``out_lock`` falls and the receiver
reacquires both satellites afterwards. ``BIST_DONE`` is raised at the end. With
``BIST_DONE`` enabled, ``ring_irq`` rises 43.3 to 44.0 us after the 32nd edge of
the write that starts the run, at the nominal clocks.

Output port
-----------

``out_clk`` is ``core_clk`` divided by 8. It runs whenever ``rst_n`` is high.
``out_data``, ``out_valid``, ``out_sof`` and ``out_lock`` change just after each
rising edge of ``out_clk``, and you capture them at rising edges. So the value
that you capture at an edge was launched at the edge before it.

A byte takes two consecutive ``out_clk`` periods with ``out_valid`` high, the
high nibble first. ``out_sof`` is 1 together with the high nibble of the first
byte of each frame. ``out_valid`` and ``out_sof`` stay 0 while the datapath is in
reset, and no byte starts while ``OUT_CONFIG.ENABLE`` is 0 (a byte whose high
nibble has been sent is completed). A datapath reset (``CTRL.DP_RESET`` or a
self-test) reaches the port at the first rising edge of ``out_clk`` at least three
core cycles after it asserts, so ``out_valid``, ``out_sof`` and ``out_lock`` fall
just after that edge.
Only ``rst_n`` clears them at once. ``out_lock`` is 1 while at least one
satellite has frame lock.

The port carries 59 Mbit/s against a decoded rate of 2.46 Mbit/s, so it is idle
most of the time. The decoded stream begins with the first complete frame after
frame lock.

The decoder sends the 256 bits of each traceback block in one burst. While
``adc_clk`` runs, two consecutive bytes of one frame leave at most 150 us apart,
and a frame that cannot continue within that time ends early instead. Bursts
start at most 207 symbols apart, which is 126.2 us with ``adc_clk`` 200 ppm slow.
These are the 171 data symbols that carry a block of 256 trellis steps, one
unique word (a frame has at least 384 steps, so no second one fits) and four
symbols by which the five-symbol words of the deskew buffer can delay a read. The
time for which ``CTRL.FE_RESET`` is held adds to the bound. It does not apply
across a stopped ``adc_clk``, and after ``OUT_CONFIG.ENABLE`` has been 0 the port
resumes at the next frame start.

Interruptions and fades
~~~~~~~~~~~~~~~~~~~~~~~

A satellite's symbols carry no weight in the combination while its demodulator
has no carrier or timing lock, and after a loss of lock until a unique word at the
expected position, or a new acquisition, confirms its frame. A fade (the received
level falling by more than 3.5 dB within a few tens of symbols) and an
interruption of its samples (``CTRL.FE_RESET``, a stopped ``adc_clk``, or no
sample for more than 64 core cycles) both count as a loss of lock. While no
sample arrives, the lock bits and ``out_lock`` keep their values. The loss of
lock is taken with the first symbol after the samples return.

A one-symbol slip of a satellite that keeps frame lock is found from the
disagreement of the two satellites' hard decisions while both SNR codes are 5 or
more (4 dB), and is handled like a loss of weight of both satellites. When the
deskew buffer corrects a slip at the next unique word, the frame in which the slip
happened ends early: its last 24 bytes or more are not sent, no byte that is sent
is wrong, and the next frame is sent whole from its first byte with ``out_sof``
(see the combiner's chapter, Slips at the frame end, for the bytes sent). A
satellite that comes back from a fade or a gap one symbol off is corrected as a
slip, so the frame under way ends early even when the other satellite was
received throughout. When the trailing satellite is placed more than 32 symbols
behind the one being decoded, the frame under way ends early in the same way,
except in the first 234 data symbols of the first frame decoded after a
datapath reset, where that frame is held and sent whole. The decoder mutes the 192 trellis steps
before a break, so a
break within 192 trellis steps of a frame's first data bit also ends the frame
before it early.

While no satellite is both frame-locked and confirmed, no decoded byte is sent.
The frame being decoded when this happens ends early: its last bytes are not
sent, and no byte that is sent is wrong. Output resumes with ``out_sof`` on the
first byte of the first confirmed frame.

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously, and each clock
domain leaves reset through its own synchronizer. Hold it low for at least
400 ns (four ``ring_clk`` periods), with ``core_clk`` and ``ring_clk`` running.
``adc_clk`` may be stopped. The front end then leaves reset when its clock
starts.

The register ring can reset two parts of the chip alone:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Resets
     - Leaves running
   * - ``CTRL.DP_RESET``
     - demodulators, frame synchronization, deskew, combiner, decoder, output
       port, read side of both sample FIFOs (and through them their write
       pointers)
     - register ring, configuration registers, front end, memory self-test
   * - ``CTRL.FE_RESET``
     - front end, both sample FIFOs
     - everything else. The demodulators see no samples while it is set.
   * - memory self-test running
     - as ``CTRL.DP_RESET``
     - as ``CTRL.DP_RESET``

Configuration registers keep their values through both. Status registers of a
unit in reset read their reset values. Hold ``DP_RESET`` or ``FE_RESET`` for at
least 1 us. Two ring frames, one to set the bit and one to clear it, always
satisfy this. No port accepts a transfer while the logic behind it is in reset.
The output port sends nothing, and the ring ignores frames while the core's
register side is in reset.

A reset of the datapath alone, or of the front end alone, costs reacquisition.
The decoded output resumes with the first complete frame after frame lock.

The front end's sample phase is set by its reset. If ``adc_clk`` is stopped
while the front-end reset ends (``rst_n`` or ``CTRL.FE_RESET`` released), the
first two rising edges of ``adc_clk`` after it starts release the front end, and
the third edge takes its first sample. The mixer to baseband starts its cycle
of four with that sample, every later edge takes one sample, and each group of
nine, counted from the first, makes one sample for the demodulator. When
``adc_clk`` stops again, the demodulators finish the samples already taken and
then hold every status register still, so you can read them at leisure.

Test mode
---------

With ``test_mode`` high, ``core_clk`` clocks every register, the reset
synchronizers are bypassed, the ring's soft resets and the self-test's datapath
reset are held inactive, and every clock gate is open. ``scan_en`` high shifts
the four scan chains, from ``adc_a[3:0]`` to ``out_data[3:0]``, at up to 20 MHz.
