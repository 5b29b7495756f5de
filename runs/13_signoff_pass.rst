Whole sign-off run with the denser fill: SIGNOFF PASS
=====================================================

The previous whole run was open only on fill density: 14 windows of 800 um under the kit's 25%
local minimum, Metal2 8 and Metal3 6, all over band C and the SRAM strips. Between the SRAM blocks
the logic uses Metal2 and Metal3 for its own wiring at a fine pitch, and the fill's 5 um squares,
1 um apart and 1 um from the wires, rarely fitted between the wires.

Fix
---

The layout stream (``scripts/make_gds.py``) now fills Metal2 and Metal3 with tiles 0.7 um apart
and 0.5 um from the wires, against the kit's 0.6 um and 0.42 um, and adds 2 by 5 um strips along
each layer's routing direction before the 2 um squares. The pattern is repeated with shifted
origins, and each tile is snapped to the 5 nm drawing grid. Top-metal fill tiles are at least 5 um
wide. The change was first checked on the previous run's layout with the kit's density deck
(0 violations) and with the kit's fill rule tables (activfiller, gatpolyfiller, metalnfiller,
topmetal1filler and topmetal2filler: 0 each).

==========================  ===========================  ===========================
Worst 800 um window         Previous fill                New fill
==========================  ===========================  ===========================
Metal1                      25.83%                       26.08%
Metal2                      20.91%                       27.59%
Metal3                      19.95%                       28.26%
Metal4                      27.11%                       28.63%
Metal5                      25.41%                       30.42%
==========================  ===========================  ===========================

The window figures come from a scratch measurement that places the windows as the kit's deck does
and matched the deck's own report on the previous fill to 0.01%. The stream now takes 457 s
against 313 s.

Run
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 21765a1 into an
empty build folder, with sign-off 1.6d. It also ran the new gate-level capture check. It took
94 minutes: 5 for synthesis and layout, 8 for the GDS, 60 for sign-off and 21 for the project's
own checks and the gate-level simulations. The layout is the same as in the previous run, to the
same figures and the same netlist (MD5 efaef7b6840d6e8f769c30a73958af25).

::

   PASS  drc          3 of 3 items passed, 3621 s
   SIGNOFF PASS srx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check that the previous run passed passed again, with the same figures: setup +0.789 ns,
hold +0.105 ns, 97.98 mW in the self-test run, drop 0.876% VDD and 0.793% VSS. The project's own
checks passed (drop 1.096% and 0.991% at 1.25 times the power, current density at 74.8% of the
70% allowance at worst, utilization 52.0%, clock gating 98.0% and 67.2%), and ``make gate``
passed:

================  ======  ========
Check             Result  Time
================  ======  ========
scan              PASS    32.3 s
reset             PASS    2.6 s
bist              PASS    4.4 s
capture           PASS    817.3 s
bad_scan_swap     FAIL    15.8 s
bad_scan_length   FAIL    15.2 s
bad_reset         FAIL    2.0 s
bad_bist          FAIL    2.0 s
bad_capture_skew  FAIL    285.7 s
================  ======  ========

The five bad cases fail as they must. The capture check was also run once at the slow corner
on the same layout (``make gate-capture GATE_SDF_CORNER=slow``): PASS in 526 s, 80,249 of 82,236
unloaded bits compared and the same 1,987 unknown, no timing violation. The simulator reported 10
of its negative timing-check adjustments as infeasible at that corner, which was not examined. ``make ci`` ran beside the gate-level simulations from
another clean clone of the same commit, with an empty HOME, and passed in 24 minutes 14 seconds.

Not checked
-----------

Sign-off runs the kit's deck without its extra rules, which hold the minimum width and spacing of
fill tiles. A run of the extra rules on the fill layers alone found only GFil.j, GatPoly fill
partly over Activ fill: 18,348 markers, against 14,405 with the previous fill. The rule angle
of the kit's deck did not finish in that trial run, and the whole deck with extra rules was not
run on the chip.
