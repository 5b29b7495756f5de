Embrune-SRX specification
=========================

Embrune-SRX is a receiver chip for a dual-satellite QPSK broadcast. It samples two
tuner channels, demodulates each satellite separately, aligns the two streams in
time, combines them by maximal ratio and decodes the result with a 64-state
Viterbi decoder. Decoded bytes leave on a 4-bit port with a forwarded clock. A
serial register ring gives access to configuration, status and the memory
self-test.

The chip is one flat level, ``srx_chip``, in IHP SG13G2. It holds the pad ring,
the core ``srx_core`` with about 31,000 standard cells, and ten single-port
SRAMs. What is seen at the pins is specified in :doc:`interface`. This document
gives the architecture, the derivation of every rate, size and margin, and the
floorplan, clock and power plans. Each unit has its own chapter under
:ref:`units`.

.. toctree::
   :maxdepth: 1

   interface
   integration
   floorplan
   pinout
   power
   design_review
   verification
   gate_checks

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit (module)
     - Clock
     - Function
   * - ``adc_frontend``
     - ``adc_clk``
     - Captures both channels at the pads, mixes them from fs/4 to baseband by
       sign and swap, and decimates by 9 to four samples a symbol.
   * - ``sample_fifo`` (two)
     - ``adc_clk`` to ``core_clk``
     - Asynchronous FIFO of eight samples with Gray-coded pointers.
   * - ``demodulator`` (``u_demod_a``, ``u_demod_b``)
     - ``core_clk``, gated
     - Matched filter, interpolating timing recovery, Costas carrier loop, AGC
       and SNR estimator. Delivers 6-bit soft symbols and a 4-bit SNR code.
   * - ``frame_sync`` (two)
     - ``core_clk``
     - Finds the unique word in all four QPSK rotations, keeps frame lock and
       corrects the rotation.
   * - ``deskew``
     - ``core_clk``
     - Stores each stream in its own buffer of four 512x64 SRAMs, tracks the
       differential delay, and reads both streams at the same frame position.
   * - ``combiner``
     - ``core_clk``
     - Weights the two streams by their SNR codes, requantizes to 4-bit soft
       values and depunctures rate 3/4 to rate 1/2.
   * - ``viterbi``
     - ``core_clk``, gated
     - Branch metrics, ``ACS_UNITS`` add-compare-select units, decisions in two
       256x64 SRAMs, traceback and bit reversal.
   * - ``out_port``
     - ``core_clk``, ``out_div_clk``
     - Packs bits into bytes and sends nibbles with a forwarded clock.
   * - ``ring_if``, ``reg_node``
     - ``ring_clk``, ``core_clk``
     - Serial register port, one handshake crossing into ``core_clk``, then a
       chain of register nodes through the units.
   * - ``mbist``
     - ``core_clk``
     - March C- test of all ten SRAMs at once through their BIST ports.
   * - ``clock_reset``
     - all
     - Test clock multiplexers, the output clock divider, reset synchronizers
       and soft resets.

SRAMs, clock gates, clock multiplexers and synchronizers each stand behind a
wrapper module (``sram_512x64``, ``sram_256x64``, ``clock_gate``, ``clock_mux``,
``clock_buffer``, ``sync_bit``, ``reset_sync``). Pads are instantiated in
``srx_chip`` only.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - ADC sample rate
     - 59.04 MS/s
     - 36 times the symbol rate of 1.64 Msym/s
   * - Front-end output
     - 6.56 MS/s
     - decimation by 9, four samples a symbol
   * - Core cycles a symbol
     - 72
     - 118.08 MHz / 1.64 Msym/s
   * - Core cycles a sample
     - 18
     - 72 / 4
   * - Demodulator schedule
     - 16 cycles at most
     - keeps up while samples come at least 16 cycles apart, so ``adc_clk`` may
       run up to 12.5% fast against ``core_clk``
   * - Decoded rate
     - 2.46 Mbit/s
     - two coded bits a symbol at rate 3/4
   * - Core cycles a trellis step
     - 48
     - 118.08 MHz / 2.46 Mbit/s
   * - Decoder step time
     - 8 cycles
     - 64 states on 8 add-compare-select units (``ACS_UNITS``), a margin of 6
   * - Output port
     - 59.04 Mbit/s
     - four bits per ``out_clk`` period of 67.75 ns, 24 times the decoded rate
   * - Deskew buffer
     - 10,240 symbols (6.24 ms)
     - 2,048 words of five symbols for each satellite
   * - Largest skew
     - 10,168 symbols (6.2 ms)
     - the buffer less 72 symbols for the read pipeline and the pacing margin

The sample FIFO absorbs the difference between the two asynchronous clocks. With
``adc_clk`` 200 ppm fast, a sample arrives every 17.996 core cycles on average,
and the 16-cycle schedule empties the FIFO after every sample. A stopped
``adc_clk`` leaves the FIFO empty and only stops the demodulator.

