Integration notes
=================

Embrune-SRX receives a dual-satellite QPSK broadcast through two tuner channels
and sends the decoded bytes on a 4-bit port with a forwarded clock. It is one
flat die, ``srx_chip``, in IHP SG13G2, and a host configures and watches it over
a serial register ring. These notes are for the board designer, for the chip
integrator who takes its views, and for the test engineer.

Supplies and pad ring
---------------------

The core runs from ``VDD`` and ``VSS`` at 1.2 V. The pads run from ``IOVDD`` and
``IOVSS`` at 3.3 V, and every signal input is a CMOS input of that supply. The
ranges that sign-off covers are those of the corner table under Hand-off views.
Every side of the ring has at least one pad of each supply:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 10 46

   * - Side
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
     - Signal pads
   * - North
     - N6, N10
     - N7, N11
     - N8
     - N9
     - ``adc_a[9:5]``
   * - East
     - E9
     - E10
     - E11
     - E12
     - output port and register ring
   * - South
     - S7, S14
     - S8, S15
     - S12
     - S13
     - ``adc_b[9:5]``, ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
   * - West
     - W7
     - W9
     - W4
     - W12
     - ``adc_a[4:0]``, ``adc_clk``, ``adc_b[4:0]``

:doc:`pinout` lists every pad in order. On the north and south sides the first
pair of core supply pads is centred and the second lies over the SRAM strips.
The core ring meets the pad ring only on the west and east sides, so the north
and south core pads feed the core through the pad ring's own rails around the
corners. The drop figures in :doc:`power` include that path.

Neither the design nor the kit's I/O library gives an order for the two
supplies, and nothing in the design requires one. Hold ``rst_n`` low until both
supplies are in range and ``core_clk`` and ``ring_clk`` run, because no
flip-flop has a defined state before the reset.

The core draws most during the memory self-test. The release run of commit
ef9df69 (``make signoff`` with ``--release``, runs/37_unpaired_placement.rst)
gives 97.90 mW at the typical corner for it, which is about 80 mA from
``VDD``, and 35.30 mW in the decode run, about 28 mA. The current of the I/O
supply was not computed.

The core supply has 4.275 nF of decap cells on the die between ``VDD`` and
``VSS`` (:doc:`power`, Decap cells). The I/O supply has none. The design holds
the droop within one core cycle to 60 mV. The on-die capacitance alone does not
do that in either run, so your package and board must supply the rest of each
cycle's charge, about 590 pC in the self-test and 38 pC in the decode run:

=============================================  =============  =============
Figure, at 1.25 times the run's power          Self-test      Decode
=============================================  =============  =============
Charge drawn in one core cycle (pC)            846.7          294.1
Droop on the decap cells alone (mV)            198.1          68.8
Charge that package and board supply (pC)      590.2          37.7
Design budget for that charge (pC)             600            20
=============================================  =============  =============

The decode run exceeds the design's own 20 pC budget, which stays open (README,
Open), so plan for the 37.7 pC of the table. For the self-test the charge is an
average current of about 70 mA within each 8.47 ns cycle, so keep the impedance
of the core supply as the die sees it under about 0.86 ohm (60 mV over that
current) up to 118 MHz, and hold the regulator within 1% of 1.2 V at the board.
The decode run's share is about 4.4 mA within a cycle, well inside that
impedance. The figures leave out the logic's own capacitance, so they are upper
bounds.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 28 26

   * - Clock
     - Pad
     - Frequency
     - Source
     - Stopping
   * - ``core_clk``
     - S6
     - 118.08 MHz
     - a crystal of its own on the board
     - keep it running
   * - ``adc_clk``
     - W8
     - 59.04 MHz
     - forwarded by the tuner's converter with its samples
     - may stop at any time
   * - ``ring_clk``
     - E13
     - 10 MHz at most
     - the register ring host
     - keep it running through the reset and while you wait for ``ring_irq``
   * - ``out_clk`` (output)
     - E1
     - ``core_clk`` divided by 8 (14.76 MHz), 50% duty
     - the chip
     - runs whenever ``rst_n`` is high and is low during the reset

The three input clocks are asynchronous to one another. The chip tolerates
200 ppm between ``adc_clk`` and ``core_clk`` in either direction. ``core_clk``
clocks the datapath, the register side of the ring, the self-test and the
SRAMs, and every rate of the receiver is derived from its frequency
(:doc:`specification`, Rates and budgets). The design is specified and verified
only with ``core_clk`` running.

When ``adc_clk`` stops, the sample FIFOs run empty, and the demodulators finish
the samples already taken and then hold their status registers still. The stop
counts as a loss of lock, so no decoded byte is sent. The ring, the output
clock and the rest of the core keep running. When ``adc_clk`` returns, the
receiver reacquires both satellites. If ``adc_clk`` is stopped when a front-end
reset ends, its first two edges release the front end and the third takes the
first sample (:doc:`interface`, Resets).

