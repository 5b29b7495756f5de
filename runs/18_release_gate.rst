Gate-level simulations of the release netlist
=============================================

``make gate`` ran on the final netlist of the layout built from commit 0187336
(``build/srx_chip/final/srx_chip.v``, written 2026-12-24 00:17 UTC, MD5
``ae1135f995d7499195ea4ef17fb3e0a3``; chain list MD5
``fd8a424d577f691b7c39260ed36f40c3``), with the test files of commit f93d8f3 and the
defaults (``GATE_THREADS=4``, four capture groups of three patterns at each corner). That
layout equals the one of the signed-off commit aa4891a: the flow's slack after routing is
+0.855 ns setup and +0.060 ns hold at both, as in row 26 of the run table. The whole
target took about 25 minutes beside other jobs and ended with ``gate: PASS``.

::

   gate: results
     scan                   PASS        8.2 s
     reset                  PASS        1.0 s
     bist                   PASS        1.3 s
     capture_fast           PASS      449.2 s
     capture_slow           PASS      441.2 s
     bad_scan_swap          FAIL        6.6 s
     bad_scan_length        FAIL        6.7 s
     bad_reset              FAIL        0.8 s
     bad_bist               FAIL        0.9 s
     bad_capture_skew_fast  FAIL      152.5 s
     bad_capture_skew_slow  FAIL      146.7 s
   gate: PASS

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Summary
   * - ``scan``
     - Four chains of 1,712, 1,714, 1,714 and 1,715 flops (6,855), three lockup latches
       each, shifted from ``adc_a[3:0]`` to ``out_data[3:0]`` at 20 MHz for 12,007 cycles
       with one capture cycle. Seven loads (ones, zeros, alternating in both phases,
       random with the three soft-reset flops set, random and ones after the capture),
       each compared flop by flop (7 x 6,855, no error), and 34,318 scan-out bits
       compared, none wrong. ``CTRL.DP_RESET``, ``CTRL.FE_RESET`` and the self-test's
       busy flop held 1 while the chains shifted.
   * - ``reset``
     - ``rst_n`` low for 400 ns with the clocks running and ``test_mode`` and ``scan_en``
       low. Every output known 100 ns into the reset, and no unknown output event in the
       10 us after release.
   * - ``bist``
     - The memory self-test of all ten SRAMs started over the ring at 11,617 ns:
       ``BIST_STATUS`` 0x0006 (done, pass) after 46.8 us, ``BIST_FAIL`` 0x000,
       ``ring_irq`` set and cleared.
   * - ``capture_fast``, ``capture_slow``
     - 12 scan patterns each with one functional capture, on the layout's delays of each
       corner (SDF from the final layout and its parasitics): 82,260 bits unloaded,
       80,320 compared, 1,940 unknown in the zero-delay reference (all in
       ``u_sram.read_data``) and the same 1,940 unknown with delays. No load, capture or
       unload error, no timing-check violation, and 0 infeasible negative timing-check
       adjustments at either corner (10 at the slow corner before).
   * - ``bad_scan_swap``
     - Two neighbouring flops of chain 1 swapped in the plan: 6 flop errors. Fails.
   * - ``bad_scan_length``
     - One flop left out of chain 2's plan: 4,268 scan-out bits and 3,600 flops wrong.
       Fails.
   * - ``bad_reset``
     - No reset applied: ``out_data[2:0]`` unknown after the release time. Fails.
   * - ``bad_bist``
     - A stuck bit in SRAM 3: ``BIST_FAIL`` 0x008, as the check requires. Fails.
   * - ``bad_capture_skew_fast``, ``bad_capture_skew_slow``
     - The former ``ring_clk`` tree 4 ns late: 2 capture errors and 2 mismatches at
       ``sync_first`` of ``u_ring_if.u_irq_sync`` and ``u_ring_if.u_core_ready_sync``,
       no load or unload error, annotation in full. Fails at each corner.

Not run: the scan, reset and self-test checks run without delays; only the capture check
has the layout's delays. The SRAM models keep their own 1 ns read delay from the self-test
clock. No ATPG pattern set or fault coverage figure exists for the chains.
