Cell count and ACS_UNITS
========================

The first synthesis of the whole chip (``make synth``, slow corner, registers kept one for one)
gave 54,723 cells at ``ACS_UNITS`` = 16, against the plan's 31,000. The standard-cell area was
0.838 mm2, close to the plan's 0.75 mm2, so the excess was in small cells: the two demodulators
held 13,800 logic cells and 1,853 flip-flops each.

Because ``ACS_UNITS`` is chosen as the value from 8 to 32 whose count lies nearest to 31,000, the
three ends of the range were synthesized from the same RTL:

==========  ======  ===============  =====================
ACS_UNITS   Cells   Viterbi logic    Estimated clock miss
==========  ======  ===============  =====================
8           54,499  3,033            0.82 ns
16          55,120  3,725            0.84 ns
32          56,950  5,218            0.72 ns
==========  ======  ===============  =====================

Every step up adds cells, so ``ACS_UNITS`` = 8 is the choice, and the ``Makefile`` passes it to
``srx_chip``. A later RTL of the demodulators brought the chip to 40,026 cells (6,729 flip-flops,
3,024 of them behind the 16 clock gates) at 8, still 29% over the plan.

Open: the RTL's own default of ``ACS_UNITS`` is still 16, and sign-off compares the layout with
the RTL at its defaults.
