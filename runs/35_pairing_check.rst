Pairing near N/2 by the symbols, the held first frame, and the capture run's SRAMs
===================================================================================

Release 1.5 took the side of N/2 of a placement from the arrival times of the two streams' newest
symbols, held the first frame after every lone placement for a late trailing satellite, and its
gate-level capture runs failed on the SRAM read registers. Release 1.6 mends all three, and its
layout was run anew from synthesis.

Pairing near N/2
----------------

The long run ``near_half_noise`` places A or B, drawn in each of 14 rounds, 1/36 symbol below N/2 of
a 288-symbol frame at 8 dB Es/N0, and ``near_half_fraction`` does the same without noise 1/256 to
1/40 symbol below N/2. On release 1.5 both fail: the timing loops' phase jitter and the one-cycle
difference of the two sample FIFOs' pointer synchronizers move the measured arrival difference
across N/2, and the trailing satellite is combined a frame off::

   near_half_noise:    placed: DESKEW_STATUS 0x0003 (A paces), SKEW 144, expected B pacing and SKEW -144 or -143
                       BENCH FAIL: monitor: frame 10 has 82 bit errors, first at byte 26: 24, expected 31 (at 2032.677 us)
   near_half_fraction: BENCH FAIL: monitor: frame 29 has 89 bit errors, first at byte 26: 1e, expected 10 (at 5370.482 us)

No timing measurement can be exact enough at every legal noise, so the pairing is now decided by the
symbols (deskew chapter, Differences of N/2). A stream placed within three symbols of N/2 is placed
leading and has no weight until a pairing check passes: of its first 192 pairs with the other
stream whose words both carry a nonzero SNR code, at least 288 of the 384 sign bits of I and Q must
agree. On a miss it is placed again trailing and checked again, and a second miss drops it with its
error flag. The lags of a checked pairing give SKEW its side of N/2, and ``TRACK_A`` and ``TRACK_B``
show a stream only once it has weight.

Two earlier versions failed on the top-level bench:

* A check of 64 pairs over all words failed both ways for a leading satellite placed right after its
  lock, on every ``skew_half`` run (``DESKEW_STATUS`` 0x0f23, ERROR_B). Its words from before the lock
  have SNR code 0 and can carry another rotation. The check now skips them.
* The same check, over words with a nonzero code only, moved a trailing satellite 64 data symbols
  into a frame. The move's pairs without weight then fell within the decoder's 192-step mute of that
  frame's start, the frame before was cut and the check's frame sent nothing::

     monitor: frame 11 cut after 180 bytes, all correct
     BENCH FAIL: monitor: frames 12 to 12 lost (at 8862.149 us)

  With 192 pairs the move comes 192 data symbols into the frame, and only that frame ends early.

The model of the receiver chain (``model/receiver.py``) reproduced the first failure, and both changes
went into the deskew model and the RTL together, which the deskew unit cases compare cycle by cycle.

Both long runs pass now, with every round's pacing and SKEW sign right. The first placement of a
trailing satellite costs the 192 pairs of the check and the early end of that frame.

Held first frame
----------------

``both_return_a`` and ``both_return_b`` take both satellites away for 900 to 1,300 symbols with
MISS_LIMIT 1. When they return, the leading satellite is placed alone, and the trailing one about 212
symbols later with a lag of -213. Release 1.5 held that frame for the trailing satellite as after a
reset, but after a loss of both streams the decoder keeps its block position and had already sent the
frame's first bytes::

   both_return_a: BENCH FAIL: monitor: byte 10 of the frame begun at 8980.0 us came 229.1 us after byte 9, limit 150 us

The frame is now held only after the first lone placement since the reset, before any pair was
issued. After a return the frame under way ends early, and both runs pass.

Gate-level capture runs
-----------------------

On the release 1.5 netlist the capture run failed at the fast corner in all four groups, with the
read registers of the decoder's first SRAM unloading words that the reference never read. It also
failed at the slow corner (671, 218, 615 and 322 mismatches), which the release record had not
reached. The simulated read registers and the macro were clocked 46 ps apart, and sign-off's hold on
that path was +1.69 ns, so neither a hold fault nor the read delay was the cause.

``A_BIST_EN`` was. The macros' timing views leave it untimed, and it came from a scan register of the
self-test controller, which switched it about 0.14 ns after each clock edge in shift and capture. The
simulator takes the macro model's inputs on a clock delayed by the model's most negative setup limit
(0.32 ns at the fast corner, 0.96 to 0.99 ns at the slow one), so the timed model saw the new value,
ran self-test port operations that the zero-delay reference did not, and its contents diverged. A
scratch SDF that delayed ``A_BIST_EN`` by the same amount made group 3 pass at the fast corner on that
netlist, and the group failed again without it (26 mismatches). The design now holds the SRAMs'
self-test enable low in test mode, so no untimed pin of a macro switches during scan (commit
140ce0f). The SDF step also copies each SRAM's read paths onto ``A_BIST_CLK``, whose model path of 1
ns had set every read delay in place of the Liberty's 1.87 ns.

Clock tree
----------

The first layout of these changes failed sign-off's clocks check in scan shift at the slow corner::

   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.9515 ns (at most 1.5),
   u_core.u_adc_frontend.u_channel_b.integrator_q[1][18]$_DFF_PP0_/CLK at 2.103, mean 4.054; 641 of 7021 port registers over

The ADC domain takes the tester's clock from the ``core_clk`` pad through one buffer, and the tree
builder had made the core tree deeper on this placement (1,635 buffers, 1,262 on release 1.5). The
clock stage now measures the gap in shift at the slow corner and puts delay cells in front of the
ADC branch, the capture registers' trunk excepted, until the branch is at most 0.8 ns ahead of the
mean. On the next layout one cell brought the stage's estimate from 1.183 to 0.636 ns, and sign-off
read 1.008 ns.

Release record
--------------

The release run of commit a9285b8 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone, build under ``/var/cache``, layout DEF MD5 203813c51bd33bb05397655952886d95, the same as the
main build's) ended::

   PASS  gatesim      24 of 24 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2201 s
   PASS  drc          3 of 3 items passed, 2354 s
   PASS  faults       5 of 5 items passed, 1065 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS srx_chip: 32 passed; not applicable: frozen, levels

The mutation check caught 26 of 30 and 19 of 20, with ``skew_reads`` as the twelfth sign-off run.
The planted fault ``pairs_cut_on_placement`` needed its patch rebased on the new reader. The record
check compared the run with the figures of the partial ``--record`` run on the same layout (commit
3d830ef).

==============================  ==================  ==================
Figure (sign-off)               Release 1.5         Release 1.6
==============================  ==================  ==================
Setup, slow corner (ns)         +0.662              +0.494
Hold, fast corner (ns)          +0.042              +0.027
Cells at synthesis              42,419              42,427
Cell area (um2)                 922,380             917,869
Wire length (m)                 2.987               2.891
Self-test power, typical (mW)   95.91               95.83
Clock slew, typical (ps)        117.1               141.0
Port skew, shift, slow (ns)     1.443               1.008
Static drop, VDD / VSS (%)      0.755 / 0.664       0.732 / 0.656
Mutants caught (all, control)   26 / 18             26 / 19
==============================  ==================  ==================

The worst setup path now runs from the deskew reader's bank select of the read pipeline to its pair
register. The kit's extra DRC rules (``make drc-extra``) ran on the main build of the same layout and
passed, with no marker outside the kit's black boxes. CI (``.ci/run`` with an empty HOME on a clean
clone of a9285b8) passed in 828 s while the release run shared the host.
