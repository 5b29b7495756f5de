Gate-level checks
=================

The gate-level checks simulate the layout netlist of ``srx_chip`` with the
kit's own models of the standard cells, the pads and the SRAMs. They cover what
the RTL tests cannot see: the stitched scan chains and their lockup latches,
the clock tree, the buffers added by repair, and the reset and self-test paths
as they were built. The simulator runs the netlist in four states from X. The
scan, reset and self-test checks leave the cells' specify blocks out, so every
cell has zero delay and these checks are functional only. The capture check
runs the same netlist a second time with the delays of the routed layout, at
the fast and at the slow corner, and compares the two. Static timing remains
the sign-off for setup and hold.

There are four checks, each with a failure demonstration:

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
   * - ``gate-capture``
     - Scan capture cycles with the layout's delays at one corner, every
       unloaded bit compared with the same patterns without delays
     - ``tests/gate/tb_gate_capture.sv``
   * - ``gate-capture-corners``
     - ``gate-capture`` at the fast corner, then at the slow corner
     - ``tests/gate/tb_gate_capture.sv``
   * - ``gate-bad``
     - Each check on a faulty input, which must fail, the capture check at
       both corners
     - the four above
   * - ``gate``
     - All of the above, then a table of results and wall times
     -

The stuck-at patterns of ``make atpg`` are simulated with the capture
testbench too. ``make atpg-check`` loads a sample of them without delays and
compares every unloaded bit and strobed output with the fault simulator's
prediction, and ``make atpg-bad`` shows that a stuck-at fault injected into the
netlist fails there at exactly the predicted flops (:doc:`integration`, Stuck-at
patterns).
``make atpg-model-bad`` builds the test model of three small netlists in
``tests/cases/atpg``. It needs neither the chip netlist nor the ATPG Python
environment and runs in about a second. A clock tree with an inverter pair must
give a model, while a flop clocked through a single inverter and a clock net
reached with both polarities must each stop the model with its own message.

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
     - Simulator threads, and the number of capture groups that run side by side
   * - ``GATE_SDF_CORNER``
     - ``fast``
     - Corner of ``gate-capture`` and ``gate-bad-capture`` run alone: ``fast``
       (hold) or ``slow`` (setup). ``gate`` and ``gate-bad`` take both.
   * - ``GATE_CAPTURE_PATTERNS``
     - 3
     - Capture patterns in each group
   * - ``GATE_BAD_CAPTURE_PATTERNS``
     - 1
     - Capture patterns of the failure demonstration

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
edge, and the scan outputs are compared at the same falling edge, 25 ns after the
rising edge that shifted them. Both points lie 5 ns outside the windows of the
shift constraints (inputs settled 20 ns after the edge, outputs strobed from
30 ns), so the simulation asks the chip for more setup than the constraints do,
and hold is left to the timing sign-off. No reset is applied, so the flops start
unknown and only shifting can define them.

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
     - 1,713
     - 1,716
     - 1,715
     - 1,717
     - 6,861
   * - Lockup latches
     - 3
     - 3
     - 3
     - 3
     - 12

Each load shifts 1,717 bits, the longest chain, into every chain. After each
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

The scan check does not predict the captured values. It counts the unknown
bits shifted out after its capture (none on this layout). The capture check
below compares the captured values and accounts for its unknown bits.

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

Capture with the layout's delays
--------------------------------

The capture check runs scan capture cycles on the routed netlist with the
delays of the layout. Each pattern is simulated twice, first without delays
for the reference and then with delays, and every unloaded bit is compared.
With the delays in place a hold failure, a clock tree late against its
neighbour or a glitch on a clock gate changes what a flop captures, which the
zero-delay checks cannot show.

The check needs the routed layout and fails without it. ``tests/gate/write_sdf.tcl``
writes one SDF file for each corner through the place-and-route tool of
``tools/``. It reads ``final/srx_chip.odb``, the Liberty of the corner, the
shift constraints and ``final/srx_chip.spef``, and times with propagated
clocks. The shift constraints hold ``test_mode`` at 1 and leave
``scan_en`` free, so the capture paths between the former clock domains are
timed as well. The log of the step prints the worst hold and setup slack that
the file carries. The timer gives no delay to the arcs from the resets and from
constant pins such as ``test_mode``. Those arcs keep 0 in the file, and none of
them changes in this test. ``tests/gate/sdf_sram.py`` copies each SRAM's read
paths from ``A_CLK`` onto ``A_BIST_CLK``. The kit's model times ``A_DOUT`` from
the clock pin that switched last, or by the shorter path when both switch
together, while the Liberty times it from ``A_CLK`` only. Both pins take the same
clock, so without the copy the model's own 1 ns from ``A_BIST_CLK`` would set
every read delay. The tree builder can hang the two pins on different leaves (on
the layout of commit 77aaa42 in one deskew SRAM), and the script lists each
such SRAM with both drivers. It fails when a clock pin has no wire in the file
or when the file already has a path from ``A_BIST_CLK``. ``tests/gate/sdf_windows.py`` then widens the few
timing-check windows that the simulator cannot represent (see below) and
writes ``sdf/srx_chip_fast.sdf`` or ``sdf/srx_chip_slow.sdf`` in ``GATE_BUILD``.

