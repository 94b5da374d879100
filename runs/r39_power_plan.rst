r39: where release 2.0's power goes, and the plan for release 2.1
=================================================================

Release 2.0's layout (run ``r37``, final DEF ``89d178b4...``) reads
83.677 mW in sign-off's power check, on the bench's workload at 833 ps
(7,712.6 ns, TT, sign-off's own extraction and activity). The memories take
54.265 mW of it, so the non-memory power that release 2.1 must cut by 10%
is 29.413 mW. The check's figures split it as follows.

.. list-table:: Release 2.0's power by the check's figures (r37, mW)
   :header-rows: 1

   * - figure
     - mW
   * - clock (tree buffers and gates)
     - 9.705
   * - sequential (registers)
     - 16.906
   * - combinational
     - 2.802
   * - memories
     - 54.265
   * - internal / switching / leakage, all cells
     - 60.710 / 7.391 / 1.576
   * - total
     - 83.677

The per-instance table of the same check (``power/instances.tsv``) gives
the split by kind of cell. ``scripts/power_split.py`` reads it; its sums
match the check's non-memory figure to the last digit.

.. list-table:: Release 2.0's non-memory power by kind (r37, mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
   * - registers
     - 13,761
     - 16.830
     - 0.067
     - 0.008
     - 16.906
   * - clock tree buffers
     - 661
     - 4.300
     - 5.338
     - 0.033
     - 9.671
   * - repair buffers
     - 11,590
     - 0.229
     - 1.173
     - 0.070
     - 1.472
   * - other logic
     - 65,768
     - 0.477
     - 0.517
     - 0.173
     - 1.166
   * - hold buffers
     - 5,128
     - 0.101
     - 0.045
     - 0.001
     - 0.147
   * - clock gates
     - 34
     - 0.032
     - 0.000
     - 0.001
     - 0.033
   * - port buffers
     - 772
     - 0.006
     - 0.012
     - 0.000
     - 0.017

Almost all of it is the clock. A register's own power (1.22 uW on the
mean) is the internal power of its clock pin, which toggles every cycle
whether the register loads or not, and the tree buffers' power is the
switching of the leaf nets into those pins. Of the registers, 6,724 are the
miss table's (9.554 mW), 1,627 the lookup pipe's (2.485 mW), 1,039 the
completion parser's (1.504 mW) and 545 the request builder's (0.787 mW).
The PASID table's 1,720 registers, behind the RTL's own 32 clock gates,
take 0.653 mW, a third of a free-running register each. By Vt, SLVT cells
take 11.0 mW, but 9.7 mW of that is the clock tree, which is SLVT for
clk_core's insertion cap; leakage is 0.3 mW outside the memories, at TT.
Hold buffers (0.15 mW) and logic outside the clock are small.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - expected gain
     - judged by
   * - clock gating by synthesis: enables of four bits and more become
       gates, whose test enable the layout joins to ``scan_en``
     - registers 16.9 to about 12 mW, gates and their tree up to 1 mW more:
       about 4 mW
     - ``signoff run --only power`` on a routed trial (``r40``)
   * - slew repair at its cause (``r38``), margin 20% to 10%
     - fewer repair buffers; needed for the electrical check with gates on
       ``scan_en``
     - the electrical check on each trial
   * - SLVT and sizes given back by slack after global route
     - the SLVT share under 17.9%, a little leakage; cell area back under
       12,855 um2
     - the own Vt check, the placement check's cell area, the slack check
   * - buffers behind clock gates taken out where the gate drives few
       registers
     - tree buffers and area
     - the own clock checks and the power check
   * - fewer hold buffers
     - at most 0.15 mW
     - not pursued

The goal set in ``signoff/holbeach_atc_fast_lp.toml`` before the layout
runs is 26.0 mW of non-memory power, from the first gated trial's 25.493 mW
(``r40``) with 2% left for the repairs that came after it. The bound of the
release is 26.471 mW (10% below release 2.0's).

What was not looked at: power at SS or FF (the check's corner is TT), and
glitch power, which the check's activity leaves out.
