r37: release 2.0, the whole make signoff-fast --release of ``6c7cb6d``
======================================================================

``make signoff-fast SIGNOFF_FLAGS=--release NUM_CORES=8`` ran in a clean
clone of ``6c7cb6d`` into an empty build folder, in the project's usual
place so that the lock was compared, from 04:49 to 05:56 (1 h 7 min; the
constraints audit took 3,398 s of it). The target made release 1.1's
patched copy, synthesized it at 833 ps, built the grade's layout to GDS
(final DEF ``89d178b4c232...``, the same as ``r36``'s), built release 1.0's
layout for the equivalence bad case (final DEF ``718c62c2...``, as in
``r22``), and ran the grade's whole sign-off and then its own checks. A
first start with ``make -j2`` stopped at once, because the flow's own
makefile is not safe in parallel; the build folder was emptied and the
target run again without ``-j``.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 502 s
  PASS  bench        16 of 16 items passed, 356 s
  PASS  mutants      2 of 2 items passed, 1707 s
  PASS  clocks       16 of 16 items passed, 3398 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... power_mw=83.677 period_ns=0.833 setup_slack_ns=0.043632 hold_slack_ns=0.016503 ...
  SIGNOFF PASS holbeach_atc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those of ``r35``, which
recorded ``r34``'s layout; ``r36``'s change to the clock tree's landing
step moved none of them by more than 2% (setup +43.6 against +42.5 ps,
hold +16.5 against +16.1 ps, power 83.7 mW against 83.7 mW). Mutants drew
over the patched RTL and caught 27 of 30 and 15 of 20, as in ``r26``.

Every own check passed::

  PASS  check-clock-tree
  PASS  check-crossing-skew
  PASS  check-vt
  PASS  check-scan-shift
  PASS  check-four-state-netlist
  PASS  check-scan-shift-bad
  PASS  check-four-state-netlist-bad
  PASS  check-clocks-bad
  PASS  check-floorplan
  PASS  grade-floorplan-bad
  PASS  grade-final-eqcheck
  PASS  grade-final-eqcheck-bad

.. list-table:: Clock check on sign-off's extraction
   :header-rows: 1

   * - clock
     - SS first / mean / last (ps)
     - SS skew (ps)
     - FF last (ps)
     - FF skew (ps)
   * - clk_core
     - 289.3 / 297.6 / 316.0
     - 26.7
     - 218.8
     - 23.0
   * - clk_dev
     - 312.7 / 323.4 / 329.5
     - 16.8
     - 219.3
     - 13.9
   * - clk_sec
     - 274.7 / 281.1 / 282.4
     - 7.7
     - 182.9
     - 7.3
   * - scan_clk, shift mode
     - 248.0 / 293.3 / 311.6
     - 63.5
     - 212.2
     - 53.5

The 1,517 crossing flops differ by at most 34.7 ps at SS and 22.2 ps at FF.
SLVT cells are 17.9% of the cells. All 13,749 scan flops are on the 16
chains (859 or 860 each), release 1.1's two response registers included,
and every chain shifted its input through the final netlist. The placed
layout's utilization is 54.7% (starting utilization 52.3%). The final
netlist is equivalent to the patched RTL, and release 1.0's final netlist
against the same RTL is not, on ``axil_bresp[1]``.

``make views-fast`` in the same checkout then built the hand-off views in
46 s and read them back: the LEF and the pin order equal release 1.0's,
made again from release 1.0's final database, and a copy with moved pins
differs. The small top of the read-back timed 837 of the 1,003 data ports,
with func SS setup +517.9 ps and hold +86.7 ps, and shift SS +4,574.9 and
+94.7 ps.

Releases 1.0 and 1.1 were rebuilt beside it, in a second clean clone of
``6c7cb6d`` (``make eco-layout NUM_CORES=8``, 04:50 to 05:00): release
1.0's final DEF came out as ``718c62c2...`` and release 1.1's as
``70957add...``, those of ``r22`` and ``r26``. Their whole sign-offs were
not run again.
