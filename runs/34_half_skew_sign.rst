Sign of a skew near N/2 from the interpolator phase
===================================================

Release 1.4 took the sign of a skew within one symbol of N/2 from the cycle in which each
stream's newest symbol came. The demodulators hand out the symbols of one sample in the same
cycle, so for a skew within about a quarter symbol of N/2 both newest symbols could share a cycle,
and the placement was refused. Commits 3c0cf01 to f27f241 take the sign from arrival times
resolved to 1/16 cycle, and the layout was run anew from synthesis.

Arrival order
-------------

Each demodulator now hands out the interpolator's mu of the on-time strobe with every symbol
(``symbol_phase``), and the frame synchronizer passes it on. The deskew reader keeps, for each
stream, the phase and the age in cycles of its newest symbol, and the arrival time in 1/16 cycle
is the phase plus an eighth of it, less 16 per cycle of age. A first version only ordered the two
newest symbols by that time. The unit case ``half_frame_age_leader_last`` failed on it: one cycle
after the placed stream's UW end, the other stream's symbol of the same sample had not come, the
integer difference was N/2 + 1, and the stream was placed a frame off::

   half_frame_age_leader_last: FAIL, halves differ

The tracker now adds the arrival difference, as symbols of 72 cycles, to the reduced integer
difference, and moves the result across N/2 when the sum lies beyond it. A sum of exactly N/2 is
refused. SKEW uses the same rule and is rounded to the nearest symbol. The unit case
``half_frame_tie`` then showed that the RTL moved a tie across N/2 and the model did not (SKEW 528
against -528), and both now leave it. The deskew unit testbench spaces the symbols of its N/2 cases
72 cycles apart, as the chip does, because the conversion assumes that period.

Timing and size
---------------

The first layout with the new SKEW met setup by 0.584 ns at the flow's extraction, with the
reduction of B minus A into the status register as its worst path (7.0 ns of ripple adders).
SKEW now takes the difference, the reduction and the side of N/2 in three register stages, and the
placement adds the signed N in its lag step. Comparing the reduced difference with five shared
values near N/2 instead of subtracting N/2 in each use took the tracker from 2,384 to 2,107 cells
(typical library, tracker alone, against 1,464 in release 1.4).

On that layout the routed repair undid its only hold round, because a new hold buffer left a gap of
6 sites that no filler fit (DPL-0002), and two SRAM data inputs of deskew stream B stayed at -0.006
ns at the fast corner. The ECO stage now pads every endpoint still under its hold margin of 0.05 ns
with delay cells, as it pads the ADC inputs, and it padded the two inputs in one round.

Clock slew
----------

The first release run of these changes (commit f9e8db9, same layout as f27f241) failed sign-off's
clocks check, and it was stopped there::

   FAIL  clocks       14 of 16 items passed, 854 s
         fail slew/func/typ_1p20V_25C: 184.9 ps (at most 150),
         u_core.u_deskew.g_stream[0].g_bank[0].u_sram.check_due[0]$_DFF_PP0_/CLK; 1 of 7038 pins over

The tree builder's leaf cluster of eight joined that register, which sits at the pin edge of deskew
A's first SRAM, with seven writer and reader registers about 380 um away. The clock stage now
buffers every clock wire longer than ``cts_max_wire_length`` once the trees and the hand-built
branches stand. At 200 um it put 261 buffers into 70 nets, the ADC capture branches among them, and
the flow read hold in scan shift at the slow corner as -0.099 ns at ``adc_a[9]``, so that run was
stopped after its flow. The capture branches are now kept from the repair, whose delay is set against
the pins' hold, the limit is 300 um (102 buffers in 37 nets), and the ECO's general hold pass also
looks at the slow scenes. The flow of commit eb83079 reads setup +0.577 ns and hold +0.060 ns
(functional, fast corner) and +0.039 ns (scan shift, an ADC input).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit eb83079 (build
folder linked to an empty folder) with sign-off 1.6d on 2026-12-26 and rebuilt the layout of the main
build (DEF MD5 1a6d81eed306b3e3427f28922f203666, netlist 660a3111e7e6195d30dbb796e764f339)::

   PASS  bench        17 of 17 items passed, 675 s
   PASS  slack        42 of 42 items passed, 676 s
   PASS  clocks       16 of 16 items passed, 748 s
   PASS  coverage     3 of 3 items passed, 838 s
   PASS  routing      5 of 5 items passed, 2027 s
   PASS  lvs          25 of 25 items passed, 2160 s
   PASS  gatesim      24 of 24 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  drc          3 of 3 items passed, 2680 s
   PASS  faults       5 of 5 items passed, 976 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

