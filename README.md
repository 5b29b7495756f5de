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

## Status

The design is **signed off**: one whole `make signoff` run from a clean checkout
gave SIGNOFF PASS in both modes (func and shift) at the slow, typical and fast
corners, with 29 checks passed and five not applicable to a flat design without
an ECO configuration, and the project's own checks and gate-level simulations
passed. The full-size chip (41,291 cells at synthesis, ten SRAMs, 58 pads) is
routed on a 2,798 um die with seal ring and fill, and the RTL is frozen.
[signoff/pending](signoff/pending) is empty. The weaknesses that remain are listed
under Open below.

Figures below come from that run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
on a clean clone of commit 21765a1 (frozen RTL of commit b003d3b) on 2026-12-23,
with sign-off 1.6d ([runs/13_signoff_pass.rst](runs/13_signoff_pass.rst)), unless
a line says otherwise.

## Targets and results

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.4688 ns | setup slack +0.789 ns (func), +17.28 ns (shift) | sign-off slack |
| ADC clock 59.04 MHz, ring clock 10 MHz, out_div_clk | met | 42 of 42 slack items pass | sign-off slack |
| Hold, fast corner, 50 ps | >= 0 | +0.105 ns worst, both modes | sign-off slack |
| ADC bus input delay | 2.0 ns min, 11.0 ns max | constraints pass; ADC capture setup +1.49 ns in sign-off, 0.00 ns in the flow's own timing | sign-off sdc, slack |
| Output port, ring port budgets | 45% / 40% | pass; output setup +30.88 ns, output hold +0.447 ns (fast) | sign-off slack, sdc |
| Port registers near the mean arrival | 3% or 500 ps | adc_clk port skew 0.078 ns, core_clk in shift 0.733 ns of 1.5 ns | sign-off clocks |
| Clock slew at the typical corner | 150 ps | 130.8 ps | sign-off clocks |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | sign-off electrical |
| Scan: four chains through shared pads | equal length | 1,711 to 1,715 flops, 3 lockup latches each; shift simulation passes with every soft-reset bit set | `make gate` |
| Clock gating of demodulator and decoder registers | covered | 98.0% of each demodulator's flip-flops, 67.2% of the decoder's | `make checks` |
| Core utilization at RTL freeze | 52% | 52.0% | `make checks`, sign-off placement |
| Die, pads, seal ring, fill | square, 58 pads | 2,798 um, 58 pads, seal ring and fill in the GDS | `make gds` |
| Pad sides and tuner order | plan | pass | `make check-floorplan` |
| Signal layers | Metal1 to Metal5 | pass | sign-off routing |
| Static drop at the peak run's power | 1.6% | 0.876% VDD, 0.793% VSS (self-test, 97.98 mW at the typical corner) | sign-off ir |
| Static drop at 1.25 times peak | 2% per rail | 1.096% VDD, 0.991% VSS | `make checks` |
| Current density at 1.25 times peak | 70% of the DC limit | worst item at 74.8% of that allowance (a Metal1 rail), none over | `make checks` |
| Sustained rate | 72.4 core cycles a symbol | 71.97 | bench, test=workload |
| Planned size | about 31,000 cells | 41,291 cells (33% over), ACS_UNITS = 8 | `make synth` |
| DRC, LVS | no marker | DRC clean (591 rules with density, extra rules off); LVS 25 of 25 pass | sign-off drc, lvs |

Function: the top-level bench's twelve runs pass (17 of 17 items), coverage passes
(lines, branches, toggles), mutants pass with 6 survivors, and the gate-level
bench passes (24 of 24). Equivalence, the RTL comparison, structure and crossings
pass on the final netlist. The gate-level scan, reset, self-test and capture
simulations pass on the final netlist, and their five bad cases fail
(`make gate`). `make ci` passed from a clean clone of commit 21765a1 with an empty
HOME in 24 minutes 14 seconds, beside other jobs. The unit tests pass in Verilator
and the simulator (`make units`). `make handoff` writes the LEF abstract, the
Liberty models at the three corners, the netlists, SPEF, SDC and GDS (see
[doc/integration.rst](doc/integration.rst)).

## Open

