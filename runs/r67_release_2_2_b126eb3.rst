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
figure within 2%. Of the 19 own checks that followed, only the clock tree
check failed, on clk_core's latest sink at 350.3 ps, as in ``r64`` and
``r65``; its row stands in ``signoff/pending``. The crossing arrivals, SLVT
share at 35% and 17.9% with its bad case, scan trace and shift, four-state
start, floorplan, equivalence and their bad cases, the spare check with its
14 bad cases and the metal-only stage's bad edit lists all passed.
