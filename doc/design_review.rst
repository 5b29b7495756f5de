Design review
=============

The architecture was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the plan
against the requirements added cases S1 to S4. Each finding is listed with its
failing case, its severity, the fix, and the test or run that covers it. Runs
named ``test=...`` are runs of the top-level testbench (:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A leads B by 6 ms and A is blocked for 3 ms. The combiner took A's
       current SNR estimate, so good A symbols got near-zero weight for 6 ms
       and about 9,800 noise symbols full weight after the blockage.
     - high
     - Each deskew word carries its stream's 4-bit SNR code, and the tracker
       keeps the frame start as a write address and slot.
     - ``test=blockage``, with the decoded error count bounded
   * - R2
     - With ``adc_clk`` 50 ppm fast, a fixed 18-cycle schedule falls a sample
       behind every 10,000 samples and overflows the FIFO. Slow or stopped, it
       reads an empty FIFO.
     - high
     - The demodulator starts a sample's schedule when its FIFO holds one and
       finishes within 16 cycles. At least 200 ppm is accepted either way.
     - ``test=adc_fast`` (with a stopped ``adc_clk``), ``test=adc_slow``, and
       the long run ``adc_fast_long``, which fails on the fixed schedule (sign-off
       fault ``fixed_sample_schedule``)
   * - R3
     - Drop and current density were judged at the decode run's power, where the
       SRAMs draw a hundredth of their self-test current, so a thin Metal5 grid
       over the strips would pass.
     - high
     - The sign-off power workload is the self-test run, or whichever run
       measures larger. A second power and drop run gives the decode figures.
     - power runs of both workloads, with current density scaled by 1.25 on the
       peak run: 97.98 mW self-test, 0.876% drop, 1.096% at 1.25 times
       (runs/13_signoff_pass.rst)
   * - R4
     - One gate per demodulator stops the 66-product filter accumulation after
       one product, and a gate held open for the schedule gates nothing.
     - high
     - One gate per stage, opened by that stage's schedule. The unit chapters
       list the registers behind each gate.
     - the workload on the netlist, and the count of gated demodulator and
       decoder registers from synthesis
   * - R5
     - ``out_clk`` existed only on its port, so the output registers, clocked
       upstream by the divider, had no clock in timing analysis.
     - medium
     - ``out_div_clk`` is created on a buffer after the divider register and
       ``out_clk`` on the port is generated from it.
     - the flow's unconstrained-endpoint check and the early sign-off run
   * - R6
     - An opposite-edge launch leaves 1.36 ns for the data and clock pads and
       their 5% variation at 10 pF, about 0.4 ns short with 4 mA pads.
     - medium
     - Launch on the board's capture edge, one period ahead. Every ``out_*``
       pad is a 16 mA pad.
     - output setup and hold at every corner in sign-off: +30.88 ns setup
       (slow), +0.447 ns hold (fast) at worst (runs/13_signoff_pass.rst)
   * - R7
     - The east pads span most of the east side, but band C reaches the east
       edge over only about 350 um, so output and ring wires crossed the SRAMs.
     - medium
     - An east column of standard cells between the strips and the core edge.
     - the placed layout picture and the floorplan check in CI
   * - R8
     - Two SRAMs side by side and a 430 um west column take 1,999 um of a
       2,027 um core, leaving 28 um for every halo.
     - medium
     - The core side is the larger of the 52% figure and the SRAM row with its
       halos and columns.
     - the floorplan's utilization and halo check in CI
   * - R9
     - The west pad list wrote ``adc_b[1:0]`` and ``adc_b[4:2]`` most
       significant bit first, reversing the tuner's order below ``adc_clk``.
     - medium
     - The pad script and the pinout come from one list, written pin by pin.
     - the floorplan check compares the placed order with the tuner's order
   * - R10
     - At 32 add-compare-select units the traceback takes 2D + 256 cycles
       against 2(256 - D), leaving about two cycles at D = 64.
     - medium
     - The bound is stated for the chosen setting, and at 32 units the decoder
       stalls while a traceback is behind.
     - RTL assertion that no decision word is overwritten before it is read, in
       every testbench run and in the decoder's unit test at 8, 16 and 32 units
   * - R11
     - A front-end reset clears the write pointer of an empty FIFO at 6 (Gray
       0101) to 0. Two Gray bits change at once, and the read side can see 7,
       read a stale word and then see nine words in an eight-word FIFO.
     - medium
     - A reset of either side clears both pointers through a synchronizer into
       the other domain, and the read side reports empty until both sides have
       left reset.
     - ``test=fifo_resets`` and the FIFO's unit test, with each one-sided reset in
       each cycle of a pointer update
   * - R12
     - A shift pattern that loads 1 into the ring's datapath-reset bit clears
       most of every chain at the next edge.
     - medium
     - ``test_mode`` forces every internally generated reset inactive.
     - scan shift simulation with patterns that set every soft-reset bit, passing
       on the final netlist (``make gate``, runs/13_signoff_pass.rst)
   * - R13
     - ``ring_irq`` is timed against ``ring_clk`` but its events come from
       ``core_clk`` logic through no listed crossing.
     - low
     - Status and interrupt bits cross into ``ring_clk`` through synchronizers,
       listed as crossings.
     - ``test=ring``, interrupt set and cleared
   * - S1
     - Satellite B fades and its carrier loop relocks 90 degrees off in mid-frame.
       Its SNR estimate recovers at once, but the rotation is corrected only at
       the next unique word, so for up to 10 ms B's rotated symbols would be
       combined at full weight and cancel A's.
     - high
     - When a stream loses carrier or timing lock, frame synchronization stores
       SNR code 0 with its symbols until a unique word confirms position and
       rotation. A fade detector on the AGC gain drops lock within about 25
       symbols, and a stream whose samples stop loses lock after 64 cycles. A
       slip that keeps lock is found from the two streams' disagreement and stops
       the output until the next frame. The correction of a slip at the next
       unique word also stops the output, so a slip in the last 59 symbols of a
       frame drops that frame's last bytes instead of sending them wrong.
     - ``test=fade``, a fade that ends in mid-frame; ``test=skew``, slips of one
       symbol; the long runs ``end_slips_a`` and ``end_slips_b`` (``make
       bench-long``), a slip in each of a frame's last 30 symbol positions;
       ``test=fifo_resets`` and ``test=adc_fast``, interrupted samples
   * - S2
     - Reads paced by the trailing satellite stop or drift when that satellite is
       blocked, so the leading satellite's buffer overflows or underruns.
     - high
     - Reads are paced by a stream with frame lock. On its loss the other locked
       stream paces without a jump. On relock only the recovered stream's read
       pointer moves.
     - ``test=loss``, a long blockage of the trailing satellite
   * - S3
     - A self-test started during reception overwrites the deskew buffers, which
       are then decoded as data, and draws more than either power run.
     - high
     - The core datapath is held in reset from the start to the end of a
       self-test, and the receiver reacquires afterwards.
     - ``test=bist``, a self-test started during reception
   * - S4
     - In a scan capture cycle all registers share ``core_clk`` through separate
       trees, and hold between the former domains was checked by no mode.
     - medium
     - The shift constraints leave ``scan_en`` free and make no exception
       between the former domains, so hold is checked and repaired on capture
       paths.
     - shift-mode hold at the fast corner in sign-off, and a capture-cycle
       simulation with back-annotated delays at the fast corner (``make gate``,
       runs/13_signoff_pass.rst)

Floorplan change
----------------

The floorplan's band contents changed from the plan (only the SRAM wrappers and the ADC capture
registers stay in bands A and B). The changed floorplan chapter was read in the same way by one
reader who got only the requirements and that chapter, and who worked cases through it: the data
flow across the strips, the ``adc_clk`` paths from the capture registers into band C, the columns'
wiring capacity and the output and ring paths to the east pads. The reader found the figures of the
strips, bands, columns and the east port budgets sound, and the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The board loads each east output with 10 pF, but the output pads' Liberty limits are
       2.10 pF (16 mA) and at most 9.69 pF (30 mA, fast corner), with a 1.2 ns slew limit
       that 10 pF breaks at every corner.
     - medium
     - None in the layout: the pads' delay tables reach 15 pF, and sign-off holds the 10
       listed pad pins to their tables' range instead of their Liberty limits
       (``[[timing.macro_pin]]``, with its reason). The 16 mA pads meet the output budget.
     - sign-off electrical and slack (output setup +30.88 ns, hold +0.447 ns in
       runs/13_signoff_pass.rst)
   * - F2
     - The chapter said the SRAM views state no antenna areas, and put 3,476 diodes at the
       SRAM pins. The platform's LEF views carry ``ANTENNAGATEAREA`` on every input and
       ``ANTENNADIFFAREA`` on every output.
     - low
     - The diodes are gone; the router's antenna check and repair cover the SRAM nets.
     - sign-off antenna; runs/14_closure_layout.rst
   * - F3
     - ``bond_pad_load`` of 1.8 pF is not a bond pad's capacitance: the technology LEF gives a
       70 um pad well under 0.5 pF, and the load moved the ADC inputs' timing by more than
       1 ns.
     - low
     - 0.35 pF, derived in the floorplan chapter, also written into the extracted port nets.
     - runs/14_closure_layout.rst, the ADC capture budget table
   * - F4
     - The passage beside and between the strips was given as 481 um; from the chapter's own
       sizes it is 478.5 um, and the spare width 18.52 um, not 18 um.
     - low
     - Figures corrected in the chapter.
     - the floorplan stage's log of each run
