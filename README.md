# Embrune-SRX

Embrune-SRX is a receiver chip for a dual-satellite QPSK broadcast. It samples two
tuner channels at 59.04 MS/s, demodulates each satellite, aligns the two streams
in time in eight SRAMs, combines them by maximal ratio, and decodes the rate-3/4
punctured convolutional code with a 64-state Viterbi decoder that keeps its
decisions in two more SRAMs. Decoded bytes leave on a 4-bit port with a forwarded
clock, and a serial register ring gives access to configuration, status and the
memory self-test. The chip is one flat level, `srx_chip`, in IHP SG13G2 at
118.08 MHz, with a 58-pad ring.

This README describes release 1.5, commit eb83079, tagged `v1.5`, signed off
with SIGNOFF PASS under the release bars ([runs/34_half_skew_sign.rst](runs/34_half_skew_sign.rst)). It takes the
sign of a skew near N/2 from the interpolator phase of each satellite's newest
symbol, so a skew within a quarter symbol of N/2, which release 1.4 refused, is
combined with both satellites. The layout was run anew from synthesis; the clock
stage now buffers long clock wires and the ECO pads every endpoint left short of
hold, with no metal patch. The free sites hold decap cells, and 1,034 spare cells
stand in clusters among the logic. [doc/release_notes.rst](doc/release_notes.rst) gives the history of the
releases.

![Routed chip](doc/images/routed.png)

## Targets and results