The record check compared the run with the figures of the layout of f27f241; setup and hold slack
are held to 2% of the period there. The figures of ``runs/signoff.csv`` were then renewed from a
partial ``--record`` run on the main build of the same layout (commit 571bb11).

==============================  ==================  ==================  ==================
Figure (sign-off)               Release 1.4         Commit f27f241      Release 1.5
==============================  ==================  ==================  ==================
Setup, slow corner (ns)         +0.114              +0.691              +0.662
Hold, fast corner (ns)          +0.037              +0.039              +0.042
Cells at synthesis              41,505              42,419              42,419
Cell area (um2)                 882,297             908,769             922,380
Wire length (m)                 2.884               3.015               2.987
Self-test power, typical (mW)   94.46               95.69               95.91
Clock slew, typical (ps)        135.1               184.9               117.1
Static drop, VDD / VSS (%)      0.731 / 0.668                           0.755 / 0.664
==============================  ==================  ==================  ==================

The column of f27f241 comes from a partial ``--record`` run (bench, size, placement, routing, power,
slack, exceptions, constrained, sdc) on the main build, and its clock slew from the stopped release
run. The worst setup path now runs from the output port's offer toggle to its low nibble register. In
scan shift at the slow corner one SRAM read-data register of deskew B's fourth bank is clocked
1.443 ns after the mean of the core_clk port registers, against the limit of 1.5 ns (0.594 ns in
release 1.4), because the clock-wire buffers lengthened its branch.

Tests
-----

The long bench runs ``skew_near_half_a`` and ``skew_near_half_b`` acquire skews 1, 3, 5 and 8
converter samples below N/2 in either direction, with the trailing satellite's delay at 2 modulo
9 samples, so both newest symbols share a cycle. On release 1.4 both fail at the first skew::

   BENCH FAIL: skew_half: both placed: DESKEW_STATUS 0x0030, both streams not tracked within 1288 us

Both pass on the new RTL (6.7 s and 7.0 s). The deskew unit tests gained the cases
``half_frame_phase_b_leads``, ``half_frame_phase_a_leads``, ``half_frame_age``,
``half_frame_age_leader_last``, ``half_frame_early_b_leads`` and ``half_frame_early_a_leads``, and
the frame synchronizer's and demodulator's unit tests check the phase of every symbol.

A trial with noise switched on in ``skew_half`` (A leading by 527.97 symbols, 1/36 symbol below
N/2, seeds 1 and 2, not kept) shows the limit that the deskew chapter states. At 10 dB Es/N0, seed 1
placed both satellites with the right sign but read SKEW 528 where -528 was due. At 8 dB, seed 1
placed B a frame off (``DESKEW_STATUS`` 0x0003, A pacing instead of B) and seed 2 read SKEW 528. The
two timing loops' phase jitter moves the true difference across N/2 there, so the sign of a skew that
close to N/2 is not assured in noise.

Gate-level capture
------------------

``make gate`` of the release run passed the scan, reset and self-test runs on the release netlist,
but the capture run at the fast corner failed in all four pattern groups, on read-data registers of
the decoder's first SRAM::

   ERROR capture_fast_3 pattern 1: u_core.u_viterbi.memory[0].u_sram.read_data[1]$_DFF_P_
         (chain 3 position 1180) unloaded 1, reference 0
   gate: capture_fast FAIL, 84312 unloaded bits, 81587 compared, 2725 unknown in the reference,
         2831 unknown with delays

The simulation reported no timing violation, and sign-off's hold passes there with the macro's
Liberty. The kit's behavioral SRAM model gives every read a fixed 1 ns after its clock, so a
register whose clock comes more than that after the macro's takes the new word. The clock-wire
buffers of this release are the likely cause, which was not checked before this record was written,
and the fault is listed open.