In test mode the SRAMs' ``A_BIST_EN`` is held low. The macros' timing views leave
that pin untimed, and its self-test register is part of a scan chain. Before
commit 140ce0f it switched about 0.14 ns after the clock edge in shift and
capture, and the macro model, whose inputs are taken on a clock delayed by the
macro's negative setup limits (0.32 ns at the fast corner), saw the new value,
so that both capture runs failed on the SRAM read registers of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - Corners
     - Fast (1.32 V, -40 C) with the minimum of every delay, for hold, then
       slow (1.08 V, 125 C) with the maximum, for setup. Each corner has its
       own file, groups and results (``capture_fast``, ``capture_slow``).
   * - Timing checks
     - On. A violation sets the flop or latch to X.
   * - Groups
     - ``GATE_THREADS`` (4), each on one simulator thread with its own seed
   * - Patterns
     - 3 random loads in each group, 12 in all
   * - Cycles
     - 6,871 shift and capture cycles in each group at 20 MHz

The testbench drives the pins as in the scan check. It loads a pattern into
all four chains and compares every flop with it. It then holds ``scan_en`` low
for one ``core_clk`` pulse and checks that every flop took the value that its
D input had before the edge. The next load shifts the captured values out,
and at the end every unloaded bit must equal what its flop captured. The run
without delays writes its unload as the reference, and only when its loads,
captures and unloads were all right. The run with delays compares every
unloaded bit with that reference. It passes only when it also has no load,
capture or unload error.

The simulator must annotate the whole file: every cell, every path delay and
every timing check. The wires to the antenna diodes and bond pads cannot be
annotated, because the simulation netlist leaves those cells out.
``tests/gate/sdf_left_out.py`` counts them from the file and the netlist
(46 on this layout), and the simulator must report exactly that number
unresolved. It must also time every check as the file gives it, with no check
looser than the file and none infeasible (below). Any timing violation fails
the run too.

Negative timing checks
~~~~~~~~~~~~~~~~~~~~~~

Many setup and hold limits in the file are negative. At the slow corner, for
example, 98% of the SRAMs' setup limits are negative, so their inputs need to
be stable only in a window that opens up to 0.96 ns after the clock edge. The
simulator times such checks as IEEE 1800-2017, section 31.9, describes: it
delays the checked signals until every limit is positive. For an SRAM pin it uses one delayed copy for both edges, so the
pin's rising and falling windows must share an offset against the clock. At
the slow corner they do not on 1,485 mask, data and address pins of the ten
SRAMs, by up to 0.04 ns. ``A_BM[0]`` of
``u_core.u_deskew.g_stream[0].g_bank[0].u_sram.u_macro``, for example, must
hold a rising value from 0.962 to 1.079 ns after ``A_CLK`` and a falling value
from 0.849 to 0.953 ns. The simulator then reports the SRAM as infeasible,
once for each of the ten, and times it without delayed signals and with its
negative limits at 0. That is stricter than the library, never looser. In a
probe on the chip, a change of ``A_DIN[0]`` of
``u_core.u_viterbi.memory[0].u_sram.u_macro`` 0.5 ns after the clock, which
the library allows, was reported as a setup violation with a limit of 0. The
slow-corner pass with the written file therefore stood, but a change that the
library allows could have failed the run.

``tests/gate/sdf_windows.py`` removes the conflict from the file. For every pin
whose two edges share less than 2 ps of offset, it moves the setup and hold
limits of each edge outward just far enough that both windows hold the middle
of the gap and 1 ps on either side. A window only grows, so every check stays
at least as strict as the library's. The standard cells, which the simulator
times with a delayed copy for each edge, get the same treatment. The changed
pins are listed in ``sdf/srx_chip_fast.windows`` and
``sdf/srx_chip_slow.windows``:

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - Corner
     - Pins widened
     - Instances
     - Largest change
   * - Fast
     - 52 (inputs of clock gates, flip-flops and lockup latches)
     - 49
     - 0.0181 ns
   * - Slow
     - 1,598 (1,550 on the SRAMs, 48 of clock gates, flip-flops and
       lockup latches)
     - 53
     - 0.0326 ns