Frame position and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay tracker corrects a slip of one symbol by moving a stream's read pointer,
and it assumes that the symbol read from the SRAM reaches the decoder's
branch-metric register a fixed number of cycles later. That path is held to at
most nine core cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - SRAM read and registered read data (deskew)
     - 2
   * - slot select and pair register (deskew)
     - 1
   * - weights, sum, requantization and depuncturing (combiner)
     - 3 at most
   * - branch-metric input register (viterbi)
     - 1
   * - total
     - 7 at most, against the limit of 9

Assertions in the RTL check each share and the total.

Decoder memory
~~~~~~~~~~~~~~

Decisions of trellis block n (256 steps, one 64-bit word a step) go to traceback
SRAM n mod 2. When block n holds D steps, the traceback starts at its newest step,
runs back D steps and then decodes the 256 steps of block n - 1 in the other SRAM.
With s cycles a step and a start latency of L cycles, the traceback takes
256 + D s / (s - 1) + L cycles, while block n + 1 reaches address 0 of the older
SRAM after s (256 - D) cycles. The model's bit error rates need D = 96 (D = 64
loses 6 to 25% against it). The decoder uses D = 192, because D also sets the
bits muted before a break, and a break that follows a slip must leave 96 correctly
aligned steps before the cut (decoder chapter, Traceback depth). At
``ACS_UNITS`` = 8 (s = 8) and L = 2 the traceback takes 478 cycles against 512.
Because the combiner spaces trellis steps at least 8 cycles apart, the same 478
against 512 holds at every setting from 8 to 32. An assertion checks that no decision word is overwritten
before the traceback reads it.

``ACS_UNITS`` is 8. Synthesis of the whole chip at 8, 16 and 32 gave 54,499,
55,120 and 56,950 cells on an early RTL, so 8 lies nearest to the planned 31,000
(the cell count record in the run records).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - pad
     - 8.4688 ns
     - core datapath, register nodes, self-test, SRAMs
   * - ``adc_clk``
     - pad
     - 16.9377 ns
     - ADC capture registers, front end, FIFO write sides
   * - ``ring_clk``
     - pad
     - 100 ns
     - serial side of the register ring
   * - ``out_div_clk``
     - divider register and clock buffer
     - 67.7507 ns
     - output registers, forwarded as ``out_clk``

``core_clk``, ``adc_clk`` and ``ring_clk`` are mutually asynchronous. The crossings
are the two sample FIFOs, the ring handshake, the status and interrupt
synchronizers into ``ring_clk``, the reset synchronizers and the static front-end
settings (``FE_CONFIG``, which can change only while the front end is in reset).
``out_div_clk`` is ``core_clk`` divided by 8 and shares its edges, so the paths
between them are timed as synchronous paths.

The output registers launch on the edge at which the board captures the previous
nibble. Setup then has almost a whole ``out_clk`` period, and hold is met by the
registers' clock-to-output delay. A launch on the opposite edge would leave only
1.36 ns for both pad delays and their on-chip variation at 10 pF.

The ADC data are captured by ``adc_clk`` at the west pads. The capture registers
sit next to their pads, and the ``adc_clk`` tree is kept small and shallow,
because only about 5.9 ns remain for the input pad, the clock pad and the capture
tree against a hold floor of 2 ns.

Resets
------

``rst_n`` asserts asynchronously. Each clock domain releases it through a
two-stage reset synchronizer on its own clock. The ring sets ``CTRL.DP_RESET`` and
``CTRL.FE_RESET``, and a running self-test holds the datapath in reset. The reset
outputs are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
   * - ``rst_core_reg_n``
     - ``core_clk``
     - ``rst_n``
   * - ``rst_core_dp_n``
     - ``core_clk``
     - ``rst_n``, ``CTRL.DP_RESET`` or a running self-test
   * - ``rst_adc_fe_n``
     - ``adc_clk``
     - ``rst_n`` or ``CTRL.FE_RESET``
   * - ``rst_ring_n``
     - ``ring_clk``
     - ``rst_n``

A reset that reaches either side of a sample FIFO clears both of its pointers,
through a reset synchronizer into the other domain, and the read side reports
empty until both sides have left reset. Otherwise one pointer would jump while the
other domain still samples its Gray code.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for 400 ns, four periods of ``ring_clk``, the slowest
clock that it must clear. Assertion is asynchronous and needs no clock edge. It
clears every flip-flop, the ring's synchronizer, its request and acknowledge
toggles and the interrupt synchronizer among them, one reset-network delay after
``rst_n`` falls, so ``adc_clk`` may be stopped and 400 ns leaves a wide margin.

``CTRL.DP_RESET`` and ``CTRL.FE_RESET`` must stay set for 1 us. The front-end reset
crosses into ``adc_clk`` through two stages and then into ``core_clk`` at the FIFO
through two more, which takes less than 100 ns. Because the bits are written over
the ring, one frame to set and one to clear always last longer than that.

Test mode
~~~~~~~~~

