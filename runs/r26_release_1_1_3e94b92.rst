r26: release 1.1, the whole make signoff-eco --release of ``3e94b92``
======================================================================

``make signoff-eco SIGNOFF_FLAGS=--release`` ran in a clean clone of
``3e94b92`` into an empty build folder, in the project's usual place so
that the lock was compared, from 23:36 to 01:52 (2 h 16 min; the
constraints audit took 7,780 s of it). The target rebuilt release 1.0 to
its final layout, whose DEF came out as in ``r22`` (sha256
``718c62c2...``), applied the patch, ran the ECO round (final DEF
``70957add...``, as in the working build), and ran the ECO configuration's
whole sign-off and then its own checks.

::

  PASS  frozen       8 of 8 items passed, 261 s
  PASS  coverage     3 of 3 items passed, 433 s
  PASS  equiv        6 of 6 items passed, 451 s
  PASS  slack        42 of 42 items passed, 506 s
  PASS  bench        16 of 16 items passed, 508 s
  PASS  rtl          6 of 6 items passed, 1257 s
  PASS  gatesim      24 of 24 items passed, 1519 s
  PASS  mutants      2 of 2 items passed, 1798 s
  PASS  clocks       16 of 16 items passed, 7779 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS holbeach_atc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock passed and no row of ``signoff/pending`` was open. The clock pin
that failed in ``r25`` (68.2 ps of slew at TT) is now 24.6 ps, and the
worst clock pin of the block is 42.3 ps, as in release 1.0. The mutant run
drew over the patched RTL and caught 27 of 30 and 15 of 20, with the same
survivors as release 1.0's ``r27``.

Every own check of ``make signoff-eco`` passed: clock tree and crossing
skew at SS and FF in both modes, SLVT share, floorplan, scan trace and shift
through the ECO netlist, four-state on the patched RTL and on the ECO
netlist, the added registers' clock arrival, equivalence of the ECO netlist
with the patched RTL, and the bad cases of each (release 1.0's netlist
against the patched RTL, a stale patch, the planted clock, floorplan, scan
and four-state faults).

``make views-eco`` then built the views in the same checkout (53 s) and
read them back: the top read-back timed 837 of 1,003 data ports (func SS
+595.3 / +78.4 ps, shift SS +4,534.3 / +82.8 ps), the SPEF and SDC
read-backs passed, their bad cases failed, and the abstract and pin order
equalled release 1.0's, made again from its final database, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``r26``
   * - cells added / removed / resized / moved
     - at most 60 / 2 / 0 / 0
     - 50 / 2 / 0 / 0
   * - nets routed again
     - at most 120
     - 91
   * - setup, worst of both modes and three corners
     - not negative
     - +13.5 ps (shift SS)
   * - hold, worst
     - not negative
     - +14.3 ps (func FF)
   * - clk_dev at SS: first / mean / last, skew
     - 420 ps, 80 ps
     - 309.2 / 320.8 / 324.3 ps, 15.1 ps
   * - added registers from clk_dev's mean, SS / FF
     -
     - +2.6, +3.1 / +1.6, +2.1 ps
   * - IR drop VDD / VSS
     - 3%
     - 1.06% / 0.99%
   * - power
     -
     - 75.45 mW
   * - timed endpoints
     -
     - 57,382

Not run in this checkout: ``make picture-eco``, whose picture was drawn from
the working build's final round, with the same DEF.