``ring_do`` and ``ring_irq`` are registers on ``ring_clk``, and ``ring_irq``
follows ``IRQ_STATUS`` within four ``ring_clk`` cycles. If your host stops
``ring_clk`` between frames, an interrupt reaches the pin only when the clock
runs again, so poll ``IRQ_STATUS`` instead.

In test mode the ``core_clk`` pad clocks every register, through a clock
multiplexer in front of each of the other three trees, and the ``out_clk`` pad
carries ``core_clk`` itself. ``adc_clk`` and ``ring_clk`` are then unused. Scan
test below gives the clocking of shift and capture.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 27 24

   * - Reset
     - Applied by
     - Minimum length
     - Resets
     - Keeps running
   * - ``rst_n``
     - the pad low, asserted asynchronously
     - 400 ns, with ``core_clk`` and ``ring_clk`` running
     - the whole chip. The front end stays in reset until ``adc_clk`` runs.
     - nothing
   * - ``CTRL.DP_RESET``
     - ``CTRL`` bit 0 set, then cleared
     - 1 us
     - demodulators, frame synchronization, deskew, combiner, decoder, output
       port, both sample FIFOs
     - register ring, configuration registers, front end, self-test
   * - ``CTRL.FE_RESET``
     - ``CTRL`` bit 1 set, then cleared
     - 1 us
     - front end, both sample FIFOs
     - everything else
   * - self-test
     - a run started in ``BIST_CONTROL``
     - the run
     - as ``CTRL.DP_RESET``
     - as ``CTRL.DP_RESET``

The specification and the interface chapter give the same minimum for
``rst_n``, and the gate-level reset check and the bench's shortest chip resets
use exactly that length. ``rst_n`` reaches the clear of every flip-flop and
synchronizer through at most one gate, so assertion needs no clock edge and the
length does not depend on the clock rates (:doc:`units/infrastructure`, Reset
lengths). Release does need edges. Each domain leaves reset on the second edge
of its own clock after ``rst_n`` rises.

After ``rst_n`` rises, keep ``ring_cs`` low for four ``ring_clk`` periods before
you start the first frame. A frame that begins while the ring's own side or the
core's register side is still in reset may be ignored, and a read in it returns
0.

The soft resets are bits of ``CTRL``, so each lasts from the ring frame that
sets it to the frame that clears it. Two frames back to back take at least 34
``ring_clk`` periods, which is longer than the minimum at any ring rate, so you
need no extra wait. You can set both bits in one write, and the frame after the
clearing one is served as usual.

A datapath reset, from ``CTRL.DP_RESET`` or a running self-test, stops
reception at once. From the first rising edge of ``out_clk`` at least three core
cycles later, ``out_valid`` and ``out_sof`` stay 0 and ``out_lock`` is 0, and the
status registers of the units in reset read their reset values. The front end
keeps running, but its samples are dropped until the FIFOs leave
reset. A front-end reset clears the front end and both FIFOs, so the
demodulators see no samples, while the rest of the core keeps running. Their
lock bits and ``out_lock`` keep their values while no sample arrives, and the
loss of lock is taken with the first symbol after the samples return. Configuration registers keep their values through both, and
``STATUS`` shows each reset as the core sees it (``DP_IN_RESET``,
``FE_IN_RESET``). After either reset the receiver reacquires, and the decoded
stream resumes with the first complete frame after frame lock.

``FE_CONFIG`` can be written only while ``CTRL.FE_RESET`` is 1. A write at
another time is ignored and sets ``CONFIG_ERROR``. Change ``FRAME_LENGTH`` only
while ``CTRL.DP_RESET`` is 1.

Bringing the chip up
--------------------

1. Hold ``rst_n``, ``test_mode``, ``scan_en`` and ``ring_cs`` low and apply both
   supplies. On a board without a tester, tie ``test_mode`` and ``scan_en`` to
   ground.
2. Start ``core_clk`` and ``ring_clk``. ``adc_clk`` may start later.
3. Release ``rst_n`` after its minimum length with both clocks running, and
   wait before the first frame as Resets describes.
4. Read ``CHIP_ID`` and ``VERSION`` to check the ring.
5. Run the memory self-test if you want it (see Memory self-test).
6. If your converter sends two's complement samples, if a channel's spectrum is
   inverted, or if your broadcast uses another frame length, write ``CTRL`` =
   0x0003, then ``FE_CONFIG`` and ``FRAME_LENGTH``, then ``CTRL`` = 0x0000.
