# Embrune-SRX

Embrune-SRX is a receiver chip for a dual-satellite QPSK broadcast. It samples two
tuner channels at 59.04 MS/s, demodulates each satellite, aligns the two streams
in time in eight SRAMs, combines them by maximal ratio, and decodes the rate-3/4
punctured convolutional code with a 64-state Viterbi decoder that keeps its
decisions in two more SRAMs. Decoded bytes leave on a 4-bit port with a forwarded
clock, and a serial register ring gives access to configuration, status and the
memory self-test. The chip is one flat level, `srx_chip`, in IHP SG13G2 at
118.08 MHz, with a 58-pad ring.

![Routed chip](doc/images/routed.png)

## Release 1.2

Release 1.2 is commit b532f80, tagged `v1.2`, signed off by a whole `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` run from a clean clone under the
release bars, which gave **SIGNOFF PASS** on 2026-12-24 with sign-off 1.6d (32
checks passed, among them the faults check with four planted design faults and
the record check; frozen and levels had nothing to judge) in both modes (func
and shift) at the slow, typical and fast corners, with the die-area goal
([runs/28_release.rst](runs/28_release.rst)), and every step of the target after
sign-off passed, with exit status 0 after 100 minutes. The kit's extra DRC rules
ran on the same layout and found no marker. It builds the same layout as the
whole `--record` run of commit bf432b0
([runs/27_crosstalk_record.rst](runs/27_crosstalk_record.rst)), whose project
checks, six long bench runs, gate-level simulations, stuck-at patterns, hand-off
views and decode run all passed, with exit status 0 after 97 minutes. The
full-size chip (40,919 cells at synthesis, ten SRAMs, 58 pads) is routed on a
2,798 um die with seal ring and fill, global routing ends without overflow and
detailed routing without a violation.

After the release, commit a1cb49a shortened the converter offset runs of the
testbench and added the long run `adc_fast_long` with a fifth planted fault
([runs/29_bench_time.rst](runs/29_bench_time.rst)). Its whole `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` run from a clean clone gave SIGNOFF PASS (31
checks, the faults check with five faults among them), built the release's
layout again, read 35.2 s for the bench against the 40 s budget, and every later
step passed, with exit status 0 after 79 minutes
([runs/30_record_run.rst](runs/30_record_run.rst)).
[signoff/pending](signoff/pending) is empty.

Against release 1.1 (commit 5e5766c, tag `v1.1`,
[runs/24_release.rst](runs/24_release.rst)) the layout differs by a crosstalk
repair: an own estimate (`make check-crosstalk`) found six control and reset nets
over 0.3 of the supply, and the ECO stage now sizes the `test_mode`, `rst_n` and
`scan_en` trees to x8 and splits tie nets over 150 um (commit bf432b0). The
testbench lost its `resets` run, whose resets the other runs make, and shortened
the cases of `fifo_resets` ([runs/25_bench_time.rst](runs/25_bench_time.rst));
it gained the long run `replace_pairs`, and the decode window now comes from the
workload run's own figures. The hand-off check compares every port arc of the
timing models (commit 403b8f3). The RTL did not change. Release 1.0 (commit
3aba9f5, tag `v1.0`, [runs/20_release.rst](runs/20_release.rst)) has a design
fault that a bench probe found after it: with `SYNC_CONFIG` MISS_LIMIT at 1 a
front-end reset could leave the tail of the interrupted frame in the decoder, to
be sent about 650 us later with wrong bits; release 1.1 fixed it (commit
50860b6). Use release 1.2.

Figures below come from the whole run of commit a1cb49a, whose layout is that of
release 1.2 and of commit bf432b0, unless a line says otherwise; the commits after
it change only documents and records.
The power, gate-level and integration chapters give the figures of the release
1.2 run (runs/28_release.rst), and runs/27_crosstalk_record.rst lists what the
crosstalk repair changed against release 1.1 (setup +4 ps, cell area +2.6%, drop
and current density within 0.1 point).
The RTL changed after the freeze of commit b003d3b for the decoder's clock gates,
for the slip correction near a frame's end, for the deskew reader's step past a
unique word (commit 766c27c) and for its pairs after the last stream is lost
(commit 50860b6); the outline did not.

