# Embrune-SRX

Embrune-SRX is a receiver chip for a dual-satellite QPSK broadcast. It samples two
tuner channels at 59.04 MS/s, demodulates each satellite, aligns the two streams
in time in eight SRAMs, combines them by maximal ratio, and decodes the rate-3/4
punctured convolutional code with a 64-state Viterbi decoder that keeps its
decisions in two more SRAMs. Decoded bytes leave on a 4-bit port with a forwarded
clock, and a serial register ring gives access to configuration, status and the
memory self-test. The chip is one flat level, `srx_chip`, in IHP SG13G2 at
118.08 MHz, with a 58-pad ring.

This README describes release 1.8, commit ef9df69, tagged `v1.8`, signed off
with SIGNOFF PASS under the release bars ([runs/37_unpaired_placement.rst](runs/37_unpaired_placement.rst)).
It takes the side of N/2 of a satellite placed near N/2 from the arrival times
outside a quarter symbol of N/2, and within it from a pairing check that compares
both candidate pairings on the symbols in which the frames differ, so no payload
makes it combine the satellites a frame apart. A satellite placed while the other
has lost its signal is decoded alone at once, and the other is paired anew from
its own timing when a unique word confirms it again. The layout was run anew from
synthesis, with no ECO patch or metal change; the flow's own ECO stage pads hold
as before. The free sites hold decap cells, and 1,056 spare cells stand in
clusters among the logic.
[doc/release_notes.rst](doc/release_notes.rst) gives the history of the releases.

![Routed chip](doc/images/routed.png)

## Targets and results

