Stuck-at ATPG of the scan chains
================================

``make atpg``, with ``ATPG_LAYOUT`` set to the layout build folder of the whole sign-off
run of commit cdb6fcd (runs/22_record_run.rst), ran on that run's routed netlist
(``final/srx_chip.v``, MD5 ``5f89e0a71e4108df4d0ed372ac9229ee``; chain list MD5
``8e8e0a35b1f5cfd70561315b0a783b3e``) with the files of ``tests/atpg`` added to commit
293cc8c, at ``ATPG_THREADS=4``. The whole target, from the netlist to the report, took 64 s
on four cores. ``make atpg-check`` (8 s) and ``make atpg-bad`` (15 s) then ran on its
patterns, and both passed. The release run's ``make signoff`` repeats all three on its own
build of the same netlist.

Test model
----------

The model is one capture cycle in test mode, read from the netlist and the cell functions
of the kit's Liberty files (typical corner). Every scan flop becomes a node whose value after
the edge is its Liberty ``ff`` group: the clear, the clock and the next state through the
scan multiplexer. The reader fails on a cell, pin or construct that it does not model, on a
net with no driver or two, and on a combinational loop.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Treatment
   * - ``test_mode``, ``rst_n``
     - 1 throughout
   * - ``scan_en``
     - 0 in a capture pattern, 1 in a shift pattern (one shift cycle between load and unload)
   * - ``adc_a[3:0]`` (scan inputs)
     - 0 during the capture cycle
   * - ``adc_a[9:4]``, ``adc_b[9:0]``, ``ring_cs``, ``ring_di``
     - free, set by the pattern in the capture cycle
   * - ``core_clk``, ``adc_clk``, ``ring_clk``
     - clock network: a net carries one rising edge (``core_clk``) or none (``adc_clk`` and
       ``ring_clk`` held low). Either stuck-at fault on a clock net stops the edge.
   * - Clock gates (``sg13g2_slgcp_1``)
     - pass the edge when ``GATE`` or ``SCE`` is 1, both read as data
   * - Flop inputs
     - 6,861 pseudo-inputs, the loaded values
   * - Observed points
     - the captured value of every flop (6,861), and ``out_data[3:0]``, ``out_valid``,
       ``out_sof``, ``out_lock``, ``ring_do`` and ``ring_irq`` strobed before the capture
       edge. ``out_clk`` is not strobed.
   * - SRAMs
     - black boxes: outputs unknown (X), inputs not observed
   * - Lockup latches
     - transparent (``Q`` = ``D`` with its clear). The two faults of each latch's enable are
       not modeled (24 faults).
   * - Tie cells, buffers, clock tree, pads
     - tie cells and buffers are cells like any other. Pad cells carry no faults.

The reader checks the test settings on the netlist rather than taking them from the design
description: with ``test_mode`` and ``rst_n`` at 1, every one of the 6,861 flops has its
clock open through the clock gates and test clock multiplexers, its clear held off, and its
scan enable equal to ``scan_en``. The output strobe before the capture edge follows the
shift constraints in the integration notes (Scan test), which strobe outputs from 30 ns
after the edge until the next rising edge while the inputs settle within 20 ns.

The fault list has a stuck-at-0 and a stuck-at-1 fault on every pin of the 49,496
standard cells (fillers, decaps and antenna diodes left out). Faults are collapsed by
equivalence: a pin value that fixes the cell's output, a pin alone on its net, and both
faults of a clock net.

Results
-------

::

   Faults: 350338 on standard cell pins, 246345 after collapsing
   Detected: 326702
   Untestable: 23415
   Aborted: 221
   Undetected: 0
   Fault coverage: 93.25%
   Test coverage: 99.93%
   Patterns: 2380 (1197 random capture, 15 random shift, 1168 deterministic)
   Tester time: 4090557 cycles of 1717 per load at 20 MHz, 204.53 ms

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Untestable class
     - Faults
     - Main cause
   * - Tied
     - 2,176
     - tie cells and the pins they hold, among them 652 flop clears tied high
   * - Blocked by test mode
     - 363
     - functional clock gate enables, test multiplexer selects
   * - Reset held inactive
     - 9,101
     - the clear pin and reset net of every flop stuck at its inactive value
   * - Behind SRAM X
     - 10,592
     - SRAM address, data and control logic, and the 640 read registers
   * - Redundant
     - 1,155
     - logic with no test even with every setting and SRAM free
   * - Unclassified
     - 4
     - no test in either mode, class not found within the conflict limit
   * - Not modeled
     - 24
     - lockup latch enables

