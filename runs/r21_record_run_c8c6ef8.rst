Whole sign-off with the record, c8c6ef8
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
of ``c8c6ef8`` (``5565847``'s design and flow, with the make variable that
passes the flag), into an empty build folder, at eight threads. It took
9,064 s: about 10 minutes to the ECO round's GDS, 37 minutes for every check
but the constraints audit (the mutant check last, at 2,219 s), then the
audit's four checks at 8,604 s, then 5 minutes of the project's own checks.
The clone lay outside the project's usual place, so the lock check had
nothing to compare there (N/A); it passed in the working copy the same hour
(``signoff lock``: LOCK PASS).

The final DEF was byte for byte that of ``r20`` (the same SHA-256), so the
layout and every figure below are ``r20``'s.

Verdict: SIGNOFF FAIL, 27 checks passed, one failed::

  PASS  exceptions   3 of 3 items passed, 8604 s
  PASS  constrained  19 of 19 items passed, 8604 s
  PASS  clocks       16 of 16 items passed, 8604 s
  PASS  sdc          21 of 21 items passed, 8605 s
  PASS  goals        4 of 4 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row holbeach_atc:record: remove the row
          note: 18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL holbeach_atc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The one failure is the pending row for the record itself: the run wrote all
18 figures, the audit's four (timed_endpoints 57,374, exceptions 12,
excepted_endpoints 3,404, max_delays_ns 0.941) among them, so the row was
stale. The new ``runs/signoff.csv`` and the row's removal are commit
``ce55ee3``, which leaves ``signoff/pending`` empty.

Mutants
-------

The mutant check passed in this whole run: 26 of 30 over all modules and 15
of 20 in control logic (86.7% and 75.0%), with the nine survivors listed in
``doc/verification.rst``. Its own read of the RTL gave the 35,014-cell model
(4,589 memory write ports) that the check gives when it runs alone. In
``r20`` the same read gave 35,013 cells: one memory write port fewer, the one
that writes ``u_miss_table.hint_q``. The two logs differ in one line only,
an ``opt_clean`` near the end of the script ("Removed 6 unused cells" where
the good read says 5). In ``r19`` it gave
28,485 cells. The sign-off's own Yosys script of ``r20``, rerun four times
by hand on ``r20``'s checkout, gave the 35,014-cell model each time, with
identical output files. No cause on the project's side was found: the RTL
files, the script and the tool were the same. The ``tool:`` row went in
``f7af76c``, since nothing failed under it here; if the read goes wrong
again in a later whole run, the check fails and the row comes back with that
run's figures.

Figures
-------

Setup slack func +43.2, +222.1, +289.0 ps and shift +13.5, +265.6, +403.4 ps
(SS, TT, FF); hold func +40.1, +24.9, +15.3 ps and shift +40.1, +24.9,
+15.7 ps; port skew at most 39.8 ps, clock slew at most 42.3 ps; IR drop
1.06%; power 75.4 mW; 79,561 synthesized cells, 78,977 in the layout with
buffers and ties aside; cell area 12,516 um2 (55.6% of the core); wire
841,872 um; DRC, LVS and routing clean; coverage 99.6% of lines and 98.7% of
branches; gatesim 24 of 24.

The own checks all passed, with ``r20``'s figures: clk_core latest arrival
328.4 ps at SS and 225.8 ps at FF, skew 27.5 / 15.0 / 10.9 ps (core, dev,
sec, SS), crossing difference 33.6 / 31.7 ps over 1,517 flops, scan_clk skew
73.3 ps (SS) and 56.7 ps (FF), SLVT 3.9%, 16 chains of 13,747 scan flops
traced and shifted, four-state start clean. The planted bad cases failed as
they should.

``make views views-readback`` ran in the same checkout after this run
(see ``doc/integration.rst``).
