r70 and r72: the trial metal-only round on r68's base
=====================================================

The trial of ``r66`` again, on the base that ``r68`` built and ``r69``
recorded (final DEF ``6809a255...``), with the edit list written again from
that base (``make sp-trial-edits``: the same 18 pin moves; only the
buffers' slack in its comments changed). ``make sp-trial`` made the 18 pin
moves and rerouted the 18 touched nets with no routing or antenna
violation and no cell changed, in 18 s. The trial is not released.

r70: whole sign-off without a record
------------------------------------

``make signoff-fast-spares-trial``, in the working checkout at ``aca9d5c``,
alone on the machine, 53 minutes with the trial's own checks::

  PASS  frozen       5 of 5 items passed, 238 s
  PASS  slack        42 of 42 items passed, 312 s
  PASS  equiv        6 of 6 items passed, 1463 s
  PASS  mutants      2 of 2 items passed, 1701 s
  PASS  rtl          7 of 7 items passed, 1889 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for holbeach_atc_fast_spares_trial: run once with --record, and commit it
  SIGNOFF FAIL holbeach_atc_fast_spares_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed, the constraints audit and the goals
included: frozen found 0 changes in each of its five kept views (base
layers, fill included; ports; pins; pin order; outline), and the goals
6 of 6 (power outside the memories 25.492 mW, cell area 13,141 um2, both
as the base's). The record failed because the trial's configuration had
never been run with ``--record``, so ``runs/signoff.csv`` had no rows to
compare with. Setup slack 18.7 ps func SS and hold 16.1 ps func FF, as the
base's.

The trial's own checks that followed (``make sp-trial-checks``) all passed:
the slack report at the rewired nets, the clock trees (clk_core's latest
sink 342.5 ps at SS, as the base's, since the trial touches no clock net),
the crossing arrivals (28.7 ps at SS) and the 16 chains' trace and shift.

Slack at the rewired nets' loads in func mode, the base with ``r69``'s
extraction, then the trial with its own:

.. list-table:: Setup and hold slack, ps (base, then trial)
   :header-rows: 1

   * - net
     - edit
     - setup, SS
     - hold, SS
     - hold, FF
   * - ``net16394``
     - channel, the buffer's output, now the inverter's
     - 235.5, 224.8
     - 337.3, 361.1
     - 132.3, 141.4
   * - ``net14830``
     - north band, likewise
     - 229.0, 196.0
     - 155.1, 182.2
     - 71.8, 87.7
   * - ``net6308``
     - centre, likewise
     - 151.4, 87.5
     - 299.4, 347.6
     - 156.3, 175.1
   * - ``net9934``
     - channel, the D net the spare flop joins
     - 349.7, 339.1
     - 247.6, 253.1
     - 117.4, 120.3
   * - ``_029021_``
     - north band, likewise (clk_dev)
     - 195.6, 182.7
     - 95.3, 102.5
     - 39.9, 43.4
   * - ``net4052``
     - centre, likewise
     - 225.9, 207.6
     - 261.7, 273.5
     - 129.4, 135.9

The nets that fed the replaced buffers, which now also drive the NAND2s,
lost 2 to 11 ps of setup slack (``net17378`` in the centre, 52.5 to
50.2 ps, the least of all). The NAND2 and inverter pair cost 11 to 64 ps
of setup slack against the buffer it replaced, the most in the centre, as
on ``r63``'s base. No setup slack at FF fell under 371 ps.

r72: whole sign-off with the record
-----------------------------------

``make signoff-fast-spares-trial SIGNOFF_FLAGS=--record`` on the same trial
layout, in the working checkout at ``aca9d5c``, alone on the machine (the
release run ``r71`` had ended), 52 minutes with its own checks. It wrote the
trial's 19 rows into ``runs/signoff.csv``::

  PASS  frozen       5 of 5 items passed, 199 s
  PASS  constrained  19 of 19 items passed, 2820 s
  PASS  sdc          21 of 21 items passed, 2820 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS holbeach_atc_fast_spares_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed as in ``r70``, and ``make sp-trial-checks`` passed
again: the slack report at the rewired nets, the clock trees (clk_core's
latest sink 342.5 ps at SS), the crossing arrivals and the 16 chains' trace
and shift. The trial's whole sign-off with the base layers kept therefore
passes: the fix kinds that the plan names can be made by metal and vias
alone on release 2.2's base, with the function, the timing and the goals
held.
