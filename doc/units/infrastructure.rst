Clocks, resets and infrastructure
=================================

This chapter covers the logic that every other unit depends on: the clock and
reset block ``clock_reset``, the wrappers around kit cells and SRAM macros, the
sample FIFOs between the front end and the demodulators, the register ring
(``ring_if`` and ``reg_node``) and the memory self-test ``mbist``. All of it is
plain RTL without a reference model, because none of it computes on the signal.
Its behaviour is checked by the unit tests listed at the end.

Clocks and resets
-----------------

``clock_reset`` takes the three clock pads, ``rst_n`` and ``test_mode``, and
produces the four clocks and four resets of the core.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``adc_clk``, ``ring_clk``
     - in
     - Clocks from the input pads
   * - ``rst_n``, ``test_mode``
     - in
     - Chip reset and test mode from the pads
   * - ``dp_reset_request``, ``fe_reset_request``
     - in
     - ``CTRL.DP_RESET`` and ``CTRL.FE_RESET``, on ``clk_core``
   * - ``bist_busy``
     - in
     - Self-test running, on ``clk_core``
   * - ``clk_core``, ``clk_adc``, ``clk_ring``, ``clk_out_div``
     - out
     - Core clocks (``clk_core`` is the ``core_clk`` pad itself)
   * - ``rst_core_reg_n``, ``rst_core_dp_n``, ``rst_adc_fe_n``, ``rst_ring_n``
     - out
     - Domain resets, active low
   * - ``dp_in_reset``, ``fe_in_reset``
     - out
     - ``STATUS.DP_IN_RESET`` and ``STATUS.FE_IN_RESET``, synchronized to ``clk_core``

Clocks
~~~~~~

``clk_adc``, ``clk_ring`` and ``clk_out_div`` each pass a ``clock_mux``
(``u_adc_clock_mux``, ``u_ring_clock_mux``, ``u_out_div_clock_mux``) that selects
``core_clk`` while ``test_mode`` is 1. ``clk_core`` needs no multiplexer.

The output clock is made by a 3-bit counter on ``clk_core``. Its most significant
bit is a register that toggles every four core cycles, so it gives core/8 with
50% duty and rising edges one clock-to-output after a ``clk_core`` edge. The bit
drives ``clock_buffer`` instance ``u_out_div_buffer`` (``sg13g2_buf_8``). The
generated clock ``out_div_clk`` is defined on that buffer's output pin, because a
generated clock on the register itself stops the tree builder. The counter is
reset by ``rst_core_reg_n``, so ``out_clk`` runs whenever ``rst_n`` is high.

Domain resets
~~~~~~~~~~~~~

Each reset leaves ``clock_reset`` through its own ``reset_sync``: the raw reset
clears both flip-flops of a two-stage synchronizer at once, and the synchronizer
releases on the second rising edge of its clock after the raw reset rises.

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - Reset
     - Clock
     - Raw reset (low active)
     - Resets
   * - ``rst_core_reg_n``
     - ``clk_core``
     - ``rst_n``
     - ring interface core side, register nodes, self-test, divider, interrupt
       edge detectors
   * - ``rst_core_dp_n``
     - ``clk_core``
     - ``rst_n``, ``CTRL.DP_RESET`` or self-test running
     - demodulators, frame synchronizers, deskew, combiner, decoder, output
       port, FIFO read sides
   * - ``rst_adc_fe_n``
     - ``clk_adc``
     - ``rst_n`` or ``CTRL.FE_RESET``
     - front end, FIFO write sides
   * - ``rst_ring_n``
     - ``clk_ring``
     - ``rst_n``
     - ring interface serial side

The soft-reset requests are register outputs, so the raw resets are free of
glitches. While ``test_mode`` is 1 every soft request is masked and every
``reset_sync`` passes its raw input, so only ``rst_n`` resets a flip-flop in
test. A scan pattern that loads 1 into ``CTRL.DP_RESET`` then cannot clear the
chains on the next edge.

