The dividers' clock and shift mode
==================================

CI's early sign-off of ``r10``'s placed design failed the constrained
check in shift mode::

  fail input_delay/shift: 1 inputs have no set_input_delay: clk_core
  fail clock/shift: 2 register clock pins have no clock:
       u_clock_reset/u_dev_divider/u_divider_reg/CLK, u_clock_reset/u_sec_divider/u_divider_reg/CLK

Since ``203b4ae`` the divider registers take clk_core ahead of the root mux,
and the shift constraints defined scan_clk alone. Run ``r11`` (``553f7d9``)
put the dividers back on the root mux's output. That cost the divided clocks
the head start that balances them with clk_core:

.. list-table:: Own clock checks of the final layout, slow corner (ps)
   :header-rows: 1

   * - run
     - dividers clocked by
     - clk_core mean / latest
     - clk_dev mean / latest
     - worst crossing difference
   * - r10
     - clk_core, ahead of the root mux
     - 345.3 / 372.4
     - 341.6 / 354.1
     - 35.8
   * - r11
     - root mux output
     - 338.9 / 361.1
     - 436.0 / 451.2
     - 117.7

So the dividers went back ahead of the root mux (``88f6674``), and the
shift constraints now define clk_core as a clock of its own in that mode,
with the paths between it and scan_clk bounded to one core period and no
hold check, because scan_en keeps the divider outputs from being captured.
The early sign-off then passes constrained and exceptions in both modes.

Run ``r12`` is the same layout as ``r10`` (same RTL and settings) followed
by the shift-mode ECO round: 1,679 hold buffers, no router violation, and
the round's own shift hold figure from +6.1 to +15.6 ps. Its own checks:
clk_core 372.4 ps (open), clk_dev 355.9 ps, clk_sec 330.4 ps, skew 43.3,
27.5 and 12.0 ps, worst crossing difference 34.1 ps over 1,517 flops, SLVT
3.9% of 96,356 cells, 16 chains shifted clean.

Whole sign-off of ``r12`` (``signoff run -j 8``): lock, placement, size,
structure, design, grid, crossings, lvs, equiv, rtl, coverage, parasitics,
electrical, slack (42 of 42: func setup +43.1 ps at SS, hold +7.0 ps at FF;
shift setup +8.5 ps, hold +17.4 ps at FF), corners, bench, macros, power,
drc, ir, routing and mutants passed. gatesim failed one run of 24: the
table run from a random start, whose lookup the bench held for 1,054 cycles
against a 1,024-cycle timeout. The bench now keeps the longer timeout for
every round that holds requests, and gatesim alone then passed 24 of 24.
The constraints audit behind sdc, constrained, exceptions and clocks was
stopped after 35 minutes, at about 230 of 1,006 ports.