7. Enable the interrupts that you need in ``IRQ_ENABLE``. ``LOCK_A_CHANGE`` and
   ``LOCK_B_CHANGE`` tell you when a satellite's frame lock is gained or lost.

The reset values of every other register acquire the specified signal.
``out_lock`` rises when a satellite has frame lock, and decoded bytes follow on
the output port.

These are the registers that the notes use. :doc:`interface` (Register map)
gives every register.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Addr
     - Name
     - Access
     - Fields and values
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``DP_RESET``, [1] ``FE_RESET``
   * - 0x01
     - ``IRQ_ENABLE``
     - RW
     - one enable per ``IRQ_STATUS`` bit
   * - 0x02
     - ``FE_CONFIG``
     - RW
     - [0] ``ADC_TWOS``, [1] ``INVERT_A``, [2] ``INVERT_B``
   * - 0x03
     - ``CHIP_ID``
     - RO
     - 0x5352
   * - 0x04
     - ``VERSION``
     - RO
     - 0x0100
   * - 0x05
     - ``STATUS``
     - RO
     - [0] ``FRAME_LOCK_A``, [1] ``FRAME_LOCK_B``, [2] ``CARRIER_LOCK_A``, [3]
       ``CARRIER_LOCK_B``, [4] ``BIST_BUSY``, [5] ``DP_IN_RESET``, [6]
       ``FE_IN_RESET``, [7] ``OUT_LOCK``
   * - 0x06
     - ``IRQ_STATUS``
     - W1C
     - [0] ``LOCK_A_CHANGE``, [1] ``LOCK_B_CHANGE``, [2] ``BIST_DONE``, [3]
       ``FIFO_OVERFLOW``, [4] ``OUT_OVERFLOW``, [5] ``CONFIG_ERROR``
   * - 0x30
     - ``FRAME_LENGTH``
     - RW
     - [14:0] frame length in symbols, 24,576 after reset
   * - 0x60
     - ``BIST_CONTROL``
     - RW
     - writing 1 to [0] starts a self-test
   * - 0x61
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] pass
   * - 0x62
     - ``BIST_FAIL``
     - RO
     - [9:0] one bit per failing SRAM

Register ring
-------------

A transaction is one frame of exactly 32 bits while ``ring_cs`` is high, most
significant bit first. It holds a write flag, the 7-bit address, eight
turnaround bits and 16 data bits. The chip samples ``ring_di`` and launches
``ring_do`` at rising edges of ``ring_clk``, and you take read data at the same
edges, bit 15 at the 17th edge of the frame and bit 0 at the 32nd. Keep
``ring_cs`` low for at least two cycles between frames. A write takes effect
after the 32nd edge, and a frame cut short has no effect. ``ring_irq`` is high
while an enabled bit of ``IRQ_STATUS`` is set, and you clear a bit by writing 1
to it. :doc:`interface` (Register ring) gives the frame and its rules in full.

Board
-----

* Route ``adc_a``, ``adc_b`` and ``adc_clk`` as one bus from the tuner. The pads
  follow the tuner's pin order counterclockwise from the north side, so the
  traces need not cross.
* Every port is specified with a driver like the kit's ``sg13g2_buf_4`` and a
  board load of at most 10 pF.
* The chip launches ``out_data``, ``out_valid``, ``out_sof`` and ``out_lock`` at
  the rising edge of ``out_clk`` at which you capture the previous value. A
  value that you capture was therefore launched one period earlier, and its
  hold rests on the chip's clock-to-output delay.

The functional constraints give your board these budgets at the pins:

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Ports
     - Reference
     - Budget
   * - ``adc_a``, ``adc_b``
     - rising ``adc_clk``
     - valid from 11.0 ns after an edge until 2.0 ns after the next
   * - ``out_data``, ``out_valid``, ``out_sof``, ``out_lock``
     - rising ``out_clk``
     - 45% of the period before each capturing edge is left for your board and
       receiver. Each value holds until after that edge.
   * - ``ring_cs``, ``ring_di``
     - rising ``ring_clk``
     - may change from the edge until 40% of the period after it
   * - ``ring_do``, ``ring_irq``
     - rising ``ring_clk``
     - 40% of the period before each sampling edge is left for your board and
       host. Each value holds until after that edge.

Memory self-test
----------------

The self-test runs a March C- test of all ten SRAMs at once through their BIST
ports. You start it and read its result over the ring, at bring-up or at any
later time. While it runs the datapath is held in reset, so reception stops,
the SRAM contents are overwritten and the receiver reacquires afterwards.

1. If you want an interrupt, set bit 2 (``BIST_DONE``) of ``IRQ_ENABLE``.
2. Write 1 to ``BIST_CONTROL``. The run starts after the 32nd edge of that
   frame. A start while a run is busy is ignored.
