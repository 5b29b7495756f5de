Whole sign-off of commit a1cb49a, with the shorter converter offset runs
=========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
a1cb49a (build folder linked to an empty folder) with sign-off 1.6d on 2026-12-25.
Against release 1.2 the commit changes only the testbench, the sign-off faults and
the documents: ``adc_fast`` and ``adc_slow`` hold the converter's offset for 2,500
symbols, the long run ``adc_fast_long`` holds it for 16,000, and the fault
``fixed_sample_schedule`` is planted in sign-off's faults check
(runs/29_bench_time.rst). Sign-off gave SIGNOFF PASS with 31 checks::

   PASS  bench        16 of 16 items passed, 95 s
   PASS  slack        42 of 42 items passed, 135 s
   PASS  power        5 of 5 items passed, 637 s
   PASS  routing      5 of 5 items passed, 689 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  gatesim      22 of 22 items passed, 1264 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  lvs          25 of 25 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 410 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srx_chip: 31 passed; not applicable: frozen, levels, record

The bench check printed no budget note. Its eleven runs took 35.2 s
(``rtl_simulation_s``) beside the other checks of the run, against 44 s for the
60.54 ms set in the release run of commit b532f80 and 39.8 s for the new set with
``--only``. The item ``bench_seconds`` is therefore removed from
``signoff/pending``. The reading still follows the host's speed, which has moved
it by a third between hours of one day.

The clean build reproduced the layout of releases 1.2 and of commit bf432b0: the
final DEF (MD5 ``eb20647e9fe52d019a5709628637bbbb``) and the routed netlist (MD5
``74296c6aed85c0411847820f848c1254``) are the same, and the 18 figures that the run
wrote to ``runs/signoff.csv`` equal those already committed (setup +0.723 ns at the
slow corner, hold +0.052 ns at the fast one, 94.27 mW in the self-test). The drop
maps were drawn again byte for byte.

The later steps of the target passed, and it ended with exit status 0 after 4,719 s
(79 minutes) on 15 cores:

* ``make bench-long``: 7 passed, ``adc_fast_long`` among them (11,420 us simulated,
  5.6 s);
* ``make checks`` and ``make checks-bad``, the crosstalk estimate at 0.269 of the
  supply at worst (``net24831``), all 2,512 victims under the margin;
* ``make gate``: scan, reset, self-test and the capture checks at both corners,
  and every bad case failed;
* ``make atpg``: 2,406 patterns, 93.25% fault and 99.93% test coverage;
* ``make handoff`` with its checks and bad cases, and the decode run
  (31.853 mW).

Not run: the release bars (``--release``) and the kit's extra DRC rules, whose
last run on this layout is in runs/28_release.rst.
