Core and chip top levels
========================

``srx_chip`` holds the 58 pads and one instance of ``srx_core``, which contains
every other unit. Pads are instantiated nowhere else. Both levels have the
parameter ``ACS_UNITS`` (default 16, 8 to 32), which ``srx_core`` passes to the
decoder.

Core hierarchy
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Instance
     - Module
     - Clock
     - Reset
   * - ``u_clock_reset``
     - ``clock_reset``
     - all
     - ``rst_n``
   * - ``u_adc_frontend``
     - ``adc_frontend``
     - ``clk_adc``
     - ``rst_adc_fe_n``
   * - ``u_fifo_a``, ``u_fifo_b``
     - ``sample_fifo``
     - ``clk_adc``, ``clk_core``
     - ``rst_adc_fe_n`` (write), ``rst_core_dp_n`` (read)
   * - ``u_demod_a``, ``u_demod_b``
     - ``demodulator``
     - ``clk_core``
     - ``rst_core_dp_n``
   * - ``u_frame_sync_a``, ``u_frame_sync_b``
     - ``frame_sync``
     - ``clk_core``
     - ``rst_core_dp_n``
   * - ``u_deskew``
     - ``deskew``
     - ``clk_core``
     - ``rst_core_dp_n``
   * - ``u_combiner``
     - ``combiner``
     - ``clk_core``
     - ``rst_core_dp_n``
   * - ``u_viterbi``
     - ``viterbi``
     - ``clk_core``
     - ``rst_core_dp_n``
   * - ``u_out_port``
     - ``out_port``
     - ``clk_core``, ``clk_out_div``
     - ``rst_core_dp_n``
   * - ``u_scan_out_mux``
     - ``scan_out_mux``
     - none
     - none
   * - ``u_mbist``
     - ``mbist``
     - ``clk_core``
     - ``rst_core_reg_n``
   * - ``u_ring_if``
     - ``ring_if``
     - ``clk_ring``, ``clk_core``
     - ``rst_ring_n``, ``rst_core_reg_n``
   * - ``u_node_1_demod_a`` to ``u_node_6_bist``
     - ``reg_node``
     - ``clk_core``
     - ``rst_core_reg_n``

The ports of ``srx_core`` are the chip's 38 signal ports under the same names, as
plain logic. ``out_clk`` is ``clk_out_div``, which the pad forwards to the
board. ``scan_en`` enters ``srx_core`` but drives nothing until the scan stitch
connects it to the scan flip-flops.

Data flow and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO's ``rd_pop`` is its demodulator's ``sample_pop``. A frame
synchronizer's ``demod_lock`` is the AND of its demodulator's carrier and timing
locks. The register ``FRAME_LENGTH`` drives both frame synchronizers and the
deskew. ``out_port`` gets ``stream_lock`` as the OR of the two frame locks.
``deskew``'s ``pair_is_data`` is not used, because the deskew never sends
unique-word positions. The self-test's ``sram_fail`` is the deskew's eight
``bist_fail`` bits followed by the decoder's two, and its request goes to
all ten SRAMs. The self-test is started by a write of 1 to bit 0 of
``BIST_CONTROL``.

Interrupt events
~~~~~~~~~~~~~~~~

``srx_core`` turns unit outputs into one-cycle events for ``IRQ_STATUS`` with
registers on ``clk_core`` reset by ``rst_core_reg_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Event
     - Source
   * - 0
     - ``LOCK_A_CHANGE``
     - Either edge of ``frame_lock`` of stream A
   * - 1
     - ``LOCK_B_CHANGE``
     - Either edge of ``frame_lock`` of stream B
   * - 2
     - ``BIST_DONE``
     - Rising edge of the self-test's ``done``
   * - 3
     - ``FIFO_OVERFLOW``
     - Rising edge of the OR of the two FIFOs' ``rd_overflow``
   * - 4
     - ``OUT_OVERFLOW``
     - Rising edge of the output port's ``overflow``
   * - 5
     - ``CONFIG_ERROR``
     - A write to ``FE_CONFIG`` while ``CTRL.FE_RESET`` is 0, made inside ``ring_if``

A datapath reset drops the frame locks, so it raises both lock-change events.

Register chain
~~~~~~~~~~~~~~

Node 0 sits inside ``ring_if`` in the east column. The other nodes are placed in
band C, each near the unit it serves, and the chain runs west along band C and
back east, so no hop crosses the whole core:

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Order
     - Instance
     - Registers
   * - 1
     - ``u_ring_if`` (node 0)
     - ``CTRL``, ``IRQ_ENABLE``, ``FE_CONFIG``, ``CHIP_ID``, ``VERSION``,
       ``STATUS``, ``IRQ_STATUS``, ``FE_STATUS``
   * - 2
     - ``u_node_5_out_port``
     - ``OUT_CONFIG``, ``OUT_STATUS``, ``BYTE_COUNT`` (east end of band C)
   * - 3
     - ``u_node_4_decoder``
     - ``COMBINER``, ``DECODER_STATUS``
   * - 4
     - ``u_node_1_demod_a``
     - Demodulator A, west end of band C
   * - 5
     - ``u_node_2_demod_b``
     - Demodulator B, west end of band C
   * - 6
     - ``u_node_3_frame``
     - ``FRAME_LENGTH``, ``SYNC_CONFIG``, ``SYNC_STATUS``, ``SKEW``,
       ``DESKEW_STATUS``, ``UW_MISSES_A``, ``UW_MISSES_B``
   * - 7
     - ``u_node_6_bist``
     - ``BIST_CONTROL``, ``BIST_STATUS``, ``BIST_FAIL``, then back to ``u_ring_if``

