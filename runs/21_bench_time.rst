Bench time: converter clock edges on core_clk edges (commit 243acd4)
====================================================================

The sign-off bench check of release 1.0 printed this note, and a CI run of commit
4b95d59 the same with 46 s::

   PASS  bench        17 of 17 items passed, 124 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

The twelve runs simulate 64.75 ms together, and nearly all of their time is the
evaluation of the chip at each time step. A callgrind profile of ``fade`` showed
425,035 time steps for 328,400 ``core_clk`` edges: the rising edges of ``adc_clk``
still took steps of their own, as did those of ``ring_clk``. It also showed 18% of
the instructions in the simulator's trigger evaluation, which runs once per pass of
each step, and 10% in resuming the testbench's clock processes.

Each rising edge of ``adc_clk`` is now placed on the falling ``core_clk`` edge of
the ``core_clk`` cycle that holds it. It keeps its order with every rising edge of
``core_clk``, so every transfer between the two clocks lands in the same
``core_clk`` cycle as before, and the converter model still samples the signal at
the exact edge time. The ``core_clk`` process moves ``adc_clk`` itself, so one
process is resumed at each step instead of two. The stored-stimulus cases of
``ring`` keep exact edges, because their pin window is measured from them.

Eleven of the twelve runs print the same lines as before. In ``loss`` the blockage
starts one converter sample earlier, because the gain change falls between an
exact and a moved edge, and its frames are sent up to 1.7 us apart from before,
with the same frames judged and no bit error. Moving the rising edges of
``ring_clk`` too took another 2.3% out of ``fade``, but it moved the recorded
self-test window by 2 to 4 ns and made ``resets_min`` 0.35 ms longer, and was not
kept.

.. list-table::
   :header-rows: 1

   * - Measure
     - Commit 4b95d59
     - Commit 243acd4
   * - ``fade`` time steps (callgrind)
     - 425,035
     - 342,951
   * - ``fade`` instructions
     - 3.66 billion
     - 3.23 billion
   * - Twelve runs one after another, shortest of three (s)
     - 35.65
     - 31.77
   * - The three rounds (s)
     - 37.9, 37.1, 36.2
     - 33.2, 32.8, 31.9
   * - Sign-off's ``rtl_simulation_s``, twelve side by side (s)
     - 46 (CI run)
     - 39.9

The CPU times come from ``/usr/bin/time`` on binaries built with the sign-off
command's own Verilator options, run as it runs them. Sign-off adds the CPU times
of the twelve runs, which it starts side by side. The same binary took 34.8 s one
after another, 32.9 s six at a time and 46.3 s twelve at a time with one other
simulation running, so its reading depends on the load and lies 15 to 33% above
the figure one after another. The 40 s budget is met with 20% to spare one after
another, and only just in sign-off's reading. In the CI run of commit cc6f201, beside
the unit tests and the flow, sign-off read 51 s.

Not changed: simulated time, which every run needs for the frames it judges. The
18 cases of ``fifo_resets`` (7.3 s) each wait for reacquisition and an exact
frame.
