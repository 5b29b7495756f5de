Drop and current density for the release, with the decode run
==============================================================

The power chapter still held figures of the layout of commit 32624d5 and a decode window of the
testbench before its runs were shortened. Both workloads were measured again on the final
layout of commit 0187336, whose layout is that of the signed-off commit aa4891a, with sign-off
1.6d on 2026-12-24:

* ``make power-peak THREADS=2`` and ``make power-decode THREADS=2``, side by side, about 10
  minutes each;
* ``make check-ir check-em`` with ``PEAK_RUN=build/signoff-peak`` and with
  ``PEAK_RUN=build/signoff-decode``;
* ``make drop-maps PEAK_RUN=build/signoff-peak``.

The build came from another checkout, and its stage stamps then named that checkout's path of
the router hooks, so make would have started again at the clock tree. The two power targets ran
with ``-o build/srx_chip/9_finish.odb`` to use the layout as it was. The stamps now name the
hook file by its path in the checkout (commit 1eacd7e).

::

   make power-peak
   PASS  power        5 of 5 items passed, 342 s
           note: activity is counted from 28787 to 72387 ns of the run's 1.56469e+06
   PASS  ir           2 of 2 items passed, 472 s
           drop/VDD 0.83533 % (at most 1.6), 10 mV at adc_capture_test_buffer (1117.2, 570.272)
           drop/VSS 0.7575 % (at most 1.6), 9.09 mV at u_core.u_deskew.g_stream[0].g_bank[0].u_sram.u_macro
   figures: power_mw=94.971

   make power-decode
   PASS  power        5 of 5 items passed, 459 s
           note: activity is counted from 1.568e+06 to 3.994e+06 ns of the run's 5.43549e+06
   PASS  ir           2 of 2 items passed, 588 s
           drop/VDD 0.33608 % (at most 1.6), 4.03 mV at clkbuf_leaf_295__00752_ (1508.62, 1432.13)
           drop/VSS 0.29475 % (at most 1.6), 3.54 mV at clkbuf_11_8_0__00752_ (1746, 1481.37)
   figures: power_mw=32.468

   make check-ir check-em PEAK_RUN=build/signoff-peak
   PASS VDD drop 1.044% at 1.25 times the power, at most 2%
   PASS VSS drop 0.947% at 1.25 times the power, at most 2%
     Metal1     worst  72.3% of the allowed: Metal1 0.44 um wide, (347.08, 1425.06) to (355.46, 1425.06): 0.223 mA, limit 0.308 mA
   PASS VDD: 0 of 300580 items over 70% of the DC limit at 1.25 times the run's power
     Metal5     worst  28.1% of the allowed: Metal5 4 um wide, (2253.99, 2290.64) to (2258.8, 2290.64): 1.57 mA, limit 5.6 mA
   PASS VSS: 0 of 291627 items over 70% of the DC limit at 1.25 times the run's power

The decode window had to be found first, because the workload run prints no figure at its
edges. A wrapper around the testbench, built with the same sources and not kept, printed the
times at which the monitor's rate window opened (``start_rate()``) and closed (the fit), at
1,568,000 and 3,994,000 ns. These are seven frames of 576 symbols. The sign-off run of the
final netlist printed the same ``cycles_per_symbol`` (72.063) and the same run length
(5,435.5 us) as the RTL, so the window holds for the netlist too.

==========================================  ====================  ====================
Figure, typical corner                      Self-test             Decode
==========================================  ====================  ====================
Window (ns)                                 28,787 to 72,387      1,568,000 to 3,994,000
Power                                       94.97 mW              32.47 mW
SRAMs, clock, flip-flops, logic, pads (mW)  69.16, 7.32, 14.41,   0.28, 8.26, 17.56,
                                            2.16, 1.92            4.39, 1.96
VDD drop                                    10.02 mV (0.835%)     4.03 mV (0.336%)
VDD drop at 1.25 times                      1.044%                0.420%
VSS drop                                    9.09 mV (0.758%)      3.54 mV (0.295%)
VSS drop at 1.25 times                      0.947%                0.368%
Worst Metal1 rail, share of 70% of limit    72.3% (VDD)           31.9% (VDD)
Worst Metal5, TopVia1                       28.1%, 20.1% (VSS)    6.6%, 4.3%
Worst TopMetal1, TopVia2, TopMetal2         10.3%, 14.0%, 8.1%    3.5%, 6.1%, 3.4%
==========================================  ====================  ====================

The chapter's old figures against these:

======================================  ==========================  ==========================
Figure                                  Before (layout of 32624d5)  Now (layout of 0187336)
======================================  ==========================  ==========================
Self-test power                         87.75 mW                    94.97 mW
SRAMs in the self-test                  59.89 mW                    69.16 mW
Decode power                            36.41 mW                    32.47 mW
Decode window (ns)                      3,278,000 to 5,752,000      1,568,000 to 3,994,000
Self-test drop at 1.25 times, VDD, VSS  0.92%, 0.83%                1.044%, 0.947%
Worst current density, Metal1 rail      43.5%                       72.3%
======================================  ==========================  ==========================

The decode run changed in two ways at once: the layout now has all of the decoder's clock
gates, and the window is that of the shortened testbench, so the two decode figures cannot be
compared one to one. The worst current density is still on a Metal1 rail, now the end of a row's
rail at the west core ring, which carries the whole current of its row segment. No item on
either rail is over 70% of its DC limit.

.. image:: ../doc/images/drop_vdd.png

.. image:: ../doc/images/drop_vss.png

The maps are at 1.25 times the self-test's power. The drop is largest in bands A and B between
the SRAM strips, and the worst VSS node is the ground pin of the deskew A bank 0 SRAM.

Not checked: glitch power, the slow and fast corners and dynamic drop, as before. The pad cells'
pin links to the pad ring rails (largest 16.5 mA at 1.25 times, on VSS at pad W9), the vias
inside the pads (largest 1.99 mA on a VDD TopVia2) and the SRAMs' Metal4 pins (largest 0.52 mA)
have no width in the layout, and the current check leaves them out. The decode window is given
in ns in ``scripts/checks.mk``, so it goes stale when the testbench's workload run changes.