- The flow's own timing puts the ADC capture setup at 0.00 ns (capture_a[7], slow
  corner), where sign-off reads +1.49 ns at worst. The flow's extraction gives each input
  port net 1.64 pF (the bond pad), which the board's buffer model drives with
  1.8 ns of delay and a 2.4 ns slew. Sign-off's own extraction carries no
  parasitics for the port nets. The ADC inputs also carry about 4 ns of hold delay
  because shift-mode hold is timed at a minimum input delay of 0.
- Global routing ends with 2,592 tracks of overflow, at the SRAM read-data pins of
  the deskew strips. Detailed routing clears it to no violation.
- The floorplan departs from the plan's band contents: only the SRAM wrappers and
  the ADC capture registers stay in bands A and B, because the plan's assignment
  overflowed global routing by 92,000 tracks (runs/09_floorplan.rst).
- The chip is 41,291 cells against the planned 31,000; no function was cut.
- Every synchronizer's first stage also drives the next scan flop's scan input,
  which loads a node that can go metastable. No chain ends on a first stage.
- The ECO's repair estimates that crosstalk could disturb four nets ahead of reset
  pins (the worst is the test_mode net from its pad). No sign-off check covers
  crosstalk, and this was not checked otherwise.
- A slip in the last 20 to 30 symbols of a frame can still corrupt that frame's
  last bytes (doc/units/combiner.rst).
- With Verilator's random start state the decoder's overwrite assertion can fire
  before reset acts; the bench's own start passes.
- The bench's twelve runs take 35 to 41 s on a quiet machine against the 40 s
  budget (90 s during the whole run, beside other jobs), and its largest skew is
  1,000 symbols, not the 10,168 the chip handles (the deskew unit test covers
  10,168).
- Of the six surviving mutants, the delay tracker's divide counter is proved
  equivalent. The traceback's cut address differs only if a traceback request
  finds the previous one still busy, which a cycle count and a decoder stress run
  rule out at 8 ACS units, but no proof of the whole decoder finished. The RTL
  assertion in the traceback checks only requests during the read, not during
  the output of bits (doc/verification.rst).
- The gate-level capture check uses 12 random patterns, and its bad case (a tree
  4 ns late) is caught by two flops. `make gate` runs it at the fast corner. One
  run at the slow corner (`make gate-capture GATE_SDF_CORNER=slow` on the same
  layout) also passed, with the same 80,249 bits compared. There the simulator
  reported 10 of its negative timing-check adjustments as infeasible, which was
  not examined.
- The fill's GatPoly tiles partly overlap its Activ tiles (rule GFil.j of the
  kit's extra rules, 18,348 markers in a run of those rules on the fill alone).
  Sign-off runs without the extra rules, which also hold the spacing rules
  between fill tiles (M2Fil.b, M3Fil.b); the fill keeps 0.7 um against their
  0.6 um by construction.

## Using the repository

The project needs the sign-off command `signoff`, Verilator, OpenROAD (pictures
only), KLayout with its Python module, Python 3 with NumPy, and the four tools
listed in [tools/README.rst](tools/README.rst), which also says which tool runs
each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the unit tests, the flow through global placement with its constraint and floorplan checks, equivalence, and the early sign-off run |
| `make units` | every unit test, in Verilator and in the simulator |
| `make synth` | synthesis, with cell counts |
| `make place` | the flow through detailed placement, with timing |
| `make route gds` | clock tree, routing, finishing, and the GDS with seal ring and fill |
| `make gate` | gate-level scan shift, four-state reset, self-test and capture simulations on the final netlist, with their bad cases (about 20 minutes) |
| `make checks` | own target checks: drop and current density at 1.25 times peak, utilization, clock gating |
| `make signoff-timing`, `make signoff` | sign-off's timing groups, or the whole sign-off run followed by `make checks gate` (about 90 minutes) |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC |

The specification is [doc/specification.rst](doc/specification.rst), the
port-level interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst), the test plan
[doc/verification.rst](doc/verification.rst), the floorplan
[doc/floorplan.rst](doc/floorplan.rst), the pinout [doc/pinout.rst](doc/pinout.rst)
and the power plan [doc/power.rst](doc/power.rst). Runs that decided something are
recorded in [runs/](runs/), with the table of runs in
[runs/table.csv](runs/table.csv).