What a reset does to the other domains:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect outside its own domain
   * - ``rst_n``
     - Every domain. The front end stays in reset until ``adc_clk`` runs.
   * - ``CTRL.DP_RESET``, self-test
     - Both sample FIFOs clear their write pointers too, through the FIFO's own
       reset synchronizer into ``clk_adc``. The front end keeps running and its
       samples are dropped until the FIFO write side leaves reset.
   * - ``CTRL.FE_RESET``
     - Both sample FIFOs clear their read pointers, through the FIFO's reset
       synchronizer into ``clk_core``, and report empty, so the demodulators see
       no samples. The rest of the core keeps running.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must be low for at least 400 ns, four ``ring_clk`` periods, with
``core_clk`` and ``ring_clk`` running. Assertion needs no clock edge anywhere.
``rst_n`` reaches the clear pin of every reset synchronizer through at most one
AND gate, and each synchronizer's output clears its domain. The two reset
synchronizers inside each sample FIFO take the AND of ``rst_adc_fe_n`` and
``rst_core_dp_n``, which are low as soon as ``rst_n`` is. So every flip-flop,
including the first stage of every data and reset synchronizer, is cleared one
reset-network delay (a few nanoseconds) after ``rst_n`` falls, whatever the phase
of any clock. 400 ns exceeds that delay by two orders of magnitude, and it also
holds with ``adc_clk`` stopped.

Release is then set by the clocks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset
     - Released after ``rst_n`` rises
   * - ``rst_core_reg_n``, ``rst_core_dp_n``
     - second ``clk_core`` edge (17 ns)
   * - ``rst_adc_fe_n``
     - second ``clk_adc`` edge (34 ns)
   * - ``rst_ring_n``
     - second ``clk_ring`` edge (200 ns)
   * - FIFO read side
     - second ``clk_core`` edge after ``rst_adc_fe_n`` and ``rst_core_dp_n`` are both high
   * - FIFO write side
     - second ``clk_adc`` edge after the same
   * - ring requests accepted
     - second ``clk_ring`` edge after the ring interface's core side runs

So you can start the first ring frame four ``ring_clk`` periods after ``rst_n``
rises.

``CTRL.DP_RESET`` and ``CTRL.FE_RESET`` are register bits, so each lasts from one
ring frame to the next, at least 34 ``ring_clk`` periods. That is longer than any
release path above, so they need no rule of their own beyond the interface's
1 us. A self-test holds the datapath for its whole run.

Wrappers
--------

Every kit cell that the RTL names directly stands behind a wrapper, so that the
units stay free of kit names.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Wrapper
     - Kit cell
     - Ports and notes
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - ``clk``, ``enable`` (GATE), ``test_enable`` (SCE), ``gated_clk``. The
       cell's latch is the only latch in the design.
   * - ``clock_mux``
     - ``sg13g2_mux2_2``
     - ``clk0`` (A0), ``clk1`` (A1), ``select`` (S), ``clk_out``
   * - ``clock_buffer``
     - ``sg13g2_buf_8``
     - ``clk_in``, ``clk_out``
   * - ``scan_out_mux``
     - ``sg13g2_mux2_1``, ``sg13g2_tielo``
     - Four multiplexers ``u_scan_out_mux_0`` to ``_3`` that put the scan
       outputs on ``out_data`` in test mode, fed by tie cells
       ``u_scan_out_tie_0`` to ``_3`` until the scan stitch connects the chains
   * - ``sync_bit``
     - none
     - ``STAGES`` flip-flops (default 2). The first is ``sync_first``, the only
       flip-flop with an asynchronous input, so constraints find it by name.
   * - ``reset_sync``
     - none
     - A ``sync_bit`` with its input tied high and its clear driven by the raw
       reset, and an OR term that passes the raw reset in test mode (both terms
       fall together when the raw reset asserts, so the output cannot glitch)

The project's own simulations use behavioural models of these cells in
``tests/models``. Synthesis and the sign-off checks take them from the kit's
Liberty.

SRAM wrappers
~~~~~~~~~~~~~

