Release notes
=============

This page gives the history of Embrune-SRX, newest release first. Each release
names its commit, its tag and the run record that signed it off: a whole ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` run on a clean clone that ended in
SIGNOFF PASS. If you use an older release, read its
known faults below, and the `README <../README.md>`__ gives the figures of the
current release.

Release 1.8
-----------

Release 1.8 is commit ef9df69, tagged ``v1.8``. The runs that signed it off are recorded in
`runs/37_unpaired_placement.rst <../runs/37_unpaired_placement.rst>`__. It places a satellite found
while the other has no SNR code (lost signal, frame lock held by the flywheel) with weight at once,
and places the other again from its own confirmed timing before the two are combined. Its layout was
run anew from synthesis, with no ECO patch or metal change.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-27, with sign-off 1.6d. It passed 32
checks, the faults check with five planted design faults, the record check and the mutation check
(26 of 30 and 19 of 20) among them. Frozen and levels had nothing to judge. The release run's layout is the main
build's (DEF MD5 39f29d38f7915b01a87e851679224f0e), and its 28 long bench runs passed.

Changes against release 1.7:

* A placement beside a stream whose newest symbol has SNR code 0 gets weight at once, on the side
  that the true difference gives (leading within the quarter symbol band), and the other stream has
  no weight or TRACK bit until its first UW with an SNR code. It is then placed again from its own
  timing, through the pairing check within the band.
* A stream whose SNR code goes while the stream placed beside it waits for its pairing check hands
  that stream the weight in the same way.
* Two long bench runs, ``near_half_blocked_a`` and ``near_half_blocked_b``, and five deskew unit
  cases.

Known faults of release 1.7, mended in 1.8: a satellite placed near N/2 beside one that had lost its
signal but kept frame lock could take the wrong side of N/2 with weight and be combined a frame apart
once the other returned, or, within the quarter symbol band, wait without weight while the other had
none, so that no byte was sent until the other returned and was checked or dropped its lock.

Release 1.7
-----------

Release 1.7 is commit a3cef20, tagged ``v1.7``. The runs that signed it off are recorded in
`runs/36_pairing_by_frames.rst <../runs/36_pairing_by_frames.rst>`__. It decides the pairing of the
two satellites near N/2 by the arrival times outside a quarter symbol of N/2 and within it by a
pairing check on the symbols in which the two candidate frames differ, and its layout was run anew
from synthesis, with no ECO patch or metal change.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-26, with sign-off 1.6d. It passed 32
checks, the faults check with five planted design faults, the record check and the mutation check
(26 of 30 and 19 of 20) among them. Frozen and levels had nothing to judge. The release run's layout
is the main build's (DEF MD5 abb3939bd0bf1fb5b78d3acda5bfdac0), and its 26 long bench runs passed.

Changes against release 1.6:

* A placement within three symbols of N/2 takes its side from the true difference, the writers'
  difference plus the arrival difference, unless that lies within a quarter symbol of N/2.
* Within the quarter symbol the stream is placed leading without weight, and the new pairing check
  compares each arriving symbol with the other stream's newest symbol at the same frame position.
  A window of 256 symbols a stream decides when one pairing disagrees in at least twice the other's
  sign bits plus 32. Frames that repeat decide nothing, and the stream then stays without weight. A
  stream found trailing is moved, with weight, 192 data symbols into a frame. The 192-pair check,
  its second check after a move and its drop with ``ERROR_A`` or ``ERROR_B`` are gone.
* The clock stage sizes the long-wire repair's clock buffers to ``sg13g2_buf_4`` at least.
* Five long bench runs with frames that repeat but for a frame number or their last 8 bytes, or at
  7 dB 0.30 to 0.45 symbol below N/2. ``fade`` places a satellite within the band twice.

Known faults of release 1.6, mended in 1.7: with frames that repeated in the first 192 data
symbols after a placement near N/2, the trailing satellite could be paired a frame off, with
wrong bytes once the frames differed, and SKEW a frame off. Release 1.6 also placed satellites 0.5
to 3 symbols from N/2 by the symbols where the arrival times had been right.

Release 1.6
-----------

Release 1.6 is commit a9285b8, tagged ``v1.6``. The runs that signed it off are recorded in
`runs/35_pairing_check.rst <../runs/35_pairing_check.rst>`__. It decides the pairing of the two
satellites near N/2 by their symbols, and its layout was run anew from synthesis, with no ECO patch
or metal change.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-26, with sign-off 1.6d. It passed 32
checks, the faults check with five planted design faults, the record check and the mutation check
(26 of 30 and 19 of 20) among them. Frozen and levels had nothing to judge. The kit's extra DRC
rules ran on a build of the same layout and found no marker outside the black boxes. Of the
project's own checks, ``check-em`` is the ``tool:`` row of ``signoff/pending``, with ``make
check-em-nodecap`` standing in.

Changes against release 1.5:

* A stream placed within three symbols of N/2 is placed leading and has no weight until a pairing
  check passes: at least 288 of the 384 sign bits of its first 192 pairs with the other stream,
  over words with a nonzero SNR code, must agree. On a miss it is placed trailing and checked again,
  and a second miss drops it with its error flag. A difference of exactly N/2 is no longer refused.
  ``TRACK_A`` and ``TRACK_B`` show a stream once it has weight, and near N/2 the lags of the checked
  pairing give ``SKEW`` its side.
* The first frame is held for a trailing satellite placed late only after the first lone placement
  since a datapath reset. After a loss of both satellites that frame ends early.
* The SRAMs' self-test enable is held low in test mode, and the gate-level SDF copies each SRAM's
  read paths onto its self-test clock.
* The clock stage delays the ADC branch behind the capture mux until scan shift sees it within 0.8
  ns of the mean clock arrival at the slow corner.
* Five long bench runs (``near_half_noise``, ``near_half_fraction``, ``both_return_a``,
  ``both_return_b``, ``skew_reads``) and a thirteenth sign-off run; ``bist`` requires the first
  frame after a datapath reset to be held whole.

Known faults of release 1.5, mended in 1.6: a skew closer to N/2 than the timing loops' jitter
could be combined a frame off, with whole frames wrong, also without noise (1/256 to 1/40 symbol
below N/2); after both satellites returned, two bytes of the first frame could leave up to 236 us
apart; the gate-level capture runs failed at both corners on the SRAM read registers.

Release 1.5
-----------

Release 1.5 is commit eb83079, tagged ``v1.5``. The runs that signed it off are recorded in
`runs/34_half_skew_sign.rst <../runs/34_half_skew_sign.rst>`__. It takes the sign of a skew near N/2
from the interpolator phase of each stream's newest symbol, and its layout was run anew from
synthesis, with the clock stage's wire repair and the ECO's general hold pass, and no metal patch.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-26, with sign-off 1.6d. It passed 32
checks, the faults check with five planted design faults, the record check and the mutation check
(26 of 30 and 18 of 20) among them. Frozen and levels had nothing to judge. Of the project's own
checks, ``check-em`` is the ``tool:`` row of ``signoff/pending``, with ``make check-em-nodecap``
standing in.

Changes against release 1.4:

* Each symbol carries the interpolator's mu of its on-time strobe through the frame synchronizer
  to the deskew reader, which keeps the arrival time of each stream's newest symbol in 1/16 cycle.
  The side of N/2 of a placement and of ``SKEW`` comes from the integer position difference plus
  the arrival difference, so no skew more than 1/1024 symbol below N/2 is refused, and a skew within
  a quarter symbol of N/2 is combined with both satellites. ``SKEW`` is rounded to the nearest
  symbol and follows the positions two cycles later.
* The clock stage buffers clock wires longer than 300 um, the ADC capture branches apart, and the
  ECO pads every endpoint that the routed repair leaves short of hold.
* Two long bench runs acquire skews 1 to 8 converter samples below N/2, and the twelfth sign-off
  run places B beside A where a stale interpolator phase would reverse the sign.
* The stuck-at model's clock polarity checks have bad cases (``make atpg-model-bad``).

Known fault of release 1.4, mended in 1.5: a skew within about a quarter symbol of N/2 could be
refused while both satellites' newest symbols came in the same core cycle, and in the deepest case
both satellites were refused and nothing was decoded.

Release 1.4
-----------

Release 1.4 is commit 98b5ac0, tagged ``v1.4``. The run that signed it off is recorded in
`runs/33_receiver_faults.rst <../runs/33_receiver_faults.rst>`__. It mends four faults of the
receiver at the pins and two ungated register groups, and its layout was run anew from synthesis,
with no ECO or metal patch.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-25, with sign-off 1.6d. It passed 32
checks, the faults check with five planted design faults, the record check and the mutation check
(26 of 30 and 18 of 20) among them. Frozen and levels had nothing to judge. The kit's extra DRC
rules ran on a build of the same layout and found no marker outside the black boxes. Of the
project's own checks, ``check-em`` still fails on Metal1 rail segments between decap cells, a
fault of sign-off's drop solver there, with ``make check-em-nodecap`` standing in. The stuck-at
model of the release commit stopped at an inverter pair in the ring clock's tree, and commit
d2fbe4d lets a clock pass it.

Changes against release 1.3:

* A datapath reset (``CTRL.DP_RESET`` or a self-test) reaches the output port at the first rising
  ``out_clk`` edge at least three core cycles after it asserts, through a synchronizer of its own,
  so the port changes only just after ``out_clk`` rises. Only ``rst_n`` clears it at once.
* A trailing satellite placed more than 32 symbols behind the one being decoded ends the frame
  under way early, and the next frame is sent whole, so two bytes of a frame never leave more than
  150 us apart.
* A skew within one symbol of N/2 is placed with the right sign, from the order of the two
  streams' newest symbols, and ``SKEW`` reads N/2 or -N/2 there.
* The decoder mutes 192 trellis steps (24 bytes) before a break instead of 96, so no slip in the
  last 59 data symbols of a frame sends a wrong byte, also with one satellite decoded alone. The
  decoded stream's latency grows by 96 steps.
* The decoder's input register and each demodulator's window symbol counter are behind clock
  gates.
* The hand-off check of the timing models compares each arc with its most demanding path, and
  allows a model 3% of the figure above sign-off's path for the flow's larger extraction.
* Global routing keeps 20% of Metal3 in reserve instead of 30%, and routes every net again where
  the incremental route after the repairs leaves an overflow.
* The interface and integration notes give the reset values of every read-only register, the lowest
  specified Es/N0 (7 dB) and several timings at the pins that were missing.

Known faults of release 1.3, mended in 1.4: the output port could change up to 59 ns after an
``out_clk`` edge after a datapath reset; a frame could stall for about the skew when the trailing
satellite was placed late (byte gaps up to 283 us, 6.2 ms at the largest skew); a skew within one
symbol of N/2 could be placed with the wrong sign, sending whole frames wrong; and a slip 57 to 59
data symbols before the end of a frame of one satellite decoded alone could send one wrong byte.

Release 1.3
-----------

Release 1.3 is commit 59e1127, tagged ``v1.3``. The run that signed it off is recorded in
`runs/32_release.rst <../runs/32_release.rst>`__. It is the base for tapeout: its layout carries
on-die decoupling and spare cells, and the ADC inputs carry only the hold delay that the routed
layout needs.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-25, with sign-off
1.6d. It passed 32 checks, the faults check with five planted design faults and
the record check among them, in both modes at the slow, typical and fast corners
and with the die-area goal. Frozen and levels had nothing to judge. The kit's
extra DRC rules ran once on the same layout and found no marker outside the
black boxes. Of the project's own checks, ``check-em`` fails on Metal1 rail
segments between decap cells, a fault of sign-off's drop solver there, and stays
listed in ``signoff/pending`` with ``make check-em-nodecap`` standing in.

Changes against release 1.2:

* The RTL, the outline, the constraints and the pad ring did not change.
* Decap cells fill the free sites, placed after the repairs at global route and before detailed
  routing, first next to the clock tree's cells, over the ACS array and in front of the SRAMs' pin
  edges: 4.48 nF between ``VDD`` and ``VSS`` (commits 9b57aa7 and aa7b811).
* A dynamic supply check (``make check-dynamic``) sets the charge of one core cycle against the
  decap cells with a 60 mV budget. The decode run stays within it on the die alone, and the
  integration notes ask the package and board for the rest of the self-test's charge (commit
  79c6d4d).
* 45 clusters of 22 spare cells, each cell tied through a tie cell of its own, stand among the
  logic of the three bands, and ``make handoff`` lists them in ``srx_chip_spares.csv``. Their
  faults cannot be tested, which lowers the stuck-at fault coverage by 2.3 points.
* The ADC inputs' scan-shift hold is padded on the extracted layout in the ECO stage instead of on
  placement parasitics after the clock tree. The hold margin at the fast corner fell from about
  0.7 ns to 0.04 to 0.09 ns, and the functional ADC capture setup at the slow corner rose from
  +1.45 to +3.63 ns in sign-off's timing.
* The sizing of the control trees against crosstalk moved from the ECO stage to the global route
  stage, and every tie pin gets a tie cell of its own beside it there (commit 0d8455c), because a
  tie cell added after the decap cells found no free site near its pin.
* The own current density check (``check-em``) fails on Metal1 rail segments between decap cells,
  whose currents in sign-off's drop solution break Kirchhoff's current law. It stays in ``make
  checks`` as a listed miss with a ``tool:`` row in ``signoff/pending``, and ``make
  check-em-nodecap`` stands in with the same layout solved without the decap cells (commit
  985df3f).
* The testbench holds the converter's 200 ppm offset for 2,500 symbols in ``adc_fast`` and
  ``adc_slow``, and the new long run ``adc_fast_long`` holds it for 16,000, which catches the fixed
  sample schedule of review item R2; sign-off plants that schedule as its fifth fault (commit
  a1cb49a, `runs/29_bench_time.rst <../runs/29_bench_time.rst>`__). The sign-off set fell from
  60.54 to 56.33 ms and met its 40 s budget in the whole run of that commit
  (`runs/30_record_run.rst <../runs/30_record_run.rst>`__).
* The README is short, and this page holds the history of the releases.

Known limits: the hand-off check of the timing models fails (the slow and typical models give
``adc_a[2]`` a setup constraint 0.9 to 1.4 ns above sign-off's path, and ``ring_cs`` 0.17 ns), and
``check-em`` fails as a fault of sign-off's drop solver at the decap cells; both are listed in
``signoff/pending``. The README (Open) has the rest.

Release 1.2
-----------

Release 1.2 is commit b532f80, tagged ``v1.2``. The run that signed it off is
recorded in `runs/28_release.rst <../runs/28_release.rst>`__.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-24, with sign-off
1.6d. It passed 32 checks, among them the faults check with four planted design
faults and the record check, in both modes (func and shift) at the slow, typical
and fast corners and with the die-area goal. Frozen and levels had nothing to
judge. Every step of the target after sign-off passed, and the target ended with
exit status 0 after 100 minutes. The kit's extra DRC rules (863 rules) ran once
on this layout and found no marker outside the black boxes.

The release builds the same layout as the whole ``--record`` run of commit
bf432b0 (`runs/27_crosstalk_record.rst <../runs/27_crosstalk_record.rst>`__):
the final DEF and the routed netlist are the same. In that run the project
checks, the six long bench runs, the gate-level simulations, the stuck-at
patterns, the hand-off views and the decode run all passed, and the target ended
with exit status 0 after 97 minutes.

Changes against release 1.1:

* The RTL did not change.
* An own crosstalk estimate (``make check-crosstalk``, commit d21f735, now part
  of ``make checks``) found six control and reset nets of the release 1.1 layout
  over 0.3 of the supply. The ECO stage now sizes the ``test_mode``, ``rst_n``
  and ``scan_en`` trees to x8 and gives each pin of a tie net over 150 um its own
  tie cell (commit bf432b0). The worst net is now at 0.269 of the supply, against
  0.342 before. Against release 1.1 the repair moved setup by +4 ps and the cell
  area by +2.6%, and drop and current density by less than 0.1 point.
* Sign-off's faults check plants four known design faults in every whole run,
  and the bench must catch each of them (commits 0474ba3 and f597a2b).
* The testbench lost its ``resets`` run, whose resets the other runs make, and
  shortened the cases of ``fifo_resets`` (commit 4397329,
  `runs/25_bench_time.rst <../runs/25_bench_time.rst>`__). The sign-off set now
  has eleven runs.
* The long run ``replace_pairs`` places a stream again while the pairs without
  weight after the loss of the last stream are still going out (commit f597a2b).
* The decode run takes its power window from the edges that the workload run
  prints (commit fc73c05). It gave 31.847 mW on the release 1.1 layout, as
  before.
* The hand-off check compares every port arc of the timing models at each corner
  on sign-off's parasitics, 62 arcs a corner (commit 403b8f3).
* The stuck-at pattern set has 2,406 patterns on this layout (2,380 on the layout
  of release 1.1), with the same coverage.

Known limits: the converter offset runs of its testbench held their offset for
6,000 symbols, which do not catch the fixed sample schedule of review item R2
(`runs/29_bench_time.rst <../runs/29_bench_time.rst>`__). The bench check read
44 s against its 40 s budget, the one row of ``signoff/pending`` at the release.
Both were addressed in release 1.3.

Release 1.1
-----------

Release 1.1 is commit 5e5766c, tagged ``v1.1``. The run that signed it off is
recorded in `runs/24_release.rst <../runs/24_release.rst>`__.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-24, with sign-off
1.6d. It passed 31 checks, and frozen, levels and faults had nothing to judge.
The project's own checks, the five long bench runs, the gate-level simulations,
the stuck-at patterns and their simulation, the hand-off views and the decode run
passed, and the target ended with exit status 0 after 92 minutes. The release
builds the same layout as the whole ``--record`` run of commit cdb6fcd
(`runs/22_record_run.rst <../runs/22_record_run.rst>`__), so the kit's extra DRC
rules stand as run on that layout, with no marker
(`runs/19_extra_drc.rst <../runs/19_extra_drc.rst>`__).

Changes against release 1.0:

* The deskew reader sends 170 pairs without weight when its last tracked stream
  drops (commit 50860b6). This fixes the held tail of release 1.0.
* The interface states, and the bench monitor checks, that the bytes of one frame
  leave at most 150 us apart (commit 19c0d2b).
* ``fifo_resets`` checks that no wrong frame is accepted after a front-end reset,
  and the long run ``fifo_resets_miss1`` runs the resets with MISS_LIMIT 1 (commit
  3e2e298).
* The testbench runs about 11% faster (commits fb8b2b8 and 243acd4). Its twelve
  runs passed (bench 17 of 17, gate-level bench 24 of 24).
* The stuck-at pattern set of the scan chains (``make atpg``, commit 03ad5ac)
  reaches 93.25% fault and 99.93% test coverage with 2,380 patterns
  (`runs/23_atpg.rst <../runs/23_atpg.rst>`__).
* The slow carrier acquisition after one chip reset of ``resets_min`` with seed 21
  is explained and listed (commits eb645a4 and bcd4322).
* The layout moved with the RTL change: 40,919 cells at synthesis (41,170 in
  release 1.0) and setup slack +0.719 ns at the slow corner (+0.773 ns).

Known faults: crosstalk was not checked. The own estimate added after the release
found six control and reset nets of this layout over 0.3 of the supply, the worst
a ``test_mode`` net into the decoder's clock gates at 0.342. Release 1.2 repairs
them. The bench check read 48 s against its 40 s budget.

Release 1.0
-----------

Release 1.0 is commit 3aba9f5, tagged ``v1.0``. The run that signed it off is
recorded in `runs/20_release.rst <../runs/20_release.rst>`__.

Sign-off gave SIGNOFF PASS under the release bars on 2026-12-24, with sign-off
1.6d. It passed 31 checks, and frozen, levels and faults had nothing to judge.
Every step after sign-off passed, and the target ended with exit status 0 after
83 minutes. The kit's extra DRC rules ran once on the same layout and found no
marker. A first release run, of commit 619de89, failed only the record check:
it counted 284 excepted endpoints where the record held the 286 of the earlier
layout. Commit 3aba9f5 records the new figures, and the second run passed.

Release 1.0 is the first release. Against the signed-off closure run of commit
aa4891a it carries the deskew reader's step past a unique word (commit 766c27c),
so that a late slip of the trailing satellite no longer leaves a frame withheld or
wrong. This moved the placement: setup slack at the slow corner fell from +1.049
to +0.773 ns. The RTL changed after its freeze at commit b003d3b for the decoder's
clock gates, for the slip correction near a frame's end and for this step; release
1.1 changed it once more (commit 50860b6). The outline did not change.

Known faults: a bench probe after the release found that with ``SYNC_CONFIG``
MISS_LIMIT at 1 a front-end reset could leave the tail of the interrupted frame in
the decoder, to be sent about 650 us later with wrong bits. Release 1.1 fixes it
(commit 50860b6). Release 1.0 also had no crosstalk check and no stuck-at pattern
set. Use release 1.2 instead.
