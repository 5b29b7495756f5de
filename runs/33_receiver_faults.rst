Receiver faults at the pins, two clock gates and the hand-off model check
=========================================================================

Release 1.3 broke four rules of its own interface in simulation of the RTL at the pins, kept two
groups of registers ungated without a hardware reason, and failed the hand-off check of its timing
models. Commits bdb5506 to 8784dd8 mend them in the RTL and the flow, and the layout was run anew
from synthesis. Each fault has a long bench run that fails on release 1.3 (commit dc70830) and
passes on the mended RTL.

Output port in datapath reset
-----------------------------

The registers on ``clk_out_div`` were cleared asynchronously by the datapath reset, which asserts
just after a core edge, so a write of ``CTRL.DP_RESET`` or a self-test start moved ``out_lock``,
``out_valid`` and ``out_data`` up to 59 ns into the 67.75 ns ``out_clk`` period. They now keep an
asynchronous clear from the register reset alone and are cleared at an ``out_clk`` edge. The first
version used the datapath reset as data there, and sign-off's crossings check failed on it, since
that reset also follows ``rst_n`` through its synchronizer's clear::

   FAIL  crossings    15 of 16 items passed, 40 s
         fail reset/rst_n: rst_n to u_core.u_out_port.low_nibble[0]: stage 1 of 2 (...) must feed
         one flip-flop of its own clock and nothing else

A two-stage synchronizer on the core clock (``dp_running``) now carries the datapath reset to the
``out_clk`` registers and to the offer registers, which withdraw their offer in reset. Without the
withdrawal an offer cleared at once could differ from a ``taken_toggle`` that clears only at the
next ``out_clk`` edge and send a byte of zeros. The port clears at the first rising ``out_clk`` edge
at least three core cycles after the reset asserts.

Late placement of the trailing satellite
----------------------------------------

A stream placed beside a tracked one gets the other's lag plus the frame-position difference, which
is negative for the trailing satellite, and the reader then held every read for up to the whole
skew with no break to the combiner. The reader now sends the 170 pairs without weight of a lost
stream when a stream is placed more than 32 symbols behind the read position, so the frame under way
ends early and the next one is sent whole. A wait of up to 32 symbols keeps two bytes of a frame
within 150 us (239 symbols between bursts with ``adc_clk`` 200 ppm slow). A first version broke at
every negative lag, and the bench's ``fifo_resets`` run with MISS_LIMIT 1 failed on it: the second
stream of a reacquisition found its unique word a frame after the first (lag -12), the frame under
way was cut, and with 288-symbol frames no whole frame came within the run's two frames. In the first
234 data symbols after a stream was placed alone the pairs are left out, because no decoded bit has
left by then.

Skew within a symbol of N/2
---------------------------

The placement reduced the difference of the two integer frame positions into [-N/2, N/2), and for a
skew between N/2 - 1 and N/2 that difference is exactly N/2, so the lag took the wrong sign and whole
frames of wrong bytes were sent. The reader now keeps a flag of the stream that delivered the newest
symbol, and at a difference of exactly N/2 the stream whose newest symbol came later is the one ahead.
``SKEW`` uses the same rule. When both newest symbols came in the same cycle the order gives no sign,
and the placement is refused; this can happen for a skew within a quarter symbol of N/2, and the
first satellite is then decoded alone (listed open in the README).

Slips late in a frame of one satellite
--------------------------------------

The decoder muted exactly 96 steps before a break. For a slip 57 to 59 data symbols before the frame
end that left 8 to 10 correctly aligned steps between the cut and the slip, and the survivors were
traced back through the misaligned steps. The traceback depth is now 192 steps, so the mute covers
128 data symbols (24 bytes) and leaves at least 96 aligned steps, the depth that the error rate needs,
for a slip in the last 59 symbols or a detector break within 64 symbols of the slip. Each block keeps
its own end of a mute, and the decoder leaves reset muted, since the longer wait for an end could
otherwise mute a whole short frame.

Clock gating
------------

The decoder's input register and each demodulator's window symbol counter are behind clock gates
now. The decoder's unit testbench had set ``step_valid`` at the active edge, which Verilator let
through the new gate's latch in the same edge; it now drives on the falling edge.

Hand-off timing models
----------------------

The models' check compared each signed-off path with its arc alone. ``adc_a[2]`` has two paths
through one setup arc, the scan input of the FIFO's reset synchronizer and the ADC capture register,
and the 1.3 padding made the capture path the shorter. The check now compares every arc with its most
demanding path and requires the other paths to lie within the model. ``ring_cs`` read 0.17 ns over at
the slow corner because the flow's extraction gives each net a median 4.9% more capacitance than
sign-off's, so a model may also be more demanding by 3% of the figure. A bad case with an arc 0.45 ns
optimistic fails. On a rebuild of the release 1.3 layout both halves passed.

Global route
------------

The new netlist left 3 tracks over on the two mouths of the channel between the SRAM columns after
the repairs at global route, in the incremental pass and in a full route alike. Metal3 now keeps a
fifth of its tracks in reserve instead of 0.3, and the stage routes every net again where the
incremental pass leaves an overflow.

Sign-off
--------

The figures of ``runs/signoff.csv`` come from a partial ``--record`` run (bench, size, placement,
routing, power, slack, exceptions, constrained, sdc) on the layout of commit b3670af. The testbench
then gained its twelfth sign-off run (commit eff303c). ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 98b5ac0 (build folder linked to an empty
folder) with sign-off 1.6d on 2026-12-25. It rebuilt the same layout as the record run (DEF MD5
f9ab7e0a51cb0b45bf51e157b88315b9, netlist c43ed1b8f791bd6610519e36963e239e) and gave::

   PASS  bench        17 of 17 items passed, 435 s
   PASS  slack        42 of 42 items passed, 445 s
   PASS  coverage     3 of 3 items passed, 919 s
   PASS  routing      5 of 5 items passed, 1354 s
   PASS  power        5 of 5 items passed, 1439 s
   PASS  lvs          25 of 25 items passed, 1476 s
   PASS  gatesim      24 of 24 items passed, 1681 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  faults       5 of 5 items passed, 728 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