``sram_512x64`` and ``sram_256x64`` wrap ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist``. ``A_DLY`` is tied to 1 and both bit masks to
all ones.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - ``clk_core``, to both ``A_CLK`` and ``A_BIST_CLK``
   * - ``enable``, ``write``
     - in
     - 1 and 1 write ``write_data``. 1 and 0 read. ``enable`` = 0 is idle.
   * - ``address``
     - in
     - 9 bits (512 words) or 8 bits (256 words)
   * - ``write_data``, ``read_data``
     - in, out
     - 64 bits
   * - ``bist``
     - in
     - ``bist_request_t`` from ``mbist``. While ``bist.enable`` is 1 the macro
       takes only the BIST port and the functional port is ignored.
   * - ``bist_rst_n``
     - in
     - ``rst_core_reg_n``. Resets the self-test check only.
   * - ``bist_fail``
     - out
     - Sticky self-test fail flag of this SRAM

A read presented before edge k is done by the macro at edge k, and the wrapper
registers the macro output at edge k+1, so ``read_data`` is valid after edge
k+1 and holds until the next read reaches the register. The register sits
directly at the macro pins because the macro's slow-corner access time leaves no
room for logic behind it. It has no reset and only carries data.
``sram_256x64`` takes BIST operations only while ``bist.address[8]`` is 0, so a
9-bit BIST sweep never aliases its lower half.

Each wrapper checks its own self-test reads, so that only one request word and
one fail bit per SRAM travel between ``mbist`` and the SRAM strips. The request
carries a one-bit background, which the wrapper repeats on all 64 bits of
``A_BIST_DIN`` for a write and which gives the expected word of a read. The
wrapper delays ``bist.read_enable`` and ``bist.background`` by two edges, to the
cycle in which the read's data is in ``read_data``, and sets ``bist_fail`` at the
next edge if any bit differs from the background. In ``sram_256x64`` only the
reads it takes are checked. ``bist.clear`` clears the flag. The check's four
flip-flops and the flag are reset by ``bist_rst_n`` and not by the datapath
reset, because a self-test holds the datapath in reset for its whole run.

Sample FIFO
-----------

``sample_fifo`` carries ``sample_t`` words from ``clk_adc`` to ``clk_core``. It
holds eight words in flip-flops, addressed by 4-bit pointers. Each pointer is
kept in binary and in Gray code, and the Gray code crosses to the other side
through one ``sync_bit`` per bit.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Function
   * - ``test_mode``
     - in
     - Bypasses the FIFO's two reset synchronizers
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - ``clk_adc`` and ``rst_adc_fe_n``
   * - ``wr_valid``, ``wr_data``
     - in
     - A word to write. It is dropped if the FIFO is full or the write side is in reset.
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - ``clk_core`` and ``rst_core_dp_n``
   * - ``rd_valid``, ``rd_data``
     - out
     - The oldest word, valid while ``rd_valid`` is 1
   * - ``rd_pop``
     - in
     - Takes the word in the same cycle
   * - ``rd_overflow``
     - out
     - Sticky on ``rd_clk``. Set two ``rd_clk`` edges after a write is dropped
       for a full FIFO, cleared by either reset.

The write side is full when its Gray pointer equals the synchronized read
pointer with the two upper bits inverted. The read side is empty when its Gray
pointer equals the synchronized write pointer. A written word becomes visible
two or three ``clk_core`` edges after its write edge. At the nominal rates the
FIFO holds at most one word, because the demodulator takes each sample within
16 core cycles of its arrival.

Any reset that reaches either side clears both pointers. Each side has its own
``reset_sync``, whose raw input is the AND of ``wr_rst_n`` and ``rd_rst_n``. A
reset on one side therefore clears both sides at once, asynchronously, and each
side leaves reset on its own clock after both inputs are high. A pointer cannot
jump while the other side still samples its Gray code, and the read side
reports empty until both sides have left reset, because both pointers restart at
zero and the write side accepts nothing while it is in reset. The FIFO needs
``test_mode`` for these two synchronizers, because their outputs drive clear
pins and must follow ``rst_n`` during a scan test. This is the one port that the
FIFO adds to the unit list.

The eight entries are reset too, since a reset costs nothing on this kit's
flip-flops and it keeps ``rd_data`` defined.

Register ring
-------------

The ring interface ``ring_if`` has two halves. The serial side runs on
``clk_ring`` and decodes the frames. The core side runs on ``clk_core``, holds
node 0 and sends every request round a chain of ``reg_node`` instances.

Serial side
~~~~~~~~~~~