Every node adds one ``clk_core`` cycle, so a request goes round in seven cycles.
The reset values of the configuration registers are those of the units' own
chapters: demodulator ``CONTROL`` 0x0007, ``CARRIER_GAIN`` 0x2370,
``TIMING_GAIN`` 0x6352, ``AGC_TARGET`` 0x02F8, ``FRAME_LENGTH`` 24,576,
``SYNC_CONFIG`` 0x140C, ``COMBINER`` 0, ``OUT_CONFIG`` 1 and ``BIST_CONTROL`` 0.

Reset tree
----------

``rst_n`` from its pad enters ``clock_reset``, which makes the four domain resets
described in the infrastructure chapter. Within the core:

* ``rst_core_reg_n`` resets the ring interface's core side, every register node,
  the self-test, the ``out_clk`` divider and the interrupt edge registers, so
  configuration survives the soft resets.
* ``rst_core_dp_n`` resets every datapath unit from the demodulators to the
  output port and both FIFO read sides. ``CTRL.DP_RESET`` and a running self-test
  assert it.
* ``rst_adc_fe_n`` resets the front end and both FIFO write sides.
  ``CTRL.FE_RESET`` asserts it.
* ``rst_ring_n`` resets the ring interface's serial side.

Each FIFO clears both of its sides on either of its resets, through its own
reset synchronizers.

Test mode
---------

While ``test_mode`` is 1:

* ``clk_adc``, ``clk_ring`` and ``clk_out_div`` all select ``core_clk``, so every
  register is clocked from the ``core_clk`` pad.
* Every reset synchronizer, those inside the FIFOs included, passes ``rst_n``
  unchanged, and ``CTRL.DP_RESET``, ``CTRL.FE_RESET`` and the self-test's
  datapath reset are masked. Only ``rst_n`` resets a flip-flop.
* Every clock gate's test enable is 1 (inside the demodulators and the decoder).
* ``u_scan_out_mux`` puts the scan outputs on ``out_data[3:0]``. Until the scan
  stitch replaces them, the scan outputs come from the tie cells
  ``u_scan_out_tie_0`` to ``_3``. The multiplexers are the kit cells
  ``u_scan_out_mux_0`` to ``_3`` (``sg13g2_mux2_1``), so synthesis keeps them.

The scan inputs are ``adc_a[3:0]``, which need no logic in the RTL.

Chip top and pads
-----------------

``srx_chip`` has the 38 signal ports of the pin list and instantiates one pad per
port plus 20 supply pads. The pad placement script finds each pad by its
instance name. The order of the pads along each side is part of the layout
flow, not of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Pads
     - Cell
     - Instance names
   * - 28 inputs
     - ``sg13g2_IOPadIn``
     - ``u_pad_adc_a_9`` to ``u_pad_adc_a_0``, ``u_pad_adc_b_9`` to
       ``u_pad_adc_b_0``, ``u_pad_adc_clk``, ``u_pad_core_clk``,
       ``u_pad_rst_n``, ``u_pad_scan_en``, ``u_pad_test_mode``,
       ``u_pad_ring_clk``, ``u_pad_ring_cs``, ``u_pad_ring_di``
   * - 10 outputs
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_clk``, ``u_pad_out_data_3`` to ``u_pad_out_data_0``,
       ``u_pad_out_valid``, ``u_pad_out_sof``, ``u_pad_out_lock``,
       ``u_pad_ring_do``, ``u_pad_ring_irq``
   * - 6 core supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west``, ``u_pad_vdd_north_0``, ``u_pad_vdd_north_1``,
       ``u_pad_vdd_south_0``, ``u_pad_vdd_south_1``, ``u_pad_vdd_east``
   * - 6 core ground
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_`` with the same suffixes
   * - 4 I/O supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_west``, ``_north``, ``_south``, ``_east``
   * - 4 I/O ground
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_`` with the same suffixes

On the north and south sides, suffix ``_0`` is the centred supply pair and
``_1`` the second pair over the SRAM strips. The supply pads have no signal pins
and carry ``(* keep *)``. Their supply pins, like those of the signal pads, are
joined by the power grid and are not in the RTL. The net ``scan_en_core`` behind
the ``scan_en`` pad is kept too, for the scan stitch.

Checks
------

``srx_chip`` with every unit, the SRAM models compiled with ``FUNCTIONAL`` and
the cell models of ``tests/models`` elaborates in the simulator without a
message. Verilator's lint at its default level reports nothing in the modules of
this chapter and the infrastructure chapter.