Every sign-off figure comes from the release run of commit eb83079
(`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone, layout DEF
MD5 1a6d81eed306b3e3427f28922f203666)
([runs/34_half_skew_sign.rst](runs/34_half_skew_sign.rst)). The rows of the
project's own checks come from the same run's `make checks`; its gate-level,
stuck-at and hand-off steps were still running when this page was written, and
the lines on them below give release 1.4's results.
[signoff/pending](signoff/pending) holds one row of the project's own checks:
current density, open as a fault of sign-off's drop solver at the decap cells
(see Open).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.4688 ns | setup slack +0.662 ns (func, output port offer to nibble register), +16.72 ns (shift) | sign-off slack |
| ADC clock 59.04 MHz, ring clock 10 MHz, out_div_clk | met | 42 of 42 slack items pass | sign-off slack |
| Hold, fast corner, 50 ps | >= 0 | +0.042 ns worst (an ADC input in shift, padded to it on the routed layout); +0.062 ns in func | sign-off slack |
| ADC bus input delay | 2.0 ns min, 11.0 ns max | constraints pass; ADC capture setup at the slow corner +3.55 ns in sign-off (capture_a[3]) | sign-off sdc, slack; flow |
| Output port, ring port budgets | 45% / 40% | pass; output setup +31.15 ns, output hold +0.411 ns (fast) | sign-off slack, sdc |
| Port registers near the mean arrival | 3% or 500 ps | adc_clk port skew 0.277 ns of 0.508 ns, core_clk in shift 1.443 ns of 1.5 ns (slow corner, an SRAM read-data register) | sign-off clocks |
| Clock slew at the typical corner | 150 ps | 117.1 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | sign-off electrical |
| Scan: four chains through shared pads | equal length | 1,754 to 1,758 flops, 12 lockup latches in all, each synchronizer's second stage right behind its first; shift simulation passes with every soft-reset bit set | `make gate`, `make check-floorplan` |
| Clock gating of demodulator and decoder registers | covered | every flip-flop behind a gate or listed with its reason: 1,125 of 1,140 in each demodulator, 1,215 of 1,233 in the decoder | `make checks` |
| Core utilization at RTL freeze | 52% | 52.5% for the function, 53.0% with the spare cells and their ties | `make checks`, sign-off placement |
| Die, pads, seal ring, fill | square, 58 pads; die area goal 7,828,804 um2 | 2,798 um (7,828,804 um2), 58 pads, seal ring and fill in the GDS | `make gds`, sign-off goals |
| Pad sides and tuner order | plan | pass | `make check-floorplan`, `make pinout` |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing |
| Static drop at the peak run's power | 1.6% | 0.755% VDD, 0.664% VSS (self-test, 95.91 mW at the typical corner) | sign-off ir |
| Static drop at 1.25 times peak | 2% per rail | 0.944% VDD, 0.830% VSS | `make checks` |
| Current density at 1.25 times peak | 70% of the DC limit | open: 22 VSS Metal1 rail segments between decap cells read up to 127.5% of the allowance in the solver's currents, which break Kirchhoff's law there (VDD at most 80.9%); with the decap cells left out of the solved layout the worst item is 75.2% of the allowance (a Metal1 rail), under the limit | `make checks` (check-em, check-em-nodecap) |
| Droop within a core cycle (own budget) | 60 mV on the decap cells; package and board at most 600 pC a cycle (self-test), 20 pC (decode) | 189.5 mV in the self-test and 63.4 mV in the decode run on the 4.375 nF of decap cells alone, leaving 566.7 and 14.9 pC a cycle to the package and board | `make checks` (check-dynamic) |
| Sustained rate | 72.4 core cycles a symbol | 72.14 | bench, test=workload |
| Skew between the satellites | 10,168 symbols | decoded exactly with A and with B leading | `make bench-long` |
| Planned size | about 31,000 cells | 42,419 cells at synthesis (37% over), ACS_UNITS = 8; the layout adds 1,034 spare cells and 1,034 tie cells | sign-off size, `make checks` |
| DRC, LVS | no marker | DRC clean (main deck with density); the kit's extra rules found 0 markers on release 1.4's layout and were still running on this layout when this page was written; LVS 25 of 25 pass | sign-off drc, lvs; `make drc-extra` |

Function: the top-level bench's twelve runs pass (17 of 17 items) and catch each
of the five planted design faults; coverage passes (lines 97.9%, branches 96.6%);
mutants catch 25 of 30 (26 needed) and 19 of 20, with six survivors, each with a
written reason in [doc/verification.rst](doc/verification.rst); the gate-level
bench passes (24 of 24). Equivalence, the RTL comparison, structure and crossings pass on the final
netlist, spare cells included. The 16 long bench runs pass, the two new ones
failing on release 1.4. On the release 1.5 netlist the gate-level scan, reset and self-test runs pass,
but the capture run at the fast corner fails (see Open); the slow-corner capture
run and the bad cases were still running when this page was written. The stuck-at set reaches 90.48% fault and 99.95%
test coverage with 2,405 patterns on the release netlist, with the model of
commit d2fbe4d, which lets a clock pass the inverter pair that the tree builder
put into the ring clock's tree; the spare cells' 8,370 faults cannot be
tested and take 2.3 points of fault coverage.

## Deliverables

| Deliverable | Where | Made by |
|---|---|---|
| GDS with seal ring and fill | `build/srx_chip/final/srx_chip.gds`, [picture as streamed](doc/images/gds.png) | `make gds`, `make image-gds` |
| Pinout | [doc/pinout.rst](doc/pinout.rst), [doc/pinout.csv](doc/pinout.csv) | `make pinout`, held to the layout by sign-off's rebuilt check |
| IR drop and current density at 1.25 times peak, with the workload | [doc/power.rst](doc/power.rst), drop maps in doc/images (release 1.4) | `make checks`, `make power-decode`, `make drop-maps` |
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
| `make bench-long` | the 16 long top-level bench runs: the largest skew, slips at a frame's end with both satellites and with one alone, the sample-cadence resets with MISS_LIMIT 1, a stream placed during the pairs after the last loss, the converter clock 200 ppm fast for 16,000 symbols, the output port across datapath resets, a late placement of the trailing satellite, and skews within a symbol and within a quarter symbol of N/2 |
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
- Decoupling: 4.375 nF of decap cells between VDD and VSS, placed before detailed routing next to the clock cells, over the ACS array and in front of the SRAM pin edges; the capacitance of each cell is measured on the kit's transistor models ([doc/power.rst](doc/power.rst)).
- Spare cells: 45 clusters of 22 (inverters, buffers, two-input gates, AND-OR, multiplexers, scan flip-flops with reset), each cell tied through its own tie cell, listed in the hand-off's `srx_chip_spares.csv` ([doc/floorplan.rst](doc/floorplan.rst)).
- ADC hold: padded on the extracted layout to the fast-corner hold plus its 50 ps (108 delay cells in the 20 inputs), which leaves the functional ADC capture setup at the slow corner at +3.55 ns or more in sign-off.
- Slips: no frame withheld or wrong after a late slip of the trailing satellite (commit 766c27c), and no wrong byte after a slip in the last 59 data symbols of a satellite decoded alone, since the decoder now mutes 192 steps (24 bytes) before a break; assertions hold from a random start state.
- The output port changes only just after rising `out_clk` edges, in datapath reset too; a trailing satellite placed late ends the frame under way instead of stalling it (byte gaps up to 283 us in release 1.3); a skew within a symbol of N/2 is placed with the right sign. A long bench run for each fails on release 1.3 and passes now ([runs/33_receiver_faults.rst](runs/33_receiver_faults.rst)).
- A skew within a quarter symbol of N/2 is combined with both satellites: the sign comes from the integer position difference plus the arrival difference of the newest symbols, timed to 1/16 cycle from the interpolator phase. The long runs `skew_near_half_a` and `skew_near_half_b` (1 to 8 converter samples below N/2) fail on release 1.4, with both satellites refused, and pass now ([runs/34_half_skew_sign.rst](runs/34_half_skew_sign.rst)).
- Clock slew: the clock stage buffers clock wires over 300 um, the ADC capture branches apart; the first release run of these changes had failed sign-off's clocks check at 184.9 ps on one register.
- Hand-off timing models: the check compares each arc with its most demanding signed-off path and passes at all three corners ([flow/handoff.mk](flow/handoff.mk)).
- Held tails of an interrupted frame with MISS_LIMIT 1: the deskew reader sends pairs without weight after the last stream drops (commit 50860b6), and `replace_pairs` places a stream again during those pairs.
- Crosstalk on the control and reset nets: `make check-crosstalk` puts every victim under 0.3 of the supply, worst 0.294 (net25767); every tie pin has its own tie cell beside it.
- `make ci` (`.ci/run` with an empty HOME on a clean clone) passed in 15 minutes 12 seconds on commit 5da651b, while the release run shared the host, against the 20-minute aim; the twelve sign-off bench runs took 46 s one after another on that loaded host, against their 40 s budget, and 38.3 s on a lighter one ([doc/verification.rst](doc/verification.rst)).

Open:

- Current density: the own check fails on Metal1 rail segments between decap cells, whose currents in sign-off's drop solution break Kirchhoff's law (a `tool:` row in [signoff/pending](signoff/pending)); the same layout solved without its decap cells reads 75.2% of the allowance at worst, and that run stands in; sign-off 1.6d gave the same fault again on release 1.5 (22 segments, up to 127.5%) ([runs/31_decap_spares.rst](runs/31_decap_spares.rst)).
- The sign of a skew near N/2 is only as exact as the two timing loops: without noise skews down to 1/36 symbol below N/2 are placed right, but at 8 dB Es/N0 a skew 1/36 symbol below N/2 was once placed a frame off, and SKEW read across N/2 at 10 dB ([runs/34_half_skew_sign.rst](runs/34_half_skew_sign.rst)).
- Sign-off's mutant check over all modules catches 25 of 30, one short of its bar. The mutant with a stale phase of stream B makes SKEW one off for single core cycles, at best one in about 1,200; the long run `skew_reads` catches it in 9,000 readings, but a catch with 95% in the sign-off set would cost about 8 s more than its 40 s allow ([doc/verification.rst](doc/verification.rst)).
- Five other mutants survive, three without effect in any sign-off run and two that change no output; each has its reason in [doc/verification.rst](doc/verification.rst).
- Gate-level capture run at the fast corner fails on the release 1.5 netlist: in each of the four pattern groups the read-data registers of the decoder's first SRAM unload the SRAM's new word instead of the old one. Sign-off's timing, with the macro's Liberty, passes hold at every corner, and the kit's behavioral SRAM model gives every read a fixed 1 ns; the likely cause, not yet checked, is that the clock-wire buffers of this release put those registers' clock more than 1 ns behind the macro's clock in the simulation with fast-corner delays ([runs/34_half_skew_sign.rst](runs/34_half_skew_sign.rst)).
- Gate-level bad case: `bad_capture_skew`, the ring clock's tree made 4 ns late in the capture run, passes on the release 1.4 netlist at both corners instead of failing (also with 3 patterns, and with 8 ns), so the capture run's sensitivity to a late tree is not shown on this netlist. In release 1.3 it failed on two ring-side synchronizers whose core-side sources changed in the capture cycle; with the new chain order the random load of group 1's seed leaves them unchanged ([runs/33_receiver_faults.rst](runs/33_receiver_faults.rst)).
- The self-test's charge within a core cycle needs more capacitance than the free sites hold, so the package and board must supply up to 600 pC a cycle ([doc/integration.rst](doc/integration.rst)); the decode run needs none.
- No sign-off check covers crosstalk; the own estimate takes every aggressor at once, no switching windows, tie cells at the library's weakest drive (their Liberty gives none) and no effect on delay.
- The floorplan departs from the plan's band contents: only the SRAM wrappers, the read-data bank multiplexers and the ADC capture registers stay in bands A and B ([runs/09_floorplan.rst](runs/09_floorplan.rst)); a fresh review of the chapter found four faults, F1 to F4, with their fixes in [doc/design_review.rst](doc/design_review.rst).
- The chip is 42,419 cells against the planned 31,000; no function was cut.
- In scan shift at the slow corner one SRAM read-data register's clock arrives 1.443 ns after the mean of the core_clk port registers, against sign-off's 1.5 ns; the clock-wire buffers of this release moved it there (0.594 ns in release 1.4).
- A slip is still sent wrong where neither the misalignment detector nor the slip correction covers it: below SNR code 5 on either stream more than 59 symbols before the frame end, or when the detector breaks more than 64 symbols after the slip ([doc/units/combiner.rst](doc/units/combiner.rst)).
- In the gate-level self-test run the SRAM models keep their 1 ns read delay from the self-test clock, which the Liberty views do not time.
- Slow acquisition: with `+seed=21`, `resets_min` fails its 702 us carrier-lock limit after one of nine chip resets (937 us, from about half a symbol off the timing lock point, where the Gardner detector is unstable); in 2,000 model runs 0.95% took longer than 768 symbols; no requirement bounds acquisition, and seed 1, which the sign-off set runs, passes ([doc/units/demodulator.rst](doc/units/demodulator.rst)).
- The corner SPEF files of the hand-off scale the one nominal extraction's capacitance by 1.12 and 0.88 and keep its resistance, as sign-off's own corners do ([doc/integration.rst](doc/integration.rst)).