A bit counter runs while ``ring_cs`` is 1 and stops at 32. A read is issued once
the address is complete, at the 8th sampling edge, and a write at the 32nd, so a
write takes effect only for a complete frame. A read issued by a frame that is
cut short completes in the core but its answer is discarded. No register has a
read side effect, so this is harmless. The request (write flag, address and
data) is held in registers while a request toggle crosses into ``clk_core``
through ``sync_bit``. A second request is queued if the first is not yet
acknowledged. Requests are issued only while the core side has left reset, as
seen through a third ``sync_bit``, so frames are ignored and reads return 0
while ``rst_core_reg_n`` is low.

``ring_do`` is a register. At the 16th sampling edge of a read frame it loads
bit 15 of the answer, if the answer has been acknowledged by then, and then one
bit per edge down to bit 0, which the host takes at the 32nd edge. At every
other time it loads 0. The answer normally arrives about four ``ring_clk``
periods after the read is issued: two or three core cycles for the request
toggle, one to launch, one per node (seven), one to hold the answer, then two
``ring_clk`` edges for the acknowledge toggle. That leaves about four ring
periods of margin at 10 MHz. A read that is not answered in time returns 0.

Core side and node 0
~~~~~~~~~~~~~~~~~~~~

The core side takes a new request when the synchronized request toggle differs
from the last one it served. It launches a ``ring_packet_t`` into node 0, waits
for the packet to come back from the end of the chain, keeps the read data (0
if no node answered) and flips the acknowledge toggle. The held request and the
held answer are each stable for the whole time the other side reads them.

Node 0 is a ``reg_node`` with three configuration and five status registers. Its
outputs drive ``CTRL``, ``IRQ_ENABLE`` and the front-end settings. ``FE_CONFIG``
is locked through ``write_lock`` while ``CTRL.FE_RESET`` is 0, and a write to it
then sets ``IRQ_STATUS.CONFIG_ERROR``. ``IRQ_STATUS`` is set by one-cycle event
pulses from ``srx_core`` and cleared by writing 1, and an event in the same
cycle as a clear wins. ``|(IRQ_STATUS & IRQ_ENABLE)`` is registered and crosses
into ``clk_ring`` through a ``sync_bit`` whose last stage drives the ``ring_irq``
pad, so ``ring_irq`` follows an event within two core cycles plus three ring
periods.

Register node
~~~~~~~~~~~~~

``reg_node`` serves up to 16 registers of one node. The unit-specific port is
``write_lock``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port or parameter
     - Dir
     - Function
   * - ``NODE_ID``
     - param
     - Node number, address bits 6:4
   * - ``CONFIGS``, ``CONFIG_RESET``
     - param
     - Number of read-write registers, at indices 0 to ``CONFIGS`` - 1, and their reset values
   * - ``STATUSES``
     - param
     - Number of read-only registers, at the following indices
   * - ``chain_in``, ``chain_out``
     - in, out
     - Ring packets. ``chain_out`` is ``chain_in`` one cycle later, answered if it was for this node.
   * - ``config_value``
     - out
     - Register k at bits 16k+15 to 16k
   * - ``status_value``
     - in
     - Status register k at bits 16k+15 to 16k
   * - ``write_lock``
     - in
     - A write to an index whose bit is 1 leaves the register unchanged
   * - ``write_strobe``, ``write_data``
     - out
     - One-cycle pulse per index on every write to a mapped index, locked or
       not, with the written data
   * - ``read_strobe``
     - out
     - One-cycle pulse per index on a read

A node answers a valid packet that is addressed to it, is not yet marked done and
has a mapped index. It marks the packet done and, for a read, replaces its data.
Packets for other nodes, answered packets and unmapped indices pass unchanged,
so an unmapped address reads 0 and ignores writes. Configuration registers are
reset by ``rst_core_reg_n`` and keep their values through the datapath and
front-end resets.

Memory self-test
----------------