3. Wait for the end. The run takes exactly 5,123 core cycles (43.4 us). With
   ``BIST_DONE`` enabled, ``ring_irq`` rises 43.3 to 44.0 us after the 32nd edge
   of the starting write at the nominal clocks (43.60 us in the bench's ``bist``
   run, :doc:`verification`). Without the interrupt, poll ``BIST_STATUS`` until
   done is 1. Meanwhile busy and ``STATUS.BIST_BUSY`` are 1, and the ring serves
   frames as usual.
4. Read ``BIST_STATUS``. Done and pass together (0x0006) mean that all ten
   SRAMs passed. Otherwise read ``BIST_FAIL``, which has a bit for each failing
   SRAM.
5. Write 0x0004 to ``IRQ_STATUS`` to clear ``BIST_DONE``. ``ring_irq`` falls.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - ``BIST_FAIL``
     - SRAM
     - Macro instance
   * - 0 to 3
     - deskew buffer of satellite A, banks 0 to 3
     - ``u_core.u_deskew.g_stream[0].g_bank[0..3].u_sram.u_macro``
   * - 4 to 7
     - deskew buffer of satellite B, banks 0 to 3
     - ``u_core.u_deskew.g_stream[1].g_bank[0..3].u_sram.u_macro``
   * - 8, 9
     - traceback memories 0 and 1
     - ``u_core.u_viterbi.memory[0..1].u_sram.u_macro``

The self-test and its result belong to the register side of the core, so only
``rst_n`` resets them. ``rst_n`` stops a running test and clears busy, done,
pass and ``BIST_FAIL``. ``CTRL.DP_RESET`` and ``CTRL.FE_RESET`` neither stop a
run nor clear its result, and a ``CTRL.DP_RESET`` that is still set when the
run ends keeps the datapath in reset. Otherwise done, pass and ``BIST_FAIL``
stay until the next start clears them. In test mode the self-test's hold on the
datapath is masked like the soft resets.

Scan test
---------

Every flip-flop of the chip is a scan flop, in four chains that the layout flow
stitches by placement. The SRAMs are not in the chains, and the self-test
covers them. With ``test_mode`` high the ``core_clk`` pad clocks every
register, the reset synchronizers pass ``rst_n`` unchanged, and the soft resets
and the self-test's hold are masked, so only ``rst_n`` clears a flop. Every
clock gate is open.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Pin or item
     - Setting
   * - ``test_mode``
     - 1 for the whole test
   * - ``rst_n``
     - 1. A low ``rst_n`` clears the flops asynchronously in test mode too.
   * - ``scan_en``
     - 1 to shift, 0 for a capture cycle
   * - Shift and capture clock
     - the ``core_clk`` pad, 50 ns period (20 MHz at most), rising edge at
       0 ns and falling edge at 25 ns
   * - ``adc_clk``, ``ring_clk``
     - unused, held low by the gate-level tests
   * - Other inputs
     - sampled in a capture cycle by the flops behind them, as in normal
       operation. The gate-level tests hold ``adc_a[9:4]``, ``adc_b``,
       ``ring_cs`` and ``ring_di`` low.
   * - Scan inputs
     - ``adc_a[3:0]``, chain k from ``adc_a[k]``
   * - Scan outputs
     - ``out_data[3:0]``, chain k on ``out_data[k]``
   * - Chain lengths
     - 1,713, 1,716, 1,715 and 1,717 flops in chains 0 to 3, 6,861 in all
   * - Lockup latches
     - three in each chain
   * - Other outputs
     - ``out_clk`` carries ``core_clk``. ``out_valid``, ``out_sof``,
       ``out_lock``, ``ring_do`` and ``ring_irq`` show their registers.

The chain lengths come from ``scan_chains.csv`` of the layout flow's scan
stitch (``make place``) in the whole release run of commit 59e1127
(runs/32_release.rst), the same as in release 1.2. That file, in the layout build folder
``build/srx_chip``, lists every flop and latch of each chain in order with its
clock tree and place, and you need it for your patterns. ``make handoff`` does
not copy it.

Times are given from the rising edge of ``core_clk`` at its pin:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Event
     - Shift constraints (sign-off)
     - Gate-level tests
   * - Input change
     - from 0 to 20 ns after the edge (input delay 0 to 40% of the period), on
       every input, ``scan_en`` and ``rst_n`` included
     - at the falling edge, 25 ns after the rising edge
   * - Output strobe
     - from 30 ns after the edge until the next rising edge (output delay 0 to
       40% of the period)
     - at the falling edge, before the inputs change
   * - Clock uncertainty
     - 1.5 ns for setup, 0.05 ns for hold
     - none
   * - Capture
     - the same clock and period. ``scan_en`` is left free, so the capture
       paths between the former clock domains are timed too.
     - ``scan_en`` low from the falling edge before the capture edge to the
       falling edge after it, so exactly one rising edge captures
   * - Corners
     - slow, typical and fast
     - scan check without delays, capture check with the routed layout's
       delays at the fast and the slow corner