| Deliverable | Where | Made by |
|---|---|---|
| GDS with seal ring and fill | `build/srx_chip/final/srx_chip.gds`, [picture as streamed](doc/images/gds.png) | `make gds`, `make image-gds` |
| Pinout | [doc/pinout.rst](doc/pinout.rst), [doc/pinout.csv](doc/pinout.csv) | `make pinout`, held to the layout by sign-off's rebuilt check |
| IR drop and current density at 1.25 times peak, with the workload | [doc/power.rst](doc/power.rst) (release 1.2), [runs/30_record_run.rst](runs/30_record_run.rst) (commit a1cb49a, the same layout), drop maps in doc/images (commits bf432b0 and a1cb49a) | `make checks`, `make power-decode`, `make drop-maps` |
| BIST and scan simulations on the final netlist | [doc/gate_checks.rst](doc/gate_checks.rst) (release 1.2), [runs/30_record_run.rst](runs/30_record_run.rst) (commit a1cb49a, the same layout) | `make gate` |
| Hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC), each checked | [doc/integration.rst](doc/integration.rst) | `make handoff` |

## Targets and results

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.4688 ns | setup slack +0.723 ns (func), +18.29 ns (shift) | sign-off slack |
| ADC clock 59.04 MHz, ring clock 10 MHz, out_div_clk | met | 42 of 42 slack items pass | sign-off slack |
| Hold, fast corner, 50 ps | >= 0 | +0.052 ns worst, both modes | sign-off slack |
| ADC bus input delay | 2.0 ns min, 11.0 ns max | constraints pass; ADC capture setup at the slow corner +1.45 ns in sign-off and +1.13 ns in the flow's own timing (both capture_a[8]) | sign-off sdc, slack; flow |
| Output port, ring port budgets | 45% / 40% | pass; output setup +31.41 ns, output hold +0.393 ns (fast) | sign-off slack, sdc |
| Port registers near the mean arrival | 3% or 500 ps | adc_clk port skew 0.049 ns, core_clk in shift 0.638 ns of 1.5 ns | sign-off clocks |
| Clock slew at the typical corner | 150 ps | 122.8 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | sign-off electrical |
| Scan: four chains through shared pads | equal length | 1,713 to 1,717 flops, 3 lockup latches each, each synchronizer's second stage right behind its first; shift simulation passes with every soft-reset bit set | `make gate`, `make check-floorplan` |
| Clock gating of demodulator and decoder registers | covered | every flip-flop behind a gate or listed with its reason: 1,117 of 1,140 in each demodulator, 1,211 of 1,239 in the decoder | `make checks` |
| Core utilization at RTL freeze | 52% | 51.6% (51.1% before the crosstalk repair) | `make checks`, sign-off placement |
| Die, pads, seal ring, fill | square, 58 pads; die area goal 7,828,804 um2 | 2,798 um (7,828,804 um2), 58 pads, seal ring and fill in the GDS | `make gds`, sign-off goals |
| Pad sides and tuner order | plan | pass | `make check-floorplan`, `make pinout` |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing |
| Static drop at the peak run's power | 1.6% | 0.831% VDD, 0.754% VSS (self-test, 94.27 mW at the typical corner) | sign-off ir |
| Static drop at 1.25 times peak | 2% per rail | 1.038% VDD, 0.943% VSS | `make checks` |
| Current density at 1.25 times peak | 70% of the DC limit | worst item at 69.0% of that allowance (a VSS Metal1 rail), none over | `make checks` |
| Sustained rate | 72.4 core cycles a symbol | 72.06 | bench, test=workload |
| Skew between the satellites | 10,168 symbols | decoded exactly with A and with B leading | `make bench-long` |
| Planned size | about 31,000 cells | 40,919 cells (32% over), ACS_UNITS = 8 | sign-off size |
| DRC, LVS | no marker | DRC clean (main deck with density; the extra rules ran on the release 1.1 and the release 1.2 layout, 0 markers each); LVS 25 of 25 pass | sign-off drc, lvs; `make drc-extra` |