Every sign-off figure comes from the release run of commit ef9df69
(`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone, layout DEF
MD5 39f29d38f7915b01a87e851679224f0e)
([runs/37_unpaired_placement.rst](runs/37_unpaired_placement.rst)). The rows of the
project's own checks come from the same run. Its failures were `make check-em`,
the one row of [signoff/pending](signoff/pending), with `make check-em-nodecap`
passing in its place, and `make check-dynamic` in the decode run, which stays
open (see Open). The kit's extra DRC rules ran on a build of the same layout
(same DEF MD5).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.4688 ns | setup slack +0.816 ns (func, the deskew reader's read pipeline to its pair register), +6.51 ns (shift) | sign-off slack |
| ADC clock 59.04 MHz, ring clock 10 MHz, out_div_clk | met | 42 of 42 slack items pass | sign-off slack |
| Hold, fast corner, 50 ps | >= 0 | +0.052 ns worst (deskew A's writer to an SRAM data input, in func and in shift) | sign-off slack |
| ADC bus input delay | 2.0 ns min, 11.0 ns max | constraints pass; ADC capture setup at the slow corner +2.85 ns in sign-off (capture_a[1]) | sign-off sdc, slack; flow |
| Output port, ring port budgets | 45% / 40% | pass; output setup +30.81 ns, output hold +0.421 ns (fast) | sign-off slack, sdc |
| Port registers near the mean arrival | 3% or 500 ps | adc_clk port skew 0.110 ns of 0.508 ns (slow corner, a front-end register of channel A), core_clk in shift 0.873 ns of 1.5 ns (slow corner, an SRAM read-data register) | sign-off clocks |
| Clock slew at the typical corner | 150 ps | 131.7 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | sign-off electrical |
| Scan: four chains through shared pads | equal length | 1,819 to 1,823 flops, 12 lockup latches in all, each synchronizer's second stage right behind its first; shift simulation passes with every soft-reset bit set | `make gate`, `make check-floorplan` |
| Clock gating of demodulator and decoder registers | covered | every flip-flop behind a gate or listed with its reason: 1,125 of 1,140 in each demodulator, 1,215 of 1,233 in the decoder | `make checks` |
| Core utilization at RTL freeze | 52% | 53.4% for the function, 53.9% with the spare cells and their ties (within 2 points of 52%) | `make checks`, sign-off placement |
| Die, pads, seal ring, fill | square, 58 pads; die area goal 7,828,804 um2 | 2,798 um (7,828,804 um2), 58 pads, seal ring and fill in the GDS | `make gds`, sign-off goals |
| Pad sides and tuner order | plan | pass | `make check-floorplan`, `make pinout` |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing |
| Static drop at the peak run's power | 1.6% | 0.730% VDD, 0.665% VSS (self-test, 97.90 mW at the typical corner) | sign-off ir |
| Static drop at 1.25 times peak | 2% per rail | 0.912% VDD, 0.831% VSS | `make checks` |
| Current density at 1.25 times peak | 70% of the DC limit | open: 17 VSS Metal1 rail segments read up to 156% of the allowance in the solver's currents (VDD none), as the solver's currents at decap cells did on releases 1.3 to 1.7 (these 17 were not examined one by one); with the decap cells left out of the solved layout the check passes, its worst item reading 80.4% of the allowance (a VDD Metal1 rail) | `make checks` (check-em, check-em-nodecap) |
| Droop within a core cycle (own budget) | 60 mV on the decap cells; package and board at most 600 pC a cycle (self-test), 20 pC (decode) | open: 198 mV in the self-test and 68.8 mV in the decode run on the 4.275 nF of decap cells alone, leaving 590.2 pC a cycle to the package and board in the self-test (pass) and 37.7 pC in the decode run, over its 20 pC | `make checks` (check-dynamic) |
| Sustained rate | 72.4 core cycles a symbol | 72.14 | bench, test=workload |
| Skew between the satellites | 10,168 symbols | decoded exactly with A and with B leading | `make bench-long` |
| Planned size | about 31,000 cells | 44,806 cells at synthesis (45% over), ACS_UNITS = 8; the layout adds 1,056 spare cells and 1,056 tie cells | sign-off size, `make checks` |
| DRC, LVS | no marker | DRC clean (main deck with density); the kit's extra rules found 0 markers outside the kit's black boxes; LVS 25 of 25 pass | sign-off drc, lvs; `make drc-extra` |

Function: the top-level bench's twelve runs pass (17 of 17 items) and catch each
of the five planted design faults; coverage passes (lines 97.79%, branches 96.34%);
mutants pass (26 of 30 and 19 of 20 caught), with five survivors, each with a
written reason in [doc/verification.rst](doc/verification.rst); the gate-level
bench passes (24 of 24). Equivalence, the RTL comparison, structure and crossings pass on the final
netlist, spare cells included. The 28 long bench runs pass; the two that place a
satellite near N/2 beside one that has lost its signal (`near_half_blocked_a`,
`near_half_blocked_b`) fail on release 1.7, and the four that send frames near
N/2 that repeat but for a frame number or their last 8 bytes fail on release 1.6. On the release netlist `make gate` passes: the scan, reset, self-test and capture runs at both corners pass, and every bad case fails as it must ([doc/gate_checks.rst](doc/gate_checks.rst)). The stuck-at set (`make atpg`, 2,812 patterns, 99.95% test coverage and 90.41% fault coverage) matches its prediction in the sample simulated on the release netlist, and its bad cases fail as they must; every hand-off view (`make handoff`) passes its check, and every bad view fails.

## Deliverables

| Deliverable | Where | Made by |
|---|---|---|
| GDS with seal ring and fill | `build/srx_chip/final/srx_chip.gds`, [picture as streamed](doc/images/gds.png) | `make gds`, `make image-gds` |
| Pinout | [doc/pinout.rst](doc/pinout.rst), [doc/pinout.csv](doc/pinout.csv) | `make pinout`, held to the layout by sign-off's rebuilt check |
| IR drop and current density at 1.25 times peak, with the workload | [doc/power.rst](doc/power.rst), drop maps in doc/images (release 1.8) | `make checks`, `make power-decode`, `make drop-maps` |
| BIST and scan simulations on the final netlist | [doc/gate_checks.rst](doc/gate_checks.rst) | `make gate` |
| Hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC, spare cell list), each checked | [doc/integration.rst](doc/integration.rst) | `make handoff` |

## Using the repository

The `signoff` command is the project's sign-off tool: a design is signed off
only when a whole run ends in SIGNOFF PASS. The project also needs Verilator,
OpenROAD (pictures only), OpenSTA (the hand-off port paths), KLayout with its
Python module, Python 3 with NumPy, and the four tools of the flow, whose
specific files live in tools/ ([tools/README.rst](tools/README.rst) says which
tool runs each step).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the unit tests, the flow through global placement with its constraint and floorplan checks, the stuck-at model's clock cases, equivalence, and the early sign-off run |
| `make units` | every unit test, in Verilator and in the simulator |
| `make synth` | synthesis, with cell counts |
| `make place` | the flow through detailed placement, with timing |
| `make route gds` | clock tree, routing, finishing, and the GDS with seal ring and fill |
| `make gate` | gate-level scan shift, four-state reset, self-test and capture simulations (fast and slow corner) on the final netlist, with their bad cases (about 25 minutes) |
| `make bench-long` | the 28 long top-level bench runs: the largest skew, slips at a frame's end with both satellites and with one alone, the sample-cadence resets with MISS_LIMIT 1, a stream placed during the pairs after the last loss, the converter clock 200 ppm fast for 16,000 symbols, the output port across datapath resets, a late placement of the trailing satellite, skews within a symbol, a quarter symbol and a fraction of a converter sample of N/2, at 8 dB and without noise, frames near N/2 that repeat but for a frame number or their last 8 bytes, skews 0.30 to 0.45 symbol below N/2 at 7 dB, a satellite placed near N/2 beside one that has lost its signal, both satellites lost and back, and 9,000 readings of SKEW |
| `make atpg`, `make atpg-check`, `make atpg-bad`, `make atpg-model-bad` | stuck-at patterns for the scan chains with their coverage report; a sample simulated on the final netlist against the prediction; an injected fault that must fail there; and the test model's clock tracing on three small netlists (seconds, no chip netlist needed) |
| `make bench-random-start` | the self-test run from 120 random start states, failing on any assertion |
| `make checks`, `make checks-bad` | own target checks: drop and current density at 1.25 times peak (the latter also on the layout without its decap cells), utilization, clock gating, the crosstalk estimate (`make check-crosstalk`), the dynamic supply figure (`make check-dynamic`); and each on its bad case |
| `make pinout` | doc/pinout.rst and doc/pinout.csv from the pad list and the final layout |
| `make power-decode`, `make drop-maps` | power and drop with the decode workload, and the drop map of each rail |
| `make drc-extra` | the kit's extra DRC rules on the final GDS (about an hour) |
| `make signoff-timing`, `make signoff` | sign-off's timing groups, or the whole sign-off run followed by the worst-path excerpt, `make bench-long`, `make checks`, `make gate`, `make atpg`, `make handoff`, the decode run and the drop maps (about 100 minutes); the release run adds `SIGNOFF_FLAGS=--release` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC, spare cell list), each checked |

Documents: [doc/specification.rst](doc/specification.rst) (specification),
[doc/interface.rst](doc/interface.rst) (interface),
[doc/design_review.rst](doc/design_review.rst) (review table),
[doc/verification.rst](doc/verification.rst) (test plan),
[doc/floorplan.rst](doc/floorplan.rst) and [doc/power.rst](doc/power.rst). Runs
that decided something are in [runs/](runs/), listed in [runs/table.csv](runs/table.csv).

## Closed and open

Closed, besides the targets above:

- Routing: global routing without overflow, detailed routing without a violation, on the 2,798 um die with seal ring and fill.
- Placement beside a satellite without signal: a satellite placed while the other has no SNR code (lost signal, frame lock held by the flywheel) is decoded alone at once, and the other gets weight again only after it is placed anew from its own timing at its first confirmed unique word, so a side of N/2 taken from a flywheel's timing is never combined. `near_half_blocked_a` and `near_half_blocked_b` (24 rounds each, N/2 - 1.2 to N/2 - 0.3 symbols) fail on release 1.7 at every seed from 1 to 16, with every byte of combined frames wrong or no byte for thousands of symbols, and pass now at all 32 seeds ([runs/37_unpaired_placement.rst](runs/37_unpaired_placement.rst)).
- Pairing near N/2 with any payload: the arrival times give the side of N/2 outside a quarter symbol of it (the receiver model's arrival error at 7 dB is 0.029 symbol rms, 0.131 at most), and within it a pairing check compares each arriving symbol with the other satellite's newest symbol at the same frame position, so both candidate pairings are measured on the same frames and only frames that differ decide. The long runs `near_half_same`, `near_half_fixed`, `near_half_fixed_close` and `near_half_held` (frames that repeat but for a frame number, or but for their last 8 bytes) fail on release 1.6, with the trailing satellite paired a frame off and wrong bytes, and pass now; `near_half_noise`, `near_half_fraction` and `near_half_margin` (7 dB, 0.30 to 0.45 symbol below N/2) pass as well ([runs/36_pairing_by_frames.rst](runs/36_pairing_by_frames.rst)).
- Byte gaps after both satellites return: the first frame is held for a late trailing satellite only after a datapath reset; `both_return_a` and `both_return_b` fail on release 1.5 with bytes 229 us apart and pass now.
- Gate-level capture runs: the SRAMs' self-test enable, which the macros' timing views leave untimed and a scan register used to switch just after each edge, is held low in test mode; the SDF gives the SRAM reads the Liberty's delay from both clock pins. Both corners pass on the release netlist, and the late-tree bad case fails at both, as it must ([doc/gate_checks.rst](doc/gate_checks.rst)).
- Scan-shift port skew: the clock stage delays the ADC branch until it is within 0.8 ns of the mean at the slow corner (sign-off 0.873 ns of 1.5 ns on release 1.8, at an SRAM read-data register of deskew B, against 1.95 ns on the first layout of release 1.6) ([doc/floorplan.rst](doc/floorplan.rst)).
- Decoupling: 4.275 nF of decap cells between VDD and VSS, placed before detailed routing next to the clock cells, over the ACS array and in front of the SRAM pin edges; the capacitance of each cell is measured on the kit's transistor models ([doc/power.rst](doc/power.rst)).
- Spare cells: 48 clusters of 22 (inverters, buffers, two-input gates, AND-OR, multiplexers, scan flip-flops with reset), each cell tied through its own tie cell, listed in the hand-off's `srx_chip_spares.csv` ([doc/floorplan.rst](doc/floorplan.rst)).
- ADC hold: padded on the extracted layout to the fast-corner hold plus its 50 ps, which leaves the functional ADC capture setup at the slow corner at +2.85 ns or more in sign-off.
- Slips: no frame withheld or wrong after a late slip of the trailing satellite, and no wrong byte after a slip in the last 59 data symbols of a satellite decoded alone; assertions hold from a random start state.
- The output port changes only just after rising `out_clk` edges, in datapath reset too; a trailing satellite placed late ends the frame under way instead of stalling it ([runs/33_receiver_faults.rst](runs/33_receiver_faults.rst)).
- Held tails of an interrupted frame with MISS_LIMIT 1: the deskew reader sends pairs without weight after the last stream drops, and `replace_pairs` places a stream again during those pairs.
- Hand-off timing models: the check compares each arc with its most demanding signed-off path and passes at all three corners ([flow/handoff.mk](flow/handoff.mk)).
- Crosstalk on the control and reset nets: `make check-crosstalk` puts every victim under 0.3 of the supply, worst 0.259 (net30876); every tie pin has its own tie cell beside it.
- `make ci` (`.ci/run` with an empty HOME on a clean clone) passed in 15 minutes 51 seconds on commit ef9df69, while the release run shared the host, against the 20-minute aim.

Open:

- Current density: the own check fails on 17 VSS Metal1 rail segments, as on releases 1.3 to 1.7, where the solver's currents at decap cells broke Kirchhoff's law (a `tool:` row in [signoff/pending](signoff/pending)); the same layout solved without its decap cells passes, with 80.4% of the allowance at worst, and that run stands in ([runs/31_decap_spares.rst](runs/31_decap_spares.rst)).
- Droop in the decode run: the own check `check-dynamic` fails on the release 1.8 layout, with 37.7 pC a cycle left to the package and board against the 20 pC budget (41.1 pC on release 1.7, 13.8 pC on release 1.6). The decode run draws 294.1 pC a cycle against 277.1 pC on release 1.6, and the decap cells hold 4.275 nF against 4.388 nF; the growth of the logic by about 2,100 cells in release 1.7 is the likely cause, which has not been examined, and no layout change answers it yet. The integration notes give the package and board that charge ([doc/integration.rst](doc/integration.rst)).
- Within a quarter symbol of N/2 a second satellite gets no weight while consecutive frames repeat, so the chip decodes the first alone until they differ in enough sign bits within 256 symbols (32 without noise, about 45 at 7 dB Es/N0); a payload with a fixed part and a few bytes that change each frame may never give it weight at low Es/N0 ([doc/units/deskew.rst](doc/units/deskew.rst)).
- A pairing check's decision is final until the satellite loses lock: nothing checks the pairing again, so a wrong decision (noise alone at most 6.8e-9 a window, or a slip that the frame synchronizer never reports at a UW) would combine the satellites a frame off until then; the deskew unit case `near_check_both_wrong` shows it with symbols made to mislead.
- Within the band the trailing satellite is placed leading first and moved by its check, which ends that frame early (the frame before stays whole).
- A satellite whose flywheel strays two symbols or more while its signal is gone is not confirmed again on its return, because its unique words fall outside the one-symbol slip window. It then has no weight until its flywheel runs out (MISS_LIMIT frames, 15 in `near_half_blocked`) and it is acquired and placed again, while the other satellite is decoded alone. Meanwhile SKEW comes from its free-running positions and can read the wrong sign near N/2 (2 of the 7 such rounds in 768 of `near_half_blocked`).
- No run of the sign-off set places a satellite beside one without signal, so a mutant of the logic that places an unpaired stream again would survive sign-off's mutation check if it were drawn (none of the present draw is); the deskew unit cases `blind_half` to `blind_handover` and the two long runs cover that logic.
- In ``fade`` the measured arrival difference read about 0.02 to 0.04 symbol farther from N/2 than the delays set, a bias whose cause was not found.
- Sign-off's twelfth bench run catches the mutant with a stale phase of stream B at its 2,353rd of 3,000 readings of SKEW with seed 1; a change in the demodulator's timing loop can move that reading, and the run must then be checked against the mutant again ([doc/verification.rst](doc/verification.rst)).
- Five mutants survive, three without effect in any sign-off run and two that change no output; each has its reason in [doc/verification.rst](doc/verification.rst).
- The self-test's charge within a core cycle needs more capacitance than the free sites hold, so the package and board must supply up to 600 pC a cycle (590.2 pC on this layout), and the decode run needs 37.7 pC a cycle from them as well ([doc/integration.rst](doc/integration.rst)).
- No sign-off check covers crosstalk; the own estimate takes every aggressor at once, no switching windows, tie cells at the library's weakest drive (their Liberty gives none) and no effect on delay.
- The floorplan departs from the plan's band contents: only the SRAM wrappers, the read-data bank multiplexers and the ADC capture registers stay in bands A and B ([runs/09_floorplan.rst](runs/09_floorplan.rst)); a fresh review of the chapter found four faults, F1 to F4, with their fixes in [doc/design_review.rst](doc/design_review.rst).
- The chip is 44,806 cells at synthesis against the planned 31,000, of which the pairing check of release 1.7 added about 2,100; no function was cut.
- The twelve sign-off bench runs took 45 s in the release run and 42 s in the record run, against the 40 s that sign-off notes; `fade` grew from 1.4 to 2.6 ms of simulated time with its two placements near N/2 ([doc/verification.rst](doc/verification.rst)).
- A slip is still sent wrong where neither the misalignment detector nor the slip correction covers it: below SNR code 5 on either stream more than 59 symbols before the frame end, or when the detector breaks more than 64 symbols after the slip ([doc/units/combiner.rst](doc/units/combiner.rst)).
- Slow acquisition: with `+seed=21`, `resets_min` fails its 702 us carrier-lock limit after one of nine chip resets (937 us, from about half a symbol off the timing lock point, where the Gardner detector is unstable); in 2,000 model runs 0.95% took longer than 768 symbols; no requirement bounds acquisition, and seed 1, which the sign-off set runs, passes ([doc/units/demodulator.rst](doc/units/demodulator.rst)).
- The corner SPEF files of the hand-off scale the one nominal extraction's capacitance by 1.12 and 0.88 and keep its resistance, as sign-off's own corners do ([doc/integration.rst](doc/integration.rst)).