The gate-level tests drive and strobe at the falling edge, 5 ns outside each
window of the shift constraints. The scan check runs without delays, so there
the points show only the order of events. The capture check runs the layout's
delays with the same points (:doc:`gate_checks`), and it passed at both corners
in the whole release run of commit 59e1127. Use the windows of the shift
constraints on the tester, because sign-off times those.

A load takes 1,717 shift cycles, the length of the longest chain. In a shorter
chain the first bits shifted in fall out of its end, and its captured values
appear on its output in the first cycles of the next load, one for each of its
flops. The read registers of the SRAM wrappers (``u_sram.read_data``, 64 flops
in each of the ten) capture the macro outputs, which stay unknown until a word
has been written, so mask them in the unload of a capture as the gate-level
capture check does.

A chain visits the clock trees in the order ADC, core, ring and output, so it
starts in the ADC registers next to its scan input and ends in the output
registers next to its scan output. A lockup latch (``sg13g2_dllrq_1``) stands at
each change of tree. It is transparent while its clock is low, so it adds no
shift stage, and a chain's length is its number of flops. Static timing of the
shift mode is the sign-off for the latches and for the skew between the trees.
Each synchronizer's second stage follows its first stage directly, so a
metastable first stage loads nothing else (:doc:`floorplan`, Scan chains).

Change ``test_mode`` only while ``rst_n`` is low or before the first load,
because the test clock multiplexers are plain multiplexer cells and can give a
short clock pulse when they switch. After a test, apply the chip reset with
``test_mode`` low before normal operation.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

``make atpg`` writes a stuck-at pattern set for this protocol from the final
netlist into ``build/atpg/result``, with its report in ``build/atpg/report.txt``.
Each pattern is one load, one capture cycle (or one shift cycle with ``scan_en``
high) and one unload. The capture cycle sets ``adc_a[9:4]``, ``adc_b``,
``ring_cs`` and ``ring_di``, holds the scan inputs at 0 and strobes the outputs
before the capture edge. Mask the SRAM read registers in the unload. On the
release 1.8 netlist (the release run of commit ef9df69, MD5
``78b9e33b3e38fc2e2aad371d57ef8e87``) the set has 2,812 patterns, which take
about 257 ms at a 20 MHz shift, and reaches 90.41% fault coverage and 99.95%
test coverage. The spare cells are not in the model, since their inputs are
tied and their outputs open, and their 8,928 faults count as untestable (class
``spare``), which costs 2.3 points of fault coverage.
``make atpg-check`` simulates 32 of the patterns on the netlist through the
chains and compares every bit with the prediction. The set itself is kept in a
binary form of the project's own. ``make atpg-check ATPG_SAMPLE=2812`` writes
the whole set as text files of loads, capture inputs, strobed outputs and
expected unloads in ``build/atpg/vectors`` and simulates it. For the 2,380
patterns of commit cdb6fcd that took about seven minutes. The run record
runs/23_atpg.rst gives that run, the model and the untestable classes.

Hand-off views
--------------

``make handoff`` gathers the views of the finished chip for the board and
package into ``build/handoff`` (set ``HANDOFF_DIR`` to write them elsewhere). It
builds the final layout and the GDS first if they are out of date, writes the
views in about a minute, and then checks them against the layout and against
sign-off (Checks of the views below). Every view comes from the same routed
database, and ``manifest.txt`` in the folder lists each file with its source,
corner and SHA-256 checksum. The manifest is generated, so do not edit it.

==================================  ======================================  ==========
File                                View                                    Corner
==================================  ======================================  ==========
``srx_chip.gds``                    layout with seal ring and fill          none
``srx_chip.lef``                    abstract of the die with its bond pads  none
``srx_chip.v``                      final netlist                           none
``srx_chip_pg.v``                   final netlist with supply connections   none
``srx_chip_slow_1p08V_125C.spef``   extracted parasitics, maximum RC        slow
``srx_chip_typ_1p20V_25C.spef``     extracted parasitics, nominal RC        typical
``srx_chip_fast_1p32V_m40C.spef``   extracted parasitics, minimum RC        fast
``srx_chip_slow_1p08V_125C.lib``    timing model, functional mode           slow
``srx_chip_typ_1p20V_25C.lib``      timing model, functional mode           typical
``srx_chip_fast_1p32V_m40C.lib``    timing model, functional mode           fast
``sdc/func.sdc``                    functional constraints                  all
``sdc/shift.sdc``                   scan shift constraints                  all
``sdc/board.sdc``                   board drivers, loads and derates        all
``model_sdc/``                      constraints of the timing models        all
``srx_chip_spares.csv``             spare cells with their places and ties  none
``manifest.txt``                    sources and checksums of the views      none
==================================  ======================================  ==========

