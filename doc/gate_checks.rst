Gate-level checks
=================

The gate-level checks simulate the layout netlist of ``srx_chip`` with the
kit's own models of the standard cells, the pads and the SRAMs. They cover what
the RTL tests cannot see: the stitched scan chains and their lockup latches,
the clock tree, the buffers added by repair, and the reset and self-test paths
as they were built. The simulator runs the netlist in four states from X, with
the cells' specify blocks left out, so every cell has zero delay. The checks
are functional only. Setup and hold belong to static timing.

There are three checks, each with a failure demonstration:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Target
     - Check
     - Testbench
   * - ``gate-scan``
     - Shift through all four scan chains in test mode, with one capture cycle
     - ``tests/gate/tb_gate_scan.sv``
   * - ``gate-reset``
     - Reset from X with every clock running, then no unknown output
     - ``tests/gate/tb_gate_reset.sv``
   * - ``gate-bist``
     - Memory self-test of the ten SRAMs, started and read over the ring
     - ``tests/gate/tb_gate_bist.sv``
   * - ``gate-bad``
     - Each check on a faulty input, which must fail
     - the three above
   * - ``gate``
     - All of the above, then a table of results and wall times
     -

Running the checks
------------------

From the top of the repository::

   make -f tests/gate/gate.mk gate

A top-level ``Makefile`` that includes ``tests/gate/gate.mk`` gives the same
targets directly. Each check prints its progress as it runs and ends with
``PASS`` or ``FAIL``. The make target fails with the check.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Variable
     - Default
     - Use
   * - ``GATE_LAYOUT``
     - ``build/srx_chip``
     - Layout build folder that the netlist and the chain list are read from
   * - ``GATE_BUILD``
     - ``build/gate``
     - Output folder: the simulation netlist, generated patterns, logs, results
   * - ``GATE_THREADS``
     - 4
     - Simulator threads

The checks only read ``GATE_LAYOUT``, so you can run them while the layout is
being built elsewhere. Because the routed netlist is replaced at the end of
each routed run, take a copy of the layout folder if it is still changing.

Netlist
~~~~~~~

The checks use the routed netlist ``final/srx_chip.v`` (scan, clock tree and
repair buffers) when it exists. Otherwise
``tests/gate/write_placed_netlist.tcl`` writes the netlist of
``5_place_detail.odb`` through the place-and-route tool of ``tools/``, which has
the scan chains and the placement repair but no clock tree.

``tests/gate/prepare_netlist.py`` then leaves out the cells without function
(fillers, decaps, antenna diodes, bond pads, pad fillers and corners), which
shortens the build and removes the bond pads that have no model. The scan chain
list ``scan_chains.csv`` of the scan stitch is copied beside it. The file
``netlist/source.txt`` in ``GATE_BUILD`` records the netlist used, checksums of
the netlist and the chain list, and the commit. The copy is remade when either
input changes.

The models are read by path from ``$PDK_ROOT/ihp-sg13g2/libs.ref``: the cells'
primitives and models, the pad models, and the SRAM models compiled with
``FUNCTIONAL``. The simulator warns once for every lockup latch, because the
scan stitch gives each latch's tie cell and its net the same name. The make
fragment hides these warnings and shows every other line.

Scan shift
----------

With ``test_mode`` = 1, ``scan_en`` = 1 and ``rst_n`` = 1, the testbench shifts
all four chains at once at 20 MHz on ``core_clk``, from ``adc_a[3:0]`` to
``out_data[3:0]``. ``adc_clk`` and ``ring_clk`` stay low, because test mode
clocks every register from ``core_clk``. The scan inputs change on the falling
edge and the scan outputs are compared just before the next rising edge. No
reset is applied, so the flops start unknown and only shifting can define them.

``tests/gate/scan_patterns.py`` reads the chain list and writes the plan into
``GATE_BUILD/scan``. A lockup latch sits where a chain passes from one clock
tree to the next (three in each chain). It is transparent while its clock is
low, so it adds no shift stage, and a chain's length is its number of flops.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - All
   * - Flops
     - 1,690
     - 1,693
     - 1,693
     - 1,694
     - 6,770
   * - Lockup latches
     - 3
     - 3
     - 3
     - 3
     - 12

Each load shifts 1,694 bits, the longest chain, into every chain. After each
load the testbench reads the output of every scan flop through its instance
name and compares it with the bit that the chain order places there. That
catches a wrong order as well as a wrong length. Throughout, every scan output
bit is compared with the bit that entered the chain a chain length earlier.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Load
     - Purpose
   * - All ones
     - Sets ``CTRL.DP_RESET``, ``CTRL.FE_RESET`` and the self-test's busy flop with every other flop
   * - All zeros
     - Clears every flop
   * - Alternating, both phases
     - Neighbours differ, so a swap or a lost or doubled stage shows
   * - Random, soft resets set
     - A random word with the three soft-reset flops forced to 1
   * - Capture
     - ``scan_en`` low for one ``core_clk`` pulse
   * - Random, then all ones
     - Shifting after the capture, compared once the captured bits have left

