Equivalence after the scan stitch
=================================

``make equiv`` proves the netlist after the scan stitch against the RTL. Three runs failed before
it passed:

=====================================================  =========================================
Run                                                    Result
=====================================================  =========================================
Bond pads written into the netlist                     refused: ``bondpad_70x70`` has no model
``out_data`` taken off both designs                    inconclusive: the pads of ``out_data`` had no partner
Scan enable at the port only                           not equivalent: 8,269 points
``scan_en`` held behind its pad, no reset named        inconclusive after 5 min 46 s, 102 points
Scan-out constants given back, reset and x named       equivalent in 27 s
=====================================================  =========================================

The pads are black boxes to the checker, so a constant on the ``scan_en`` port does not reach the
scan flops' ``SCE`` pins. The netlist copy now holds the loads of the pad's core net at 0. In
place of taking ``out_data`` off, the copy gives the four scan-out multiplexers back the constant
0 that the RTL has where the stitch connected the chain ends, so the designs keep the same ports
and the synthesis stages guide the proof. The RTL has reads past the end of arrays in ``mbist``
and ``reg_node``, so the job takes an x of the RTL as any value, and it starts from ``rst_n`` held
low for four ticks.

The pass assumes ``scan_en`` at 0, no pulses on clocks or resets (several clocks), and x as any
value. The lockup latches feed only scan inputs and have no partner.