The three corners are those of the sign-off runs.

========  ===========  ==========  ===========  ==========================  ===========
Corner    Core supply  I/O supply  Temperature  Libraries                   Wire
                                                                            capacitance
========  ===========  ==========  ===========  ==========================  ===========
slow      1.08 V       3.0 V       125 °C       kit's slow cells, pads and  1.12 times
                                                SRAMs                       nominal
typical   1.20 V       3.3 V       25 °C        kit's typical cells, pads   nominal
                                                and SRAMs
fast      1.32 V       3.6 V       -40 °C       kit's fast cells and pads,  0.88 times
                                                SRAMs at -55 °C             nominal
========  ===========  ==========  ===========  ==========================  ===========

Every library is the kit's own characterization, the SRAMs' typical view
included, so no corner's cell timing is scaled from another. Only the wire
capacitance of the slow and fast corners is scaled, as the next section
explains.

Parasitics
~~~~~~~~~~

The layout is extracted once, with the kit's reference rules, which hold one
nominal set of values. The kit also has rule sets for minimum, nominal and
maximum RC (``*.magic.rules``), made with open tools. Averaged over every entry
of their tables, these put the capacitance at maximum and minimum RC at 1.120
and 0.882 times their own nominal set. The slow file is therefore the nominal
extraction with every capacitance, coupling included, multiplied by 1.12, and
the fast file by 0.88. The typical file is the nominal extraction unchanged.

Resistance is nominal in all three files, although the same
rule sets spread it by about 17% (1.17 and 0.83 times nominal, median over
their tables). If your flow has its own maximum and minimum RC, you can extract
the GDS again instead.

Each port net carries its bond pad at the settled load of 0.35 pF at nominal
(:doc:`floorplan`, Bond pad load), which is scaled with the rest to 0.392 pF at
the slow corner and 0.308 pF at the fast corner.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS is the one that sign-off checks. The LEF abstract has the size of the
die, 2798 um by 2798 um with the seal ring, and its pins are the 70 um bond
pads on TopMetal2. Each of the 38 signal ports has one bond pad, and the
supplies have several each (``VDD`` and ``VSS`` six, ``IOVDD`` and ``IOVSS``
four), written as separate ports of one pin, so you must bond every one of
them. Every metal layer is blocked over the whole die, since nothing is routed
across it. The seal ring exists only in the GDS, so the flow adds its own
blockage on TopMetal2 to cover the seal ring's band outside the bond pads. The
blockage on TopMetal2 also covers the bond pads, which the abstract writer does
not cut out of it.

