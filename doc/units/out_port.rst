Output port
===========

The output port packs the decoded bits into bytes, queues them in a small FIFO on the core clock and sends
each byte as two nibbles on the 4-bit output bus, which runs on ``clk_out_div`` (core clock divided by 8,
forwarded as ``out_clk``).

Operation
---------

Bits are shifted in most significant bit first. A bit with ``bit_frame_start`` starts a new byte and marks it as
the first byte of a frame, and any partial byte is dropped. Bits before the first frame start after reset or
after the port is enabled are dropped, so every byte you receive is aligned to its frame. A frame of N symbols
gives (N - 32) x 3 / 16 bytes, a whole number for every legal frame length.

A complete byte enters an 8-entry FIFO together with its start-of-frame flag. A byte that finds the FIFO full is
dropped and sets ``overflow``, which stays set until a datapath reset. ``status_bytes`` counts the bytes sent on
the bus and wraps at 65,536.

Bus protocol
------------

All four outputs are registers on ``clk_out_div`` and change just after its rising edge. The board samples them
at rising edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Meaning
   * - ``out_valid``
     - 1 for the two consecutive ``out_clk`` periods of a byte
   * - ``out_data``
     - High nibble in the first period, low nibble in the second, 0 while ``out_valid`` is 0
   * - ``out_sof``
     - 1 with the high nibble of the first byte of a frame
   * - ``out_lock``
     - Follows ``stream_lock`` (at least one stream has frame lock), one ``out_clk`` period later

Bytes can follow each other without a gap, which gives 59 Mbit/s of capacity against 2.46 Mbit/s of decoded
data, so the FIFO only absorbs bursts. At one bit a core cycle, a burst of up to 148 bits fits before the FIFO
overflows.

Enable and reset
~~~~~~~~~~~~~~~~

While OUT_CONFIG.ENABLE (``cfg_enable``) is 0, incoming bits and the FIFO are discarded and no new byte starts on
the bus. A byte whose high nibble has already gone out is completed, so ``out_valid`` can stay 1 for one
``out_clk`` period after ENABLE falls. After ENABLE returns to 1, output resumes with the next frame start.
A datapath reset clears the byte assembly and the FIFO at once. A two-stage synchronizer on the core clock
(``dp_running``) passes it to the offer registers, which withdraw their offer, and to the registers on
``clk_out_div``, which clear at the first rising ``out_clk`` edge at least three core cycles after the reset
asserts. ``out_valid``, ``out_sof`` and ``out_lock`` therefore fall just after that edge like any other change
and stay 0 until the reset ends. The datapath reset also follows ``rst_n`` through the clear of its own
synchronizer, so it enters these registers as data only through ``dp_running``. The chip's ``rst_n`` clears
every register at once.

Clock crossing
--------------

``clk_out_div`` comes from a divider register on the core clock and rises together with ``clk_core`` on every
eighth edge. The timing tools see the paths between the two clocks as ordinary single-cycle core paths, and no
synchronizer is used. The core side does not know on which core edge ``clk_out_div`` rises, so the handover is a
toggle pair:

* The core side loads a byte into the offer registers (``offer_byte``, ``offer_sof``) and inverts
  ``offer_toggle`` in the same cycle, but only while ``offer_toggle`` equals ``taken_toggle``.
* At a ``clk_out_div`` edge where the toggles differ, the bus side drives the high nibble, keeps the low
  nibble, and copies ``offer_toggle`` into ``taken_toggle``.

The offer registers therefore change only after the bus side has taken their previous content, and they stay
stable across the next ``clk_out_div`` edge. The two sides read the same ENABLE register at the same edge. While
it is 0, the core side withdraws a pending offer by copying ``taken_toggle`` and the bus side does not take one,
so a stale byte cannot reach the bus.

The ``clk_out_div`` registers take the datapath reset as data, so it is another single-cycle core path into
them. Only the register reset (``rst_reg_n``) clears them asynchronously. It is released synchronously to the
core clock, which shares their edges, so its recovery check is also an ordinary single-cycle path. The
datapath reset must last at least one ``out_clk`` period to reach them, and every source holds it far longer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - Core clock and datapath reset
   * - ``rst_reg_n``
     - 1
     - Register reset, which follows the chip's ``rst_n``
   * - ``clk_out_div``
     - 1
     - Core clock divided by 8, rising with ``clk``
   * - ``cfg_enable``
     - 1
     - OUT_CONFIG.ENABLE
   * - ``stream_lock``
     - 1
     - At least one stream has frame lock
   * - ``bit_valid``, ``bit_data``, ``bit_frame_start``
     - 1, 1, 1
     - Decoded bit, with the first bit of each frame marked
   * - ``out_data``, ``out_valid``, ``out_sof``, ``out_lock``
     - 4, 1, 1, 1
     - Output bus, registered on ``clk_out_div``
   * - ``overflow``
     - 1
     - OUT_STATUS[0], sticky
   * - ``status_bytes``
     - 16
     - BYTE_COUNT, bytes sent

Latency
-------

With the bus idle, the high nibble of a byte is driven 2 to 9 core cycles after the edge that takes its last
bit, depending on the phase of ``clk_out_div``, and the low nibble follows 8 cycles later.

Size
----

Synthesis onto the SG13G2 typical library (Yosys) gives 135 flip-flops, 72 of them in the FIFO, and about 440
cells (10,400 um2).

Verification
------------

``tests/cases/out_port/generate.py`` runs the cycle-accurate model ``model/out_port.py``, which checks itself
against the bits packed from the first frame start, and writes the pins expected at every ``clk_out_div`` edge.
The testbench ``tests/units/out_port/out_port_tb.sv`` makes both clocks in one process so that ``clk_out_div``
rises in the same time step as ``clk``, and compares every sample, the overflow flag and the byte count. It also
fails when a pin changes in any other time step while ``rst_reg_n`` is high, and at the end of each case it
asserts both resets between two ``clk_out_div`` edges and expects the pins cleared in that time step.
``make unit-out_port`` runs it in Verilator and in the simulator that ``tools/`` names.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it shows
   * - ``steady``
     - Bits at the decoder's average rate, starting inside a frame, ``clk_out_div`` phase 0
   * - ``steady_phase5``
     - Faster bits, phase 5, ``stream_lock`` falling and rising
   * - ``burst_overflow``
     - Bursts of 240 bits at one a cycle, overflow set, phase 3
   * - ``enable``
     - ENABLE off inside a frame and on again, output resumes at the next frame start, phase 6
   * - ``dp_reset``
     - 16 datapath resets of 8 to 40 cycles during bytes, two at each of the 8 core cycles of an ``out_clk``
       period, output resumes at the next frame start, phase 2
