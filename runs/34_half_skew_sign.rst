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

==============================  ==================  ==================
Figure (partial record run)     Release 1.4         Commit f27f241
==============================  ==================  ==================
Setup, slow corner (ns)         +0.114              +0.691
Hold, fast corner (ns)          +0.037              +0.039
Cells at synthesis              41,505              42,419
Cell area (um2)                 882,297             908,769
Wire length (m)                 2.884               3.015
Self-test power, typical (mW)   94.46               95.69
==============================  ==================  ==================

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
