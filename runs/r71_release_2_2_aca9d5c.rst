r71: release 2.2, the release run of aca9d5c
============================================

``make signoff-fast-spares SIGNOFF_FLAGS=--release`` in a clean clone of
``aca9d5c``, with its build folder an empty folder of its own and the lock
copied in and compared (no locked file differed from the commit's), alone
on the machine: 71 minutes from the start to the last own check.

It synthesized release 2.2 and laid it out again, ECO round included, to
the same final DEF as ``r68`` (``6809a255...``), byte for byte, and rebuilt
release 1.0's layout for the equivalence bad case (``718c62c2...``, as
``r22``). The whole sign-off::

  PASS  mutants      2 of 2 items passed, 1589 s
  PASS  exceptions   3 of 3 items passed, 3219 s
  PASS  clocks       16 of 16 items passed, 3219 s
  PASS  constrained  19 of 19 items passed, 3220 s
  PASS  sdc          21 of 21 items passed, 3220 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS holbeach_atc_fast_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``r69``'s rows: no figure missing
on either side, and every figure within the record's bounds (the same
layout, so the same setup slack 18.7 ps, hold 16.1 ps, power outside the
memories 25.492 mW and cell area 13,140.9 um2).

All 17 own checks that followed passed, as in ``r69``: the clock trees
(clk_core's latest sink 342.5 ps at SS, clk_dev 348.0, clk_sec 309.1;
skew 48.2 / 35.9 / 4.0 ps; scan_clk skew 58.8 ps at SS and 50.0 ps at
FF), the crossing arrivals (28.7 ps at SS, 36.8 ps at FF over 1,517
flops), SLVT at 35% and 17.9% (17.8%) with its bad case, the scan trace and
shift and the four-state start of the netlist with their bad cases, the
floorplan and the final netlist's equivalence with their bad cases, the
spare inventory against the plan with its 14 bad cases, and the metal-only
stage's bad edit lists. ``signoff/pending`` had no row.

``make views-fast-spares`` then ran in the same checkout on this run's
layout and extraction (one session a corner). It built the hand-off views
and read them back: the parasitics of all three corners (2,151
unannotated drivers, each a spare gate's open output or a tie that loads
nothing), both modes' constraints against the netlist, the SRAM power
figures, and their bad cases; the abstract and the pin order equal release
1.0's, and a copy with moved pins differs. The spare inventory stands
beside them as ``holbeach_atc_spares.csv``.
