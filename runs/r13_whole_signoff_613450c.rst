Whole sign-off of 613450c from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of ``613450c`` (the ``r12`` layout
flow with the lock copied again, sec_phase's own budget and ``patience =
5``), into an empty build folder, at eight threads.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - took
   * - synthesis to the ECO round's GDS
     - 05:36
     - 4 min
   * - sign-off, every check but the constraints audit
     - 05:40
     - 29.5 min (the mutants came last, at 1,771 s)
   * - constraints audit, func and shift at SS
     - 05:49
     - stopped after 41 min, at 436 and 450 of the 1,006 ports

Every check that finished passed: placement, size (with the new
``die_area_um2`` goal), structure, grid, design, crossings, lvs, coverage,
equiv, parasitics, electrical, slack (42 of 42), corners, bench, macros,
power, rtl, drc, gatesim (24 of 24), ir, routing and mutants. The audit,
which the sdc, constrained, exceptions and clocks checks wait for, went at
about 10 ports a minute in func mode and 14 in shift mode, so both would
have finished in about 100 minutes, well inside the 300 minutes that
``patience = 5`` gives. It was stopped to free memory for the run of the
combined layout changes (the sign-off process held 24 GB and the audits
8.6 GB, and a second whole run needs about 36 GB), so the four rows in
``signoff/pending`` stayed. The Makefile's own checks after sign-off did
not run for the same reason; the clock checks were run by hand on its
final layout:

.. list-table:: Own clock checks of ``r13``'s final layout, sign-off's extraction (ps)
   :header-rows: 1

   * - corner
     - clk_core latest / skew
     - clk_dev latest / skew
     - clk_sec latest / skew
     - crossing worst, 1,517 flops
     - scan_clk skew (shift)
   * - SS
     - **373.8** / 40.2
     - 359.2 / 28.5
     - 334.8 / 11.5
     - 33.2
     - **82.8**
   * - FF
     - 230.9 / 23.7
     - 219.4 / 17.1
     - 206.5 / 8.4
     - 22.6
     - 55.9

Sign-off writes one extraction under the three corners' names (its note:
"one set of RC rules serves the slow and the fast corner"), so the FF row
differs from SS only through the fast libraries. clk_core's insertion and
the new shift-mode skew were over their limits; ``r14`` to ``r17`` deal with
them, and ``r18`` with the 141 global-route overflow edges of this run.