The mutation check on the RTL before the twelfth run caught 25 of 30 mutants of its draw over all
modules (83.3%, 26 needed). Survivor 11, the guard of the newest-symbol flag stuck at 1, changes the
sign at N/2 only after a first placement, so the new sign-off run (``+test=skew_half
+half_skews=2``, 2.6 s) places two skews near N/2; the release run caught 26 of 30 and 18 of 20.

=====================================  ===============  ===============
Figure (sign-off)                      Release 1.3      Release 1.4
=====================================  ===============  ===============
Setup, slow corner, functional (ns)    +1.022           +0.114
Hold, fast corner (ns)                 +0.029           +0.037
Cells at synthesis                     40,919           41,505
Cell area (um2)                        885,924          882,297
Wire length (m)                        2.931            2.884
Self-test power, typical (mW)          95.07            94.46
Static drop, VDD / VSS (%)             0.735 / 0.666    0.731 / 0.668
Clock slew, typical (ps)               115.6            135.1
=====================================  ===============  ===============

Setup fell to +0.114 ns on a deskew read-data path (``stage_slot[8]`` to ``pair_symbol[21]``) whose
NAND gates drive 220 to 230 fF with 1.4 to 2.2 ns slews. The flow's own timing, on nominal
capacitance where sign-off's slow corner scales it by 1.12, reads +0.589 ns, so the flow's repair
did not see the path as critical.

The kit's extra DRC rules (``make drc-extra``) ran on a build of the same DEF and found no marker
outside the black boxes (3,164 s).

Tests of the four faults
------------------------

Each long run was built with the release 1.3 RTL (commit dc70830) and the new testbench, where it
failed, and passes in the release run (``make bench-long``, 14 of 14):

==================  ==================================================  ================================
Run                 Release 1.3                                         Release 1.4
==================  ==================================================  ================================
out_port_reset      6 output changes later than 55% of the period       PASS, latest change 0.00 ns
                    (``out_lock`` 50.81 ns after the edge)              after an edge
late_placement_a/b  byte 38 came 280.0 us (281.0 us) after byte 37      PASS, frames cut after 31 and 26
                                                                        bytes, largest gap 120.5 us
skew_half_b/a       DESKEW_STATUS 0x0007, the leading satellite pacing  PASS, SKEW 527 then 528
                    (0x0003 and SKEW -528 in the mirror case)
alone_slips_a/b     4 of 100 (1 of 100) slips sent a wrong byte         PASS, 0 of 200, 24 bytes muted
==================  ==================================================  ================================

The unit tests gained a case each (``dp_reset`` of the output port, ``trailing_joins`` and the
``half_frame`` cases of the deskew buffer, ``slips8`` of the decoder), each failing on the old RTL.

Later steps of the release run
------------------------------

``make bench-long`` passed 14 of 14. The decode run gave 31.96 mW. Of the own checks:

=====================  ==============================================================
Check                  Release run of commit 98b5ac0
=====================  ==============================================================
check-ir               0.914% VDD, 0.835% VSS at 1.25 times, at most 2%
check-em               FAIL: 16 VSS Metal1 rail segments between decap cells, up to
                       138.3% of the allowance (the ``tool:`` row of signoff/pending)
check-em-nodecap       PASS, 74.1% of the allowance at worst (VDD Metal1 rail)
check-utilization      PASS, 51.6% (52.1% with the spare cells)
check-gating           PASS, 1,125 of 1,140 and 1,215 of 1,233 flip-flops gated
check-crosstalk        PASS, 3,196 victims, worst 0.287 of the supply (net28368)
check-dynamic          PASS, 181.8 mV and 546.9 pC (self-test), 58.9 mV and 0 pC
                       (decode)
checks-bad             PASS, every bad case failed
=====================  ==============================================================

``make gate`` in the release run, and on a build of the same netlist in the checkout (MD5
c43ed1b8f791bd6610519e36963e239e), gave the same verdicts: scan, reset, self-test and the capture
runs at both corners passed, and four of its six bad cases failed as they must. The two
``bad_capture_skew`` cases passed instead of failing, so ``make gate`` ends in FAIL. The ring
clock's tree made 4 ns late did not change a captured bit, and neither did 3 patterns or 8 ns
(trials, not kept). In release 1.3 the case failed on ``sync_first`` of
``u_ring_if.u_acknowledge_sync`` and ``u_ring_if.u_core_ready_sync``, whose core-side sources
changed in the capture cycle; the new netlist's chain order gives those sources other loaded values
with the seed of group 1. The case stays as it is, a listed miss.

``make atpg`` of the release commit stopped in its model: the tree builder made the root of the
``ring_clk`` tree an inverter pair (``clkbuf_0__00803_`` is an ``sg13g2_inv_2``), and the model
followed clocks through buffers only. Commit d2fbe4d lets a clock pass inverters and fails on a
clock pin reached inverted. On the same netlist it gave 2,405 patterns, 90.48% fault and 99.95%
test coverage, and ``atpg-check`` and ``atpg-bad`` passed.

``make handoff`` and ``handoff-check-bad`` passed in the release run: every view, both halves of
the timing models' check at the three corners, and every bad case. The target ended with exit
status 2 after 105 minutes, by the listed misses of ``check-em``, the gate-level bad case and the
stuck-at model.
