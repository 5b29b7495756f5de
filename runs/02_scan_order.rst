Scan chain order
================

The first stitch cut one location-ordered list of all flip-flops into four chains. Placement then
failed setup by 5.44 ns in functional mode:

::

   Startpoint: adc_a[3] (input port clocked by adc_clk)
   Endpoint: u_core.u_demod_b.u_timing_recovery.sum_on_time[13]$_DFFE_PP0P_
   11.00   11.25 v input external delay
           13.32 v .../SCD (sg13g2_sdfrbpq_1)
            8.47   max_delay
           -5.44   slack (VIOLATED)

The scan inputs share the ADC pads, which carry an 11 ns input delay against ``adc_clk``, and the
first flop of each chain was a core flop, so the scan-in wire fell under the ADC-to-core crossing
bound. The timer checks the setup of ``SCD`` although ``scan_en`` is held at 0, because the
library's condition on that check is not used.

The stitch now gives each chain an equal share of every clock tree and visits the trees in the
order ADC, core, ring, output. Each chain starts in the ADC registers next to its scan pad and
ends in the output registers next to its ``out_data`` pad, with three lockup latches.

The next run failed by 2.64 ns on the hop from the ring registers to the output registers,
``ring_clk`` to ``out_div_clk``, which had no bound. That hop exists only in the scan chains, so
it got the same bound as the other crossings (one core period, no hold check).

==================================  =========  =========
Run                                 WNS (ns)   TNS (ns)
==================================  =========  =========
One list cut in four                -5.44      -36.90
Shares of each tree, ADC first      -2.64      -35.70
With the ring-to-output bound       -1.91      -83.42
==================================  =========  =========

The last line is worse in TNS because the placement changed with the constraints; its failures
are functional paths, treated in the placement record.
