Gate-level simulations of the release netlist
=============================================

``make gate`` ran on the final netlist of the release layout within the release runs'
``make signoff`` (``build/srx_chip/final/srx_chip.v`` of the clean clone of commit 619de89,
written 2026-12-24 02:36 UTC, MD5 ``46d97cfad7d359cd3ab93d117f753111``; chain list MD5
``b5f2e5c5503ef442b57a638bb6daf7a9``), with the defaults (``GATE_THREADS=4``, four capture
groups of three patterns at each corner). The release commit 3aba9f5 builds the same
layout (runs/20_release.rst). The target took about 25 minutes beside other jobs and
ended with ``gate: PASS``. The same target on the layout before the deskew fix (commit
0187336, equal to the closure run's) gave the same results, with 80,320 of 82,260 bits
compared in each capture check.

::

   gate: results
     scan                   PASS        5.5 s
     reset                  PASS        0.7 s
     bist                   PASS        1.0 s
     capture_fast           PASS      406.1 s
     capture_slow           PASS      556.3 s
     bad_scan_swap          FAIL        9.0 s
     bad_scan_length        FAIL        7.1 s
     bad_reset              FAIL        1.3 s
     bad_bist               FAIL        1.3 s
     bad_capture_skew_fast  FAIL      191.5 s
     bad_capture_skew_slow  FAIL      190.7 s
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
       80,648 compared, 1,612 unknown in the zero-delay reference (all in
       ``u_sram.read_data``) and the same 1,612 unknown with delays. No load, capture or
       unload error, no timing-check violation, and 0 infeasible negative timing-check
       adjustments at either corner (10 at the slow corner before).
   * - ``bad_scan_swap``
     - Two neighbouring flops of chain 1 swapped in the plan: 6 flop errors. Fails.
   * - ``bad_scan_length``
     - One flop left out of chain 2's plan: 4,267 scan-out bits and 3,600 flops wrong.
       Fails.
   * - ``bad_reset``
     - No reset applied: ``out_data[0]`` unknown after the release time. Fails.
   * - ``bad_bist``
     - A stuck bit in SRAM 3: ``BIST_FAIL`` 0x008, as the check requires. Fails.
   * - ``bad_capture_skew_fast``, ``bad_capture_skew_slow``
     - The former ``ring_clk`` tree 4 ns late: 2 capture errors and 2 mismatches at
       ``sync_first`` of ``u_ring_if.u_irq_sync`` and ``u_ring_if.u_acknowledge_sync``,
       no load or unload error, annotation in full. Fails at each corner.

Not run: the scan, reset and self-test checks run without delays; only the capture check
has the layout's delays. The SRAM models keep their own 1 ns read delay from the self-test
clock. No ATPG pattern set or fault coverage figure exists for the chains.