``mbist`` runs a March C- test over all ten SRAMs at once through their BIST
ports, with a broadcast request of 9-bit address. The comparisons are made in
the SRAM wrappers, and ``mbist`` collects their fail flags.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_core`` and ``rst_core_reg_n``
   * - ``start``
     - in
     - One-cycle pulse that starts a run. Ignored while ``busy``.
   * - ``busy``
     - out
     - 1 from the edge after ``start`` until the last comparison. Holds the
       datapath in reset through ``clock_reset``.
   * - ``done``, ``pass``
     - out
     - ``done`` is set at the end and cleared by the next start. ``pass`` is
       ``done`` with no fail bit.
   * - ``fail``
     - out
     - One sticky bit per SRAM, cleared by a start
   * - ``bist``
     - out
     - ``bist_request_t``, registered
   * - ``sram_fail``
     - in
     - ``bist_fail`` of the ten wrappers: 0 to 7 deskew, 8 and 9 traceback

The elements are {up/down w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0);
up/down r0}, with all-zero and all-one words. The up/down elements run up. One
operation is issued per cycle, so a run takes 10 x 512 operations and 5,123 core
cycles (43 us) in all. A read comes back through the wrapper register, so each
wrapper sets its flag three edges after the request register loads the read,
and the run ends at that edge for the last read. The two 256-word SRAMs ignore
requests with address bit 8 set, and their comparisons are skipped for those
addresses. ``done`` rising gives the interrupt event ``BIST_DONE``.

.. list-table:: Request fields (``bist_request_t``)
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - ``enable``
     - BIST port selected, 1 while ``busy``
   * - ``memory_enable``, ``write_enable``, ``read_enable``
     - One operation this cycle
   * - ``address``
     - Word address, 9 bits
   * - ``background``
     - Data of a write, or expected data of a read, on all 64 bits
   * - ``clear``
     - Clears every wrapper's flag. 1 for the cycle after a start.

``fail`` is ``sram_fail`` forced to 0 while ``bist.clear`` is 1, so the flags of
the previous run disappear at the start edge, one edge before the wrappers clear
them.

While ``bist.enable`` is 1 each macro switches its internal clock multiplexer to
``A_BIST_CLK``. Both clock pins carry ``clk_core``, so the switch cannot
glitch.

Verification
------------

Each test is a self-checking testbench in ``tests/units/<unit>`` that prints its
progress and ends with PASS or FAIL. ``make unit-<unit>`` runs it in Verilator
and in the simulator that ``tools/`` names, and ``make units`` runs the tests of
every unit. The mbist
test uses the kit's SRAM behavioural models, compiled with ``FUNCTIONAL``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Test
     - Checks
     - Result
   * - ``sample_fifo``
     - Nominal rates, ``adc_clk`` 200 ppm fast and slow, stopped and restarted
       ``adc_clk``, full FIFO with overflow, one-sided resets of each side swept
       in 0.37 ns steps over a write and a read pointer update (690 resets), a
       write clock faster than the read clock. No word lost, repeated or
       invented, never more than eight held, nothing offered while a side is in
       reset.
     - about 1,400 words checked, pass in both simulators
   * - ``ring_if``
     - Host model at 10 MHz against an asynchronous core clock. Identification,
       defaults, back-to-back writes and reads, soft-reset outputs, FE_CONFIG
       lock and CONFIG_ERROR, each interrupt event set and cleared with
       ``ring_irq`` timing, disabled events, unmapped addresses, frames cut at
       every length, 200 random transactions, frames during a core-side reset
     - 282 frames, pass in both simulators
   * - ``reg_node``
     - Reads, writes, write lock, strobes, pass-through of foreign, answered
       and unmapped packets, reset values
     - 14 packets, pass in both simulators
   * - ``mbist``
     - Ten SRAM wrappers with the kit's models. Good memories, a stuck-at-1
       read bit in SRAM 3, a stuck-at-0 read bit in SRAM 9, a stuck-at-1 bit at
       the macro pins of SRAM 8 and a reset after it, an upset in word 300 of
       SRAM 6, operation counts, a run of exactly 5,123 cycles, ``fail`` clear
       in the cycle after a start, a start while busy
     - fail bits exactly as injected, pass in both simulators
   * - ``clock_reset``
     - Release edges of every reset, 400 ns ``rst_n`` asserted at 20 clock
       phases, both FIFO reset synchronizers, DP_RESET, self-test and
       FE_RESET, stopped ``adc_clk``, test-mode clocks and resets, divider
       period and duty
     - pass in both simulators
