r35: the speed grade's record run, whole sign-off of ``r34``'s layout
=====================================================================

The grade's whole sign-off ran with ``--record`` on ``r34``'s layout (final
DEF ``7132d7832ab5...``, commit ``01e9e87``) in the working checkout, from
03:35 to 04:45 (1 h 10 min; the constraints audit behind clocks, sdc,
constrained and exceptions took 3,700 s of it). It was started by
``make -n signoff-fast SIGNOFF_FLAGS=--record``: the recipe line that runs
the sign-off also calls make for the own checks, so make ran the line
although ``-n`` was given. The sign-off itself is a normal run; the own
checks that the same line started were dry runs, so they were run again by
``make fast-own-checks`` on the sign-off's extraction (see ``r36`` in the
record of the grade's layouts).

The verdict was PASS: every check passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (the last because
``runs/signoff.csv`` held no rows of the grade yet). The run wrote the
grade's 18 rows into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - seconds
   * - bench (16 runs), coverage, mutants (90% and 75%), gatesim
     - 784, 453, 1,554, 1,014
   * - equiv, rtl, structure, crossings, size
     - 564, 1,118, 50, 115, 44
   * - placement, macros, grid, routing, power, ir
     - 45, 876, 61, 1,340, 809, 1,297
   * - drc, lvs, corners, parasitics, slack, electrical
     - 1,253, 247, 350, 348, 350, 348
   * - clocks, sdc, constrained, exceptions
     - 3,700 each

Main figures: setup +42.5 ps (func SS) and +54.5 ps (shift SS), hold
+16.1 ps (func FF), 81,005 cells after synthesis, 97,807 placed, cell area
12,855 um2 (56.6% with the macros), wire 849,811 um, 83.7 mW, static drop
1.84%, clock-path slew 42.4 ps at worst. The own clock check then failed
scan_clk's skew in shift mode (86.3 ps), which ``r36`` closed with a change
to the clock tree's landing step. ``r36``'s layout therefore differs from
the one recorded here; its release run compares its figures with these.