With these files the simulator reports no infeasible check at either corner.
The same probe then passes the change at 0.5 ns and reports a hold violation
(limit 0.940 ns) for a change at 0.88 ns, as the library says. A timed run of one
pattern on the slow corner's file as written, before the widening, fails on
this condition (``delayed signals for 53663 checks, 0 looser than the file,
10 infeasible``) although it has no timing violation.

Unknown bits
~~~~~~~~~~~~

The read registers of the SRAM wrappers (``u_sram.read_data``, 64 flops in
each of the ten) capture the macro outputs. The macros start with unknown
contents, and during the shift the random state of the chains reads and
writes them at random. An output is therefore known only after a read of a
word written before, or after a self-test access that writes and reads at
once. A bit that is unknown in the reference is not compared. The testbench
lists it by register in ``timed/unknown.txt``, and any such bit outside
``u_sram.read_data`` fails the run. An unknown bit with delays where the
reference is known counts as a mismatch. Both counts are printed for each
group, for example::

   capture_fast_3: 20583 unloaded bits, 19495 compared, 1088 unknown in the reference (576 flops, 0 bits unexpected)
   capture_fast_3: 1088 unknown bits in this unload, 1088 of them unknown in the reference too

Every flop of the chip is a scan flop, so the check covers all 6,861 flops
except the SRAM read registers while they are unknown. The ADC capture
registers are in the chains and are compared like any other flop.

Run time
~~~~~~~~

Each group builds and runs its reference in about 8 s and its run with
delays in about 8 minutes, because the timed simulation manages only about
15 shift cycles a second on one thread. With ``GATE_THREADS=4`` the four groups
run side by side, and each corner took 7.8 to 8.0 minutes of wall time in the
release run of commit b532f80. In the release run of commit 59e1127 (Last results) the
two corners took 6.8 and 6.6 minutes. Each pattern more in every group
adds about 2.5 minutes. The failure demonstration, with one pattern, adds about
3 minutes a corner. The runs of ``make gate`` added up to about 22 minutes in that
run.

What the check cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~

* Paths that the random patterns do not exercise. Twelve patterns give each
  flop twelve captures, not every transition of its cone.
* The SRAM read registers while they are unknown, and the timing inside the
  macros beyond the checks of their models.
* Functional clocks. In test mode every tree runs from ``core_clk``, so the
  crossings between the functional domains are seen only at the capture edge.
* The typical corner, and changes within 0.033 ns of the edge of a window
  that ``sdf_windows.py`` widened. Those fail the run although the library
  allows them.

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
   * - ``bad_capture_skew_fast``, ``bad_capture_skew_slow``
     - Every delay of ``u_core.u_clock_reset.u_ring_clock_mux.u_mux`` 4 ns
       longer in a copy of the corner's SDF (``tests/gate/capture_skew.py``),
       so the tree of the former ``ring_clk`` captures late
     - FAIL on captured values alone: the reference passes, the file is
       annotated in full, and the run has no load or unload error but capture
       errors and mismatches

The lockup latches keep the shift right with the late tree, so
``bad_capture_skew`` fails at each corner only where a flop of that tree takes its D from a
flop of another tree in the capture cycle. It runs ``GATE_BAD_CAPTURE_PATTERNS``
patterns with the seed of group 1.

Last results
------------

On the netlist of release 1.8 (MD5 ``78b9e33b3e38fc2e2aad371d57ef8e87``, chain list MD5
``f11061a3df90610950f08442d3508c77``, chains of 1,819 to 1,823 flops with 12 lockup latches), ``make
gate`` ran in the release run of commit ef9df69 (runs/37_unpaired_placement.rst) and passed. Scan,
reset, self-test and the capture runs at both corners passed (capture 508.2 s fast, 436.8 s slow), and
every bad case failed as it must, ``bad_capture_skew`` at both corners with one capture error (169.0 s
and 171.9 s).

On the netlist of release 1.7 (MD5 ``ac6b0fbaec81aa35f72d4898ddc97383``, chains of 1,818 to 1,821
flops), ``make gate`` ran in the release run of commit a3cef20 (runs/36_pairing_by_frames.rst). Scan,
reset, self-test and the capture runs at both corners passed (capture 689.4 s fast, 658.6 s slow). The
session ended while the bad cases ran, so their verdicts on this netlist were not read.