Function: the top-level bench's eleven runs pass (16 of 16 items), coverage passes
(lines 97.9%, branches 96.8%), mutants pass with six survivors, each with a written
reason in [doc/verification.rst](doc/verification.rst), and the gate-level bench
passes (22 of 22), in the whole run of commit a1cb49a, where sign-off's faults
check also saw the bench catch each of its five planted design faults; release
1.1 ran the twelve runs of its testbench (17 of 17, 24 of 24). Equivalence, the RTL comparison, structure and crossings pass on
the final netlist. The long bench runs pass: the largest skew with each satellite
leading, a slip, late and early, at each of the last 30 symbol positions of a
frame for each satellite, with no wrong byte sent and no frame withheld, the
front-end and datapath resets at every cycle of the sample cadence with
MISS_LIMIT 1, and a satellite placed again while the pairs without weight that
follow the loss of the last tracked stream are still going out, and the
converter clock 200 ppm fast for 16,000 symbols, where a sample schedule blind
to the offset fails. The
gate-level scan, reset, self-test and capture simulations pass on the final
netlist, the capture check at the fast and the slow corner, and their bad cases
fail (`make gate`). The stuck-at pattern set reaches 93.25% fault coverage and
99.93% test coverage with 2,406 patterns, and a sample of 32 simulated on the
final netlist matches the prediction bit for bit (`make atpg`, `make atpg-check`;
[runs/23_atpg.rst](runs/23_atpg.rst) for the method, 2,380 patterns on the
release 1.1 layout). The unit tests pass in Verilator and the simulator (`make
units`). `make handoff` writes the views and checks each of them, and each check
fails on its bad case (`make handoff-check-bad`).

## Closed and open

Closed, besides the targets above: global routing without
overflow; the ADC capture margin above 1 ns at the slow corner in both timers;
the decoder's clock gating; synchronizer pairs in the scan chains; the withheld
or wrong frames after a late slip of the trailing satellite (the deskew reader's
step past a unique word, commit 766c27c); assertions that hold from a random
start state; held tails of an interrupted frame with MISS_LIMIT 1 (the deskew
reader's pairs without weight after the last stream drops, commit 50860b6, and a
150 us bound on the gap between bytes of a frame in the bench); the kit's extra
DRC rules on the final GDS of releases 1.1 and 1.2; the stuck-at pattern set with its coverage; the pinout, drop maps,
decode-run figures (its power window now taken from the edges that the workload run
prints, 31.847 mW as before in `make power-decode` on the layout of release 1.1),
gate-level summaries and checked hand-off views, with every
port arc of the timing models compared at each corner on sign-off's parasitics
(62 arcs a corner, commit 403b8f3); a stream placed again during the pairs
without weight after the last loss (long run `replace_pairs`); known design
faults planted by sign-off's faults check; crosstalk on the control and reset
nets, where the own estimate (`make check-crosstalk`) now puts every one of 2,512
victims under 0.3 of the supply after the ECO stage's sizing of the control trees
(worst 0.269, was 0.342 with six nets over; runs/27_crosstalk_record.rst). `make ci`
(`.ci/run` with an empty HOME on a clean clone) passed in 7 minutes 13 seconds
on commit b6dca3a, with its targets side by side, against the 20-minute aim
(its bench check read 30.6 s). The bench's 40 s budget: the converter offset
runs now hold their offset for 2,500 symbols, with coverage and the mutants caught
as before. A probe showed that the 6,000 symbols before did not catch the fixed
sample schedule of review item R2 either, and the new long run `adc_fast_long`
does. The sign-off set of 56.33 ms
read 35.2 s in the whole run of commit a1cb49a and 39.8 s with `--only`
(runs/29_bench_time.rst, runs/30_record_run.rst). The reading follows the host's
speed, which moved it by a third between hours of one day, so a slow host can
still put it over the budget.

Open:

- No sign-off check covers crosstalk. The own estimate takes every aggressor at
  once and no switching windows, gives tie cells the library's weakest drive
  (their Liberty gives none), and leaves out coupling's effect on delay. The
  repair step's own estimate still names a pad net at 1.00 of the supply, which
  the own estimate puts at 0.012; that step does not say how it computes it.
- The ADC inputs carry 4 to 6 delay cells for scan-shift hold. The clock tree
  stage repairs that hold on placement parasitics, which price the capture
  branch's leaf nets at about twice their routed load, so the routed layout
  keeps about 0.5 ns more hold margin at the fast corner than it needs. The
  functional setup margin at the slow corner is above the 1 ns aim in both
  timers (see the table).