``test_mode`` selects the ``core_clk`` pad for every register, bypasses the reset
synchronizers, forces every reset that the logic itself generates inactive (the
ring's soft resets and the self-test's hold among them), so that only ``rst_n``
resets in test, and enables the test input of every clock gate. ``scan_en`` shifts
four chains of about equal length, stitched by placement. Scan inputs share
``adc_a[3:0]`` and scan outputs share ``out_data[3:0]``. A lockup latch is placed
where a chain passes between clock trees. The first stage of a synchronizer takes
an asynchronous input and can go metastable, so its output must drive nothing but
its own second stage: in the chain each first stage is followed directly by its
own second stage, whose data and scan inputs are then the only loads, and no chain
ends on a first stage. The first stages stay in the chains, so their faults are
tested like any other flop's.

Clock gating
------------

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) cover the demodulator and
decoder registers. Each stage has its own gate, opened by its own schedule. The
demodulator and decoder chapters list the registers behind each gate.

Floorplan
---------

The die is square and core-limited. The floorplan chapter (:doc:`floorplan`)
derives the outline from the measured cell area and places the SRAM strips,
logic bands and pads. Its main rules are:

* The core side is the larger of the square root of the cell and macro area at
  52% utilization, and the width of one SRAM row (1,569 um) with its halos and the
  west and east logic columns.
* SRAM pins lie on one long edge, and the macros are only mirrored, never
  rotated. They form horizontal strips with each pin edge facing a logic band.
* The west column holds the ADC capture registers, the front end and the FIFOs.
  The east column holds the output and ring registers next to their pads.
* Spare cells for fixes on the metal layers stand in 45 clusters of 22 cells,
  one for about every 1,000 cells of a band (one in the north band, 43 in band C,
  one in the south band): three each of ``sg13g2_inv_2``, ``sg13g2_buf_2``,
  ``sg13g2_nand2_2`` and ``sg13g2_nor2_2``, two each of ``sg13g2_and2_2``,
  ``sg13g2_or2_2``, ``sg13g2_mux2_2`` and ``sg13g2_sdfrbp_1``, and one each of
  ``sg13g2_xor2_1`` and ``sg13g2_a21oi_2``, 990 cells in all. Every input, the
  flip-flops' clock and reset included, is tied low through a tie cell of its
  own, and every output is open. The spare flip-flops are not on the scan chains,
  so the faults of all spare cells (8,370 stuck-at faults) cannot be tested and
  lower the fault coverage by 2.3 points, while the test coverage is
  unchanged. Spare cells and their ties count apart from the function in every
  cell count and utilization.

Power
-----

The core ring and grid use TopMetal1 (vertical) and TopMetal2 (horizontal).
Standard-cell rails are on Metal1. Over the SRAM strips, Metal5 stripes cross the
macros' Metal4 supply pins and join TopMetal1. Metal5 over the strips is kept to
the fewest stripes that meet the drop and current limits, because signals crossing
the strips need those tracks. Signals use Metal1 to Metal5 only.

The expected peak is the memory self-test on all ten SRAMs at once, about 11 mW
per SRAM at the typical corner, so about 110 mW with the logic. In the decode run
the SRAMs make about 8 million accesses a second in all, a hundredth of their
self-test rate. Both runs are measured and the grid is sized for the larger. The
limit is a static drop of 2% per rail at 1.25 times peak power, so at the peak
run's own power the drop may be at most 1.6%. Current density is held to 70% of
the technology's DC limit in every strap, via and pad connection at 1.25 times
peak power.

The free sites hold decap cells between ``VDD`` and ``VSS``, first next to the
clock tree's cells, over the ACS array and in front of the SRAMs' pin edges. The
droop within one core cycle, with the decap cells alone supplying the charge of a
cycle at 1.25 times a run's power, has a budget of 60 mV (5% of 1.2 V). What
the die's own capacitance cannot hold, the package and board must supply: at
most 20 pC a cycle in the decode run and 600 pC in the self-test
(:doc:`power`).

RTL freeze
----------

The RTL is frozen at the self-test change (the commit that moves the SRAM read
compare into the wrappers). Later RTL changes need a reason from a report, a
review or a failing test. The outline follows from the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Standard cells at synthesis
     - 41,291 cells, 6,853 flip-flops, 0.657 mm2
     - ``make synth``
   * - Standard cells in the final layout
     - 0.876 mm2 (clock trees, repairs, ECO buffers and antenna diodes added)
     - run 20 of the run table
   * - SRAMs
     - 1.387 mm2
     - eight 784.48 x 191.34 um and two 784.48 x 118.78 um
   * - Core at 52% utilization
     - 2,087.52 x 2,086.56 um
     - :doc:`floorplan`
   * - Die
     - 2,798 um square
     - core plus 355 um a side for pads, bond pads and seal ring

The floorplan stage keeps this core side from now on instead of sizing it again.

.. _units:

Units
-----

.. toctree::
   :maxdepth: 1
   :glob:

   units/*