Figures are of uncollapsed faults. Fault coverage is detected over all faults, test
coverage detected over all less the untestable. The 221 aborted faults (80 after
collapsing) lie in the two demodulators (179), ``u_fifo_b`` (30), the ADC front end (7),
the ring interface (3) and the decoder (2).

Random patterns ran first, 64 at a time with fault dropping, until 32 words in a row found
fewer than 16 new faults (768 words, 197,721 collapsed faults). 64 random shift cycles then
found 22,795 more, mostly on the scan path. A SAT solver (glucose 4 from python-sat
1.9.dev24) generated a test for each of the 16,166 faults left after 9,639 had been found
held at their stuck value by the settings alone. It takes each fault on its fan-out cone and
the fan-in of the points it reaches, in three values where an SRAM output can reach, with a
limit of 20,000 conflicts and of 256 observed points. The slowest fault took 2.6 s. A fault
with no test in capture or shift is classified by solving again with the ties, the SRAMs,
``rst_n`` or all test settings free. Every test was confirmed by the fault simulator (no
disagreement), tests that agree on their assigned inputs were merged into one pattern, and
the whole set was compacted by fault simulation in reverse order (4,090 to 2,380 patterns).

Validation on the simulator
---------------------------

``make atpg-check`` took 32 patterns spread over the set (one of them a shift pattern),
loaded them through the four chains in ``tb_gate_capture``, captured once with the
pattern's inputs and ``scan_en``, unloaded, and compared every bit with the fault
simulator's good machine:

::

   check: 219552 unloaded bits, 199712 compared, 19840 unknown in the reference (640 flops, 0 bits unexpected)
   check: 288 strobed output bits compared
   check: 0 load errors, 0 capture errors, 0 unload errors, 0 mismatches
   atpg: check PASS, every unloaded bit and strobed output as predicted

The unknown bits are those of the ten SRAM read registers, which the model predicts as X.
The same testbench run by hand on all 2,380 patterns (``atpg_vectors.py sample --count
2380``) compared 14,815,580 unloaded bits and 21,420 strobed output bits with no mismatch
in about seven minutes.

``tb_gate_capture`` reads the capture inputs, the strobed outputs and a list of mismatches
only when the new plusargs are given. Its zero-delay reference run of the capture check
(three patterns of group 1) gave the same log lines and the same reference file as before
the change. The timed runs of ``make gate`` were not repeated.

``make atpg-bad`` tied pin ``A`` of ``fanout27911`` (net ``_19199_``) to 0 in a copy of the
netlist, a fault that the fault simulator detects with the sampled patterns and whose cone
has no unknown value. The simulation failed with four mismatches, in pattern 26 at chain 1
positions 184, 193, 209 and 212 (``u_fifo_b``), exactly the predicted points. The same
mismatches compared with another fault's prediction disagree, and the check fails. With one
predicted bit changed (``capture_b[9]`` of chain 0 in pattern 0) the check on the fault-free
netlist fails with that one mismatch.

Not modeled or not checked
--------------------------

* Only single stuck-at faults in one capture cycle. No transition, bridging or path delay
  faults, and no timing: the patterns were simulated without delays.
* Faults on the shift path also corrupt loads and unloads; the model credits them only
  through one capture or shift cycle.
* A flop clear stuck active would clear the flop before the capture edge too; the model
  takes only the captured value.
* Pad cells carry no faults, and ``out_clk`` is not strobed.
* The untestable classes come from the solver with the given relaxations; the 256-point
  limit makes a proof incomplete, which is counted as aborted.
* The make target simulates 32 of the 2,380 patterns. The whole set passed once by hand.
* The per-fault limit is 20,000 solver conflicts, not a time. The slowest fault took 2.6 s.