In test mode the soft resets must be masked, so only ``rst_n`` clears a flop. A
soft reset that acted would clear the datapath or the front end while a load
holds it at 1, and the flop comparison after that load would fail. The
testbench prints the state of the three soft-reset flops after those loads.

The captured values are not compared with a model. Bits shifted out of the
capture are reported only as a count of unknown bits, which is 448: the read
registers of seven SRAM wrappers capture the outputs of macros that have not
been read since the start of the simulation.

Reset
-----

The testbench runs ``core_clk`` (118.08 MHz), ``adc_clk`` (59.04 MHz) and
``ring_clk`` (10 MHz) with unrelated phases and random tuner samples, holds
``test_mode``, ``scan_en``, ``ring_cs`` and ``ring_di`` at 0, and applies
``rst_n`` low for 400 ns. From the release on it checks every change of every
output for 10 us: ``out_clk``, ``out_valid``, ``out_sof``, ``out_lock``,
``out_data[3:0]``, ``ring_do`` and ``ring_irq`` must all be known. The
interface allows ``out_data`` any value while ``out_valid`` is 0, but the output
port's registers are reset, so the check asks for known data too. An X on
``out_data`` after reset would mean an unreset register on the output path.

Memory self-test
----------------

The testbench resets the chip, reads ``CHIP_ID`` over the ring to show that the
ring works, writes ``IRQ_ENABLE`` with ``BIST_DONE`` and starts a run by writing
1 to ``BIST_CONTROL``. It then polls ``BIST_STATUS`` until done is set and
expects done and pass (0x0006), ``BIST_FAIL`` = 0, ``ring_irq`` = 1, and
``ring_irq`` = 0 again after ``BIST_DONE`` is cleared in ``IRQ_STATUS``. The
ring host is the interface chapter's: 10 MHz, read data taken at edges 17 to 32.
The tuner inputs are held at mid-scale.

With ``+stuck_sram=N`` the testbench forces read bit 17 of SRAM macro N to 1 at
its pins, N being the ``BIST_FAIL`` bit of that SRAM.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - SRAM
     - Macro instance
   * - 0 to 3
     - ``u_core.u_deskew.g_stream[0].g_bank[0..3].u_sram.u_macro`` (satellite A)
   * - 4 to 7
     - ``u_core.u_deskew.g_stream[1].g_bank[0..3].u_sram.u_macro`` (satellite B)
   * - 8, 9
     - ``u_core.u_viterbi.memory[0..1].u_sram.u_macro``

Failure demonstrations
----------------------

``gate-bad`` runs each check on a faulty input and fails unless every one of
them fails.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Run
     - Fault
     - Seen
   * - ``bad_scan_swap``
     - Chain order with flops 100 and 101 of chain 1 exchanged (``--swap 1,100,101``)
     - FAIL, the two flops wrong in the alternating and random loads
   * - ``bad_scan_length``
     - Chain 2 one flop short (``--drop 2,500``)
     - FAIL, every scan output bit a cycle later than expected, flops from 500 on wrong
   * - ``bad_reset``
     - ``rst_n`` never asserted (``+no_reset``)
     - FAIL, every output but ``ring_do`` unknown
   * - ``bad_bist``
     - Read bit 17 of SRAM 3 stuck at 1 (``+stuck_sram=3``)
     - FAIL, and ``BIST_FAIL`` must read exactly 0x008

Last results
------------

Netlist ``build/srx_chip/final/srx_chip.v`` of the routed flow (written
2026-12-23 05:27 UTC, MD5 ``f25f7ce83798814be933fe7ea2e9dee9``), chain list MD5
``a0e71ad6ef4d01ee1b57f7372bcef130``, commit ``26af374`` with the working tree's
changes, 51,393 cells simulated. Wall times are on four threads and include
building the simulation.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Run
     - Result
     - Time
     - Details
   * - ``scan``
     - PASS
     - 6.5 s
     - 11,860 shift cycles, 33,900 scan-out bits and 7 x 6,770 flops compared, no error
   * - ``reset``
     - PASS
     - 1.0 s
     - No unknown output in 10 us after release
   * - ``bist``
     - PASS
     - 1.2 s
     - ``BIST_STATUS`` 0x0006 after 46.8 us, ``BIST_FAIL`` 0x000, ``ring_irq`` set and cleared
   * - ``bad_scan_swap``
     - FAIL
     - 6.0 s
     - as expected
   * - ``bad_scan_length``
     - FAIL
     - 5.6 s
     - as expected
   * - ``bad_reset``
     - FAIL
     - 1.1 s
     - as expected
   * - ``bad_bist``
     - FAIL
     - 1.4 s
     - as expected, ``BIST_FAIL`` 0x008

The three checks also pass on the netlist written from ``5_place_detail.odb``
of the same layout.

Limits
------

* Zero delay. Hold on the shift paths, the lockup latches' timing and the
  clock tree's skew are for static timing in the shift mode.
* The capture cycle shows only that shifting resumes. Captured values are not
  predicted.
* The reset check looks at the pins. A flop inside that stays unknown without
  reaching an output in 10 us is not seen.
