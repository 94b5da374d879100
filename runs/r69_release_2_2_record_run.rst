r69: release 2.2, the record run on r68's layout
================================================

``make signoff-fast-spares SIGNOFF_FLAGS=--record`` ran in the working
checkout at ``40469d1`` (the ECO round's macro clock leaves, ``r68``), on
the layout that ``r68`` built (final DEF ``6809a255...``), which it did not
build again. The whole sign-off wrote release 2.2's 19 rows into
``runs/signoff.csv`` in place of ``r64``'s. The make command was started
with ``-n``, which runs the recipe that holds the sign-off (it calls make
again) but only prints the own checks, and sign-off's console lines went
with it, so the verdict below is read from its ``report.json``; the own
checks were then run by ``make sp-own-checks`` in the same checkout on the
same layout and extraction.

Sign-off: verdict PASS, 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record). Times to each check's end, from
the start: mutants 1,631 s, routing 1,433 s, clocks 3,110 s, sdc 3,111 s.
Goals 6 of 6: power outside the memories 25.492 mW (goal 26.0), cell area
13,141 um2 (goal 13,175), hit latency 6 cycles, lookups 100%, die area.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r64`` (``r63``'s layout)
     - ``r69`` (``r68``'s layout)
   * - setup, func SS / TT / FF
     - +19.7 / +145.0 / +205.1 ps
     - +18.7 / +144.9 / +204.7 ps
   * - setup, shift SS / TT / FF
     - +43.8 / +256.2 / +369.4 ps
     - +43.7 / +256.2 / +369.4 ps
   * - hold, func SS / TT / FF
     - +39.8 / +25.0 / +13.1 ps
     - +39.7 / +24.4 / +16.1 ps
   * - clock-path slew, worst pin
     - 48.9 ps
     - 43.1 ps
   * - power in all; outside the memories
     - 79.653; 25.420 mW
     - 79.725; 25.492 mW
   * - cell area; utilization (final)
     - 13,139.3 um2; 57.5%
     - 13,140.9 um2; 57.5%
   * - static IR drop
     - 1.75%
     - 1.76%

Own checks, all 17 passed:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - clock trees, SS and FF, func and shift
     - passed. Latest sink at SS: clk_core 342.5 ps (limit 350; ``r64``
       350.3), clk_dev 348.0, clk_sec 309.1 ps; mean clk_core 322.7 ps;
       skew 48.2 / 35.9 / 4.0 ps; scan_clk skew 58.8 ps at SS, 50.0 ps at
       FF (``r64``: 55.9 / 35.9 / 4.1; 66.8 / 56.1)
   * - crossing arrivals
     - passed: 28.7 ps at SS, 36.8 ps at FF over 1,517 flops
   * - SLVT at 35% and at 17.9%, and its bad cases
     - passed: 17.8%
   * - scan trace and shift, four-state start of the netlist, and their bad
       cases
     - passed: 14,069 scan flops on 16 chains
   * - floorplan and its bad case; equivalence of the final netlist and its
       bad case
     - passed
   * - spare inventory against the plan and its 14 bad cases; the
       metal-only stage's bad edit lists
     - passed: 2,560 spare cells (2.61%), 319.59 um2 (2.43%), cell area
       outside them 12,821.3 um2 (limit 12,855.2), largest distance from a
       row to a spare 31.0 um

The clk_core row of ``signoff/pending`` is taken out. The trial edit list
(``eco/release_2_2_trial.edits``) was written again from this base by
``make sp-trial-edits``: the same 18 pin moves as on ``r63``, with the
buffers' setup slack in its comments changed by up to 6.6 ps.