On the netlist of release 1.6 (MD5 ``c6007e69f0248c5f376c65ce4286bb6a``, chain list MD5
``92d02ff7af650e7789205f04a9230908``, chains of 1,758 to 1,762 flops), ``make gate`` ran in the
release run of commit a9285b8 and on the main build of the same layout, with the same verdicts
(runs/35_pairing_check.rst). Scan, reset, self-test and the capture runs at both corners passed
(capture 534.8 s fast, 559.5 s slow in the release run), and every bad case failed as it must,
``bad_capture_skew`` at both corners on the two ring-side synchronizers (215.9 s and 198.1 s). On the
netlist of release 1.5 both capture runs had failed on the SRAM read registers (see the SDF step
above).

On the netlist of release 1.4 (MD5 ``c43ed1b8f791bd6610519e36963e239e``, chain list MD5
``86f4e29d6c8ad4d083fa91cf36c707dd``, chains of 1,713 to 1,717 flops), ``make gate`` ran in the
release run and in the checkout, with the same verdicts (runs/33_receiver_faults.rst). Scan, reset, self-test and the
capture runs at both corners passed (capture 401.9 s fast, 384.9 s slow), and ``bad_scan_swap``,
``bad_scan_length``, ``bad_reset`` and ``bad_bist`` failed as they must. Both
``bad_capture_skew`` cases passed instead of failing, so the target ends in FAIL: with the new
chain order the random load of group 1's seed leaves the core-side sources of the two ring-side
synchronizers unchanged in the capture cycle. That miss stays listed. The table below gives the
last run in which every case behaved as expected.

``make gate`` ran on the netlist of release 1.3, within the whole release run of
a clean clone of commit 59e1127 (``make signoff`` with ``--release``, final
netlist MD5 ``45adebd744f17b930d40b0bc3b3095c8``, with its 990 spare cells and
their tie cells), chain list MD5 ``8e8e0a35b1f5cfd70561315b0a783b3e``, with the
defaults (``GATE_THREADS=4``, four capture groups of three patterns at each
corner). Wall times include building the simulation. The run record is
``runs/32_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Run
     - Result
     - Time
     - Details
   * - ``scan``
     - PASS
     - 6.2 s
     - Chains of 1,713, 1,716, 1,715 and 1,717 flops, 12,021 shift cycles,
       34,362 scan-out bits and 7 x 6,861 flops compared, no error
   * - ``reset``
     - PASS
     - 1.0 s
     - No unknown output in 10 us after release
   * - ``bist``
     - PASS
     - 1.1 s
     - ``BIST_STATUS`` 0x0006 after 46.8 us, ``BIST_FAIL`` 0x000, ``ring_irq`` set and cleared
   * - ``capture_fast``
     - PASS
     - 406.7 s
     - 12 patterns, 82,332 unloaded bits: 80,028 compared, 2,304 unknown in the
       reference (all in ``u_sram.read_data``, and unknown with delays too),
       no load, capture or unload error, no mismatch, no timing violation
   * - ``capture_slow``
     - PASS
     - 394.1 s
     - The same figures as at the fast corner
   * - ``bad_scan_swap``
     - FAIL
     - 5.6 s
     - as expected
   * - ``bad_scan_length``
     - FAIL
     - 5.8 s
     - as expected
   * - ``bad_reset``
     - FAIL
     - 0.7 s
     - as expected
   * - ``bad_bist``
     - FAIL
     - 0.8 s
     - as expected, ``BIST_FAIL`` 0x008
   * - ``bad_capture_skew_fast``
     - FAIL
     - 134.7 s
     - as expected, 2 capture errors and 2 mismatches (``sync_first`` of
       ``u_ring_if.u_acknowledge_sync`` and ``u_ring_if.u_core_ready_sync``), no
       load or unload error, no timing violation
   * - ``bad_capture_skew_slow``
     - FAIL
     - 140.5 s
     - as expected, the same two flops as at the fast corner

The release 1.0 layout (commit 3aba9f5) gave the same verdicts with chains of
1,712 to 1,715 flops (``runs/18_release_gate.rst``).

Limits
------

* The scan, reset and self-test checks run with zero delay. Only the capture
  check has the layout's delays, at the fast and slow corners and for the
  patterns it loads. Static timing in the shift mode remains the sign-off for hold, the
  lockup latches and the clock tree's skew.
* The scan check shows only that shifting resumes after its capture. The
  capture check compares the captured values.
* The reset check looks at the pins. A flop inside that stays unknown without
  reaching an output in 10 us is not seen.