Netlists and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``srx_chip.v`` is the netlist as the layout flow wrote it, with fill cells and
bond pads and without supply ports. ``srx_chip_pg.v`` has the same instances
with the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` and every supply
pin connected, for layout-versus-schematic and power-aware simulation.

The constraints are copies of the files that sign-off reads, not a rewrite by
the timing tool, whose ``write_sdc`` leaves out loads and transitions. Keep the
three files in one folder, because ``func.sdc`` and ``shift.sdc`` source
``board.sdc`` from their own folder. The clocks are ideal in the files, so
propagate them (``set_propagated_clock [all_clocks]``) when you time the
routed netlist with the SPEF.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one cell, ``srx_chip``, timed in functional mode on
the SPEF of its corner. Each corner is written in a session of its own, since a
session with several corners loaded gave the fast model the slow minimum
periods. The models are written from ``model_sdc/``, which is the functional
constraints with the board's driving cell and derates commented out. You
therefore add your own board driver and on-chip variation margin, and the
models carry neither twice. Each output arc appears twice: the group with
``sdf_cond`` holds the early delays and the other the late ones.

The models do not hold:

* An arc from ``core_clk`` to ``out_clk``. The forwarded clock is a clock path
  to a port, and the model writer gives no arc for it. The output flags and
  ``out_data`` have arcs from ``core_clk``, and ``manifest.txt`` gives, for
  each corner, the delay from ``core_clk`` to the ``out_clk`` pad. Set it as
  the source latency of the ``out_clk`` clock that you create at the model's
  pin.
* The I/O supply voltage. ``voltage_map`` gives ``IOVDD`` the core voltage of
  the corner; the pads run at the I/O supply in the corner table.
* Any timing of scan shift. ``scan_en`` and ``test_mode`` have no arcs, since
  functional mode holds them low.
* Power. The models have no leakage or switching energy; the power figures are
  in :doc:`power`.
* The die area. ``area`` is the sum of the cells' areas (4.90 mm2); the die is
  7.83 mm2.

Note that the outputs' ``max_capacitance`` is the output pad's own Liberty
limit (2.1 pF at the slow corner), below the 10 pF that the board may load. The
pads' delay tables reach beyond 10 pF, and sign-off times the outputs at
10 pF, so you can waive that limit as sign-off does.

Checks of the views
~~~~~~~~~~~~~~~~~~~

After the manifest, ``make handoff`` runs ``make handoff-check``, which fails
if a view disagrees with the final layout (``build/srx_chip/final/srx_chip.def``)
or with sign-off.

=====================  =====================================================
View                   Check
=====================  =====================================================
``srx_chip.lef``       The size is that of the die. Every port of the layout
                       is a pin with the same direction and use, and its
                       shapes are exactly the bond pads of its net, on
                       TopMetal2. Every layer that the layout uses is blocked
                       over all that the layout and the seal ring draw on it.
``srx_chip.v``         The layout tool reads it with the kit's LEF and slow
                       Liberty and links it. It has the layout's instances,
                       each of the same cell, and the layout's signal ports.
``srx_chip_pg.v``      As ``srx_chip.v``, with the four supply ports. Every
                       ``iovdd`` and ``iovss`` pin is on ``IOVDD`` and
                       ``IOVSS``, and every other power and ground pin on
                       ``VDD`` and ``VSS``.
Liberty files          Every arc of the ADC bus, the output port and the ring
                       matches the most demanding of its port paths that
                       sign-off reports at the model's corner, and every other
                       path lies within the model. So does the worst path of
                       each of these ports for each data edge, timed on
                       sign-off's parasitics of the corner. Every arc of
                       these ports is compared.
=====================  =====================================================

The timing check reads the setup and hold reports of functional mode from a
sign-off run of the slack group in ``build/signoff-handoff``. The target starts
that run again, which takes a few minutes, when the GDS or the constraints are
newer than its report, and fails if sign-off fails. Set ``HANDOFF_SIGNOFF`` to
use the folder of another run of the same layout, for example
``build/signoff-full``. From each reported path the check takes out the delay
of the board's driving cell at the clock and data ports and divides every delay
by its derate (1.05 late, 0.95 early). It then reads the model's arc at the
slews that sign-off gives at the two ports and, for outputs, at sign-off's load
on the pad. A setup or hold arc is compared with the data path less the clock
path plus the register's setup time (or the clock path plus hold time less the
data path), an output arc with the whole path from the clock port.

A model's arc is the envelope of every path through it. An input can have
several (``adc_a[2]`` reaches both its capture register and the scan input of a
FIFO's reset synchronizer), so the check compares each arc with its most
demanding path and requires every other path to lie within the arc. The model
may be less demanding than that path by at most 0.15 ns. It may be more
demanding by 0.15 ns plus 3% of the path's figure, because the flow's
extraction, from which the models are written, gives each net a median 4.9%
more capacitance than sign-off's.

Sign-off writes only the five worst paths of each path group, so the check
compares the paths that these include, and lists the arcs that have none. On
the release 1.4 layout (``make handoff`` on the sign-off timing of the same
layout, runs/33_receiver_faults.rst) the most demanding paths and the models
differed as follows (model minus sign-off, in ns):

=======  ================  ================  ================
Corner   ``ring_cs``       ADC bus setup     Output port setup
         setup             (4 or 5 bits)     and hold (10)
=======  ================  ================  ================
slow     +0.124            +0.063 to +0.094  -0.022 to +0.099
typical  +0.092            +0.058 to +0.081  -0.026 to +0.049
fast     +0.069            +0.049 to +0.065  -0.022 to +0.029
=======  ================  ================  ================

The hold checks of the ADC bus, ``ring_cs`` and ``ring_di``, the early arcs of
``ring_do`` and ``ring_irq`` and some output arcs have no path in sign-off's
reports, so this part of the check does not compare them and lists them on
every run.

The second part therefore times every port itself. ``scripts/handoff_port_paths.tcl``
reads the final netlist, the corner's libraries, the functional constraints with
the board file and sign-off's own extraction of that corner from the same sign-off
run, and reports the worst late and early path from each input port and to each
output port of the three interfaces, for a rising and a falling data edge, in
sign-off's report form (``build/handoff/port_paths``). The same comparison then
runs on these 124 paths at each corner and fails when an arc of those ports has
no path. On the release 1.4 layout all 62 arcs of each corner were compared, and
the models and the timed paths differed as follows (model minus timed path, in
ns):

=======  ================  ================  ================  ================
Corner   ADC bus setup     ADC bus hold      Output port and   Ring, setup and
         (20 bits)         (20 bits)         flags (7 ports)   hold (4 ports)
=======  ================  ================  ================  ================
slow     +0.014 to +0.061  -0.061 to -0.015  +0.012 to +0.062  -0.024 to +0.116
typical  +0.018 to +0.065  -0.064 to -0.019  -0.002 to +0.022  -0.026 to +0.068
fast     +0.020 to +0.053  -0.054 to -0.021  -0.004 to +0.009  -0.020 to +0.042
=======  ================  ================  ================  ================

These paths are timed by OpenSTA (``sta``) on sign-off's extraction. A negative
hold figure means that the model asks for less hold than the timed path, by at
most 0.064 ns.

``make handoff-check-bad`` runs each check on a small bad case in
``tests/cases/handoff`` and expects it to fail: an abstract with ``adc_clk``
72 um off its bond pad, ``out_valid`` left out and TopMetal2 open over the seal
ring, a netlist with a cell that the kit lacks (``sg13g2_buf_3``), a netlist
with one supply pin left open, a slow model whose setup arc of
``adc_a[7]`` is 0.5 ns late, and the same model against port reports that leave
two of its arcs without a path.

Estimates
~~~~~~~~~

The worst internal slacks in ``manifest.txt`` come from the models' own
sessions, on the corner's SPEF without the board driver and the derates, so
they are not sign-off figures; the README gives those. Wire delay in the SPEF
files, the models and sign-off alike rests on nominal resistance at every
corner (Parasitics above).

Known limitations
-----------------

These points remain open on the current design. The README (Open) keeps the
full list.

* No sign-off check covers crosstalk. ``make check-crosstalk`` gives an own
  glitch estimate for the pad controls (``test_mode``, ``rst_n``, ``scan_en``)
  and every net into a set or reset pin, from an extraction that keeps the
  couplings, with every aggressor switching at once against the victim's
  slow-corner driver and a noise margin of 0.3 of VDD (the kit has no noise
  data). Every buffer of those control trees drives x8, and long tie nets are
  split, so all 2,512 victims are under the margin, the worst a ``test_mode``
  net into the decoder's clock gates at 0.27 of the supply. Tie cells are
  taken at the library's weakest drive, since their Liberty gives none. The
  estimate leaves out the effect of coupling on setup and hold, the delay
  change of clock nets and dynamic noise on the supplies, and it takes no
  account of when the aggressors switch. The method and the figures are in
  :doc:`floorplan`, Routing.
* The SRAM read path from the self-test clock is not timed. The kit's Liberty
  views time ``A_DOUT`` from ``A_CLK`` only, and in the gate-level self-test
  the SRAM models keep their 1 ns read delay from ``A_BIST_CLK``. The
  self-test relies on both clock pins of every SRAM being on the same net.
* Several figures rest on the kit's SRAM models alone. These are the
  self-test power that sized the supply grid (about 6.9 mW for each SRAM at the
  typical corner), the timing of the fast corner, whose SRAM library is
  characterized at another temperature than the cells (see the corner table),
  and everything inside the macros beyond the checks of their models, which
  the gate-level capture check cannot see.
* Power and drop were solved at the typical corner only, without glitch power
  or the I/O supply. The dynamic figure lumps the decap cells and the charge of
  a cycle, with no transient solution of the grid.
* The kit's extra DRC rules are not part of sign-off's DRC. They ran once on the
  final GDS of releases 1.1, 1.2 and 1.3 (``make drc-extra``) and left no marker
  outside the black boxes. The 744 markers inside them are the joints of bond
  pads and their I/O cells.
* A slip can still produce wrong bytes where neither the misalignment detector
  nor the slip correction covers it. That happens below SNR code 5 on either
  stream more than 59 symbols before the frame end, when the detector breaks
  more than 64 symbols after the slip, and for a slip more than 59
  symbols before the frame end while one satellite is decoded alone
  (:doc:`units/combiner`, Slips at the frame end).
* About 1% of acquisitions take longer than 768 symbols and the slowest seen took
  2,048 symbols (1.25 ms), when the timing loop starts near the unstable point of
  its detector (:doc:`units/demodulator`, Figures). Allow for that in the time that
  your host waits for lock after a reset.
* The top-level bench does not run input levels of -3 and -20 dBFS, carrier
  offsets of 20 kHz, or test mode (:doc:`verification`).
* The stuck-at patterns reach 99.95% test coverage but 90.41% fault coverage,
  because the spare cells, the SRAMs' surroundings, the tied pins and the reset
  pins held inactive have no test in one capture cycle. They carry no transition or
  delay faults, and only the 12 random captures of the gate-level checks were
  simulated with the layout's delays (fast and slow corner).
