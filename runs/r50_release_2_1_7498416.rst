r50: release 2.1, the release run of ``7498416``
=================================================

``make signoff-fast-lp SIGNOFF_FLAGS=--release`` ran in a clean clone of
``7498416`` into an empty build folder, at the pinned eight threads, with
the lock compared. It built release 1.0's layout (for the equivalence bad
case and the views' comparison), synthesized release 2.1 with clock
gating, laid it out to the final DEF ``27ae492a...`` (the same as ``r49``
in the working checkout) and ran the whole sign-off and the own checks, in
3,647 s::

  PASS  clocks       16 of 16 items passed, 2840 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS holbeach_atc_fast_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the rows of the record run ``r47``,
which was made on ``r46``'s layout, and found every figure within 2% (a
slack within 2% of the period). All 14 own checks passed:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - clock trees, SS and FF, func and shift
     - clk_core 322.5 ps at SS (cap 350), skew 51.9 ps; clk_dev 339.0 ps,
       33.2 ps; clk_sec 299.0 ps, 5.1 ps; scan_clk skew 51.9 ps at SS,
       38.6 ps at FF
   * - crossing arrivals, SS and FF
     - 1,517 crossing flops, worst difference 45.7 ps at SS and 22.9 ps at
       FF (limit 80 ps)
   * - SLVT share, at 35% and at release 2.0's 17.9%
     - 16.3%
   * - scan trace and shift
     - 16 chains, every scan flop on one
   * - four-state start of the final netlist
     - no control output unknown after reset
   * - floorplan
     - starting utilization 51.1% in release 1.0's outline (at most 56%)
   * - equivalence of the final netlist with the patched RTL
     - equivalent; release 1.0's final netlist against it differs on
       ``axil_bresp[1]``
   * - bad cases (scan, four-state, clocks, Vt, floorplan, equivalence)
     - each fails as planted

Power, by sign-off's power check on the bench's workload (7,712.6 ns at
833 ps, TT), against release 2.0's ``r37``:

.. list-table:: Power (mW)
   :header-rows: 1

   * - part
     - ``r37``
     - ``r50``
   * - clock (tree buffers and gates)
     - 9.705
     - 9.885
   * - sequential (registers)
     - 16.906
     - 11.958
   * - combinational
     - 2.802
     - 2.650
   * - outside the memories
     - 29.413
     - 24.492 (-16.7%)
   * - memories (an estimate)
     - 54.265
     - 54.232
   * - total
     - 83.677
     - 78.724
   * - of it leakage
     - 1.576
     - 1.575

By kind of cell (``scripts/power_split.py`` on the check's instance table),
the registers fell from 16.906 to 11.958 mW, the tree buffers from 9.671 to
9.065 mW (698 buffers against 661, most of the new ones behind clock
gates), and the 655 clock gates take 0.820 mW. The miss table's registers
fell from 9.554 to 7.347 mW, the completion parser's from 1.504 to 0.473
mW and the request builder's from 0.787 to 0.467 mW. Leakage stayed put,
because the check's corner is TT, where it is small.

``make views-fast-lp`` then ran in the same checkout (views in
``build/fast_lp/views``); see the integration notes for its read-back.
It first stopped in the views target, which looked for a limits file of
release 2.1's own name (``FileNotFoundError`` in the memory power table);
``a4a3935`` gives it the locked limits file that release 2.1 shares with
release 2.0, and the rerun in the same checkout passed in 70 s: LEF and GDS
checks, the top read-back in both modes (837 of 1,003 data ports timed;
func SS setup +301.0 ps, hold +78.2 ps), the parasitics and constraints
read-back, the bad cases, and the abstract and pin order equal to release
1.0's.

The releases that stay were rebuilt in another clean clone (``746c0b2``,
then ``4a02bef``, which hold the same files for them as ``7498416``):
``make flow-eco``, ``make eco-layout`` and ``make grade-flow`` gave the
final DEFs ``718c62c2...``, ``70957add...`` and ``89d178b4...``, those of
``r22``, ``r26`` and ``r37``. ``check-vt`` passed on each of the three
layouts there, and ``check-vt-bad`` and ``check-clocks-bad`` passed, since
``scripts/check_vt.py`` is the one script of their own checks that
changed. CI (``.ci/run``, empty ``HOME``) passed on ``7498416`` in a fresh
clone in 1,127 s.
