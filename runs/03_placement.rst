Placement repair and density
============================

Placement first ran global placement, the scan stitch, ``repair_design`` and detailed placement,
with no setup repair. The worst paths were in the demodulators' AGC and timing recovery, at
-1.91 ns. Adding ``repair_timing -setup`` before detailed placement brought this to -0.97 ns
(``u_demod_b.u_agc.gain[3]``).

A new demodulator RTL then cut the chip from 55,000 to 40,000 cells, and placement met setup with
0.83 ns to spare. The layout picture showed band B nearly empty and band A crowded, because global
placement packed the cells to its target density of 0.60 where the wires were shortest. At 0.40
the cells fill all three bands and the columns, and the slack stayed the same.

==========================================  =========  =========  ==========  ===========
Run                                         WNS (ns)   TNS (ns)   Hold (ns)   Cell area
==========================================  =========  =========  ==========  ===========
55k cells, no setup repair                  -1.907     -83.42     -0.647
55k cells, with repair_timing               -0.972     -14.52     -0.642
40k cells, density 0.60                     +0.829     0          -0.669
40k cells, density 0.40, after stitch       -1.436     -114.45    -0.478      0.774 mm2
40k cells, density 0.40, detailed           +0.801     0          -0.628      0.813 mm2
==========================================  =========  =========  ==========  ===========

All figures are functional mode at the slow corner with ideal clocks, 5% derates, the locked
uncertainty and placement parasitics. Global placement ended at an overflow of 0.099. Before
repair, the worst paths by unit were:

===================  =========  =========  ============================================
Unit                 WNS (ns)   Failing    Worst endpoint
===================  =========  =========  ============================================
u_demod_b            -1.44      105        u_agc.gain[0]
u_deskew             -0.86      19         u_reader.u_tracker.skew[15]
u_demod_a            -0.73      69         u_agc.gain[11]
u_frame_sync_a       -0.60      24         status_uw_misses[15]
u_frame_sync_b       -0.47      16         out_snr_code[2]
===================  =========  =========  ============================================

After repair every unit meets setup; the tightest are the deskew reader (+0.80 ns) and the
demodulators (+0.82 ns). Port budgets meet with 3.53 ns (ADC inputs), 28.7 ns (output port) and
over 50 ns (ring) of setup slack.

Not checked here: hold, which is repaired after the clock tree (-0.63 ns with ideal clocks),
clock skew and latency, which move the port budgets, routing and DRC.