- The floorplan departs from the plan's band contents: only the SRAM wrappers,
  the read-data bank multiplexers and the ADC capture registers stay in bands A
  and B (runs/09_floorplan.rst). A fresh review of the changed chapter found
  four faults, entered with their fixes in doc/design_review.rst (F1 to F4).
- The chip is 40,919 cells against the planned 31,000; no function was cut.
- A slip is still sent wrong where neither the misalignment detector nor the slip
  correction covers it: below SNR code 5 on either stream more than 59 symbols
  before the frame end, or when the detector breaks more than about 60 symbols
  after the slip (doc/units/combiner.rst).
- In the gate-level self-test run the SRAM models keep their 1 ns read delay
  from the self-test clock, which the Liberty views do not time.
- Slow acquisition: with `+seed=21`, `resets_min` fails its 702 us carrier-lock
  limit after one of its nine chip resets. Satellite B started about half a
  symbol from its timing lock point, where the Gardner detector is unstable, and
  locked after 1,536 symbols (937 us). In 2,000 model runs 0.95% of the
  acquisitions took longer than 768 symbols and the worst 2,048 symbols; the
  demodulator chapter now gives this tail. No requirement bounds acquisition;
  the timing loop has no escape from that point, and the bench's limit was left
  as it is. Seed 1, which the sign-off set runs, passes.
- The corner SPEF files of the hand-off scale the one nominal extraction's
  capacitance by 1.12 and 0.88 and keep its resistance, as sign-off's own
  corners do (doc/integration.rst).

## Using the repository

The project needs the sign-off command `signoff`, Verilator, OpenROAD (pictures
only), OpenSTA (the hand-off port paths), KLayout with its Python module, Python 3 with NumPy, and the four tools
listed in [tools/README.rst](tools/README.rst), which also says which tool runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the unit tests, the flow through global placement with its constraint and floorplan checks, equivalence, and the early sign-off run |
| `make units` | every unit test, in Verilator and in the simulator |
| `make synth` | synthesis, with cell counts |
| `make place` | the flow through detailed placement, with timing |
| `make route gds` | clock tree, routing, finishing, and the GDS with seal ring and fill |
| `make gate` | gate-level scan shift, four-state reset, self-test and capture simulations (fast and slow corner) on the final netlist, with their bad cases (about 25 minutes) |
| `make bench-long` | the long top-level bench runs: the largest skew, slips at a frame's end, the sample-cadence resets with MISS_LIMIT 1, a stream placed during the pairs after the last loss, and the converter clock 200 ppm fast for 16,000 symbols |
| `make atpg`, `make atpg-check`, `make atpg-bad` | stuck-at patterns for the scan chains with their coverage report; a sample simulated on the final netlist against the prediction; and an injected fault that must fail there |
| `make bench-random-start` | the self-test run from 120 random start states, failing on any assertion |
| `make checks`, `make checks-bad` | own target checks: drop and current density at 1.25 times peak, utilization, clock gating, the crosstalk estimate (`make check-crosstalk`); and each on its bad case |
| `make pinout` | doc/pinout.rst and doc/pinout.csv from the pad list and the final layout |
| `make power-decode`, `make drop-maps` | power and drop with the decode workload, and the drop map of each rail |
| `make drc-extra` | the kit's extra DRC rules on the final GDS (about an hour) |
| `make signoff-timing`, `make signoff` | sign-off's timing groups, or the whole sign-off run followed by the worst-path excerpt, `make bench-long`, `make checks`, `make gate`, `make atpg`, `make handoff`, the decode run and the drop maps (about 100 minutes); the release run adds `SIGNOFF_FLAGS=--release` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC), each checked |

The specification is [doc/specification.rst](doc/specification.rst), the
port-level interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the test plan
[doc/verification.rst](doc/verification.rst), the floorplan
[doc/floorplan.rst](doc/floorplan.rst), the pinout [doc/pinout.rst](doc/pinout.rst)
and the power plan [doc/power.rst](doc/power.rst). Runs that decided something are
recorded in [runs/](runs/), with the table of runs in
[runs/table.csv](runs/table.csv).
