r67: release 2.2, the release run of ``b126eb3``
================================================

``make signoff-fast-spares SIGNOFF_FLAGS=--release`` ran again in a new
clean clone of ``b126eb3`` into an empty build folder, with the lock
compared, this time with no other sign-off beside it. It rebuilt release
1.0's layout and release 2.2's, to the same final DEF as ``r63``, ``r64``
and ``r65`` (``04703c33...``), and gave::

  PASS  mutants      2 of 2 items passed, 2029 s
  PASS  clocks       16 of 16 items passed, 3552 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS holbeach_atc_fast_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``r64``'s rows and found every
figure within 2%. Of the own checks that followed, those that had finished
when this record was written were the clock trees (failed on clk_core's
latest sink at 350.3 ps, as in ``r64`` and ``r65``; the row stands in
``signoff/pending``), and the crossing arrivals, SLVT share, scan trace and
shift, four-state start, their bad cases, the floorplan check and its bad
cases and the equivalence of the final netlist (all passed). The spare
check, its bad cases and the metal-only stage's bad edit lists were still
running; they passed in ``r64``.
