r40 to r46, r48, r49: release 2.1's layouts, from release 2.0's settings to the one released
===========================================================================================

Every run below is a whole layout of the grade from synthesis to the ECO
round, in release 1.0's outline, at the pinned eight threads. Synthesis
gates register clocks in all of them: with ``set_clock_gating`` on enables
of four bits and more, it made 621 clock gates for 3,921 register bits and
left 2,066 bits with late or untimed enables and 136 in small sets on their
multiplexers (74,465 cells against release 2.0's 81,005). Each layout was
judged by sign-off's power, slack, electrical and placement checks on its
own extraction (``signoff run signoff/holbeach_atc_fast_lp.toml --only
power,slack,electrical,placement``, each in an output folder of its own),
and by the own Vt check. ``r40`` was built in a scratch folder, with
release 2.0's settings file and the floorplan hook of release 2.1; the
others in ``build/fast_lp``.

.. list-table:: Sign-off figures of each layout (non-memory power in mW, slack in ps at the worst corner and mode)
   :header-rows: 1

   * - run
     - change
     - non-memory power
     - clock / sequential / combinational
     - setup
     - hold
     - SLVT
     - cell area (um2)
     - electrical
   * - ``r37``
     - release 2.0
     - 29.413
     - 9.705 / 16.906 / 2.802
     - +43.6
     - +16.5
     - 17.9%
     - 12,855.2
     - pass
   * - ``r40``
     - gated synthesis; gates' test enable on ``scan_en``
     - 25.493
     - 10.726 / 11.965 / 2.803
     - +27.9
     - +7.8
     - 22.0%
     - 13,007.0
     - 93 slews over
   * - ``r41``
     - the flow's own power recovery
     - stopped
     -
     -
     -
     -
     -
     -
   * - ``r42``
     - power recovery by ``repair_timing -recover_power``
     - not judged
     -
     -
     -
     -
     -
     -
   * - ``r43``
     - SLVT to LVT by slack (30 ps), scan trees repaired
     - 25.322
     - 10.744 / 11.964 / 2.614
     - +9.2
     - +12.5
     - 8.3%
     - 13,008.6
     - pass
   * - ``r44``
     - held ports (``r38``), slew margin 10%, gated leaves, sizes and SLVT by slack (45/30 ps)
     - 24.400
     - 9.821 / 11.960 / 2.619
     - +24.4
     - -15.2
     - 16.7%
     - 12,707.8
     - pass
   * - ``r45``
     - hold slack bounds the swaps (25 ps), hold buffers keep size, hold repaired again
     - 24.407
     - 9.820 / 11.960 / 2.627
     - +29.8
     - +0.7
     - 16.5%
     - 12,764.3
     - pass
   * - ``r46``
     - swap margin 40 ps, hold bound 40 ps
     - 24.426
     - 9.824 / 11.961 / 2.641
     - +26.7
     - +3.1
     - 17.5%
     - 12,765.4
     - pass; clock slew over in ``r47``
   * - ``r48``
     - each gate whose buffer goes moves to the buffer's place, one drive up
     - not judged
     -
     -
     -
     - 19.0%
     - 12,838.4
     -
   * - ``r49``
     - the buffer stays where a register lies over 12 um from its gate
     - 24.492
     - 9.885 / 11.958 / 2.650
     - +19.4
     - +11.7
     - 16.3%
     - 12,836.3
     - pass

``r40``. Gating cut the registers' power by 4.9 mW. The 655 gates and the
buffers behind them added 1.0 mW to the clock, so non-memory power fell by
13.3%. Three things were left. The 621 gates' test enables, joined to
``scan_en``, loaded a scan-enable tree that no repair had ever timed (93
pins at 408 to 418 ps at SS against 320 ps, which is how ``r38`` found the
cause). The SLVT share rose to 22.0%. And cell area rose by 152 um2: the
gates took 163 um2 and the tree builder put a BUFx12 behind 474 of them
(200 um2 of tree buffers in all), while synthesis saved 450 um2 of logic.
The first gated layout's own clock checks passed (clk_core 327.3 ps at SS,
skew 38.3 ps; scan_clk skew 66.3 ps).

``r41``. The flow's ``RECOVER_POWER`` stops at global route, on a power
report that names no scene (``STA-0103``).

``r42``. ``repair_timing -recover_power 100`` at global route took its
changes back ("it saved no area, or it cost slack"). The scan-tree repair
of that run set the lifted constants back to func mode's values in the ECO
round, which times shift mode, and the round then repaired shift mode
against func values (-482 ps). The layout was dropped, and the held-port
proc of ``r38``, which reads the values back from the timer, replaced that
repair.

``r43``. SLVT cells whose output kept over 30 ps of setup slack on the
global-route estimate went to LVT in batches (13,134 cells), each batch
taken back if the worst slack fell. SLVT fell to 8.3%, but sign-off's setup
slack fell from +27.9 to +9.2 ps, because every path could drop to the
worst slack before the swaps. Cell area was still over release 2.0's.

``r44``. Four measures together. Repairs ran with the held ports' constants
lifted and a 10% slew margin (``r38``). Where a clock gate drove one buffer
and that buffer ten registers or fewer, the registers went on the gate's net
and the buffer went (412 of them). Cells with over 45 ps of slack went to
the next smaller drive (6,639) and SLVT cells to LVT (4,141), each put back
if its output fell under 30 ps. Power fell to 24.400 mW (-17.0%), area to
12,707.8 um2 and SLVT to 16.7%, but hold missed by 15.2 ps at FF in func
mode on five endpoints, from the dev divider into its phase register::

  u_clock_reset/u_dev_divider/u_divider_reg/QN (DFFHQNx3_ASAP7_75t_SL)  0.0530
  ... hold22247/Y .. hold22286/Y (10 x BUFx3_ASAP7_75t_R)             0.2059
  u_clock_reset/u_dev_divider/u_phase_reg/D                           0.2059
  library hold time 0.0059, clock 0.2152, slack                      -0.0152

The hold buffers on that path had been made smaller, and a smaller buffer
into a light load is faster. The own checks passed on this layout with its
sign-off extraction: clock trees at SS and FF in both modes (clk_core 324.2
ps, skew 54.8 ps at SS; scan_clk skew under 80 ps), crossings, the Vt
check, scan shift through the 16 chains, four-state from all X on the
netlist, and every bad case.

``r45``. Hold buffers now keep their size, a cell is changed only while its
output keeps 25 ps of hold slack, and hold is repaired once more after the
swaps (400 buffers). Hold passed, but by 0.7 ps, at FF in func mode into a
tag memory's ``ce_in`` from the same divider.

``r46``. With a margin of 40 ps and a hold bound of 40 ps, 4,811 cells went
smaller and 3,283 to LVT, and 407 hold buffers came back. Every check run
passed: setup +26.7 ps, hold +3.1 ps (the four tag memories' ``ce_in`` are
the only endpoints under 12 ps), SLVT 17.5%, cell area 12,765.4 um2 and
non-memory power 24.426 mW (-17.0%). The record run ``r47`` was made on
this layout (final DEF ``2d5e66e7...``). It failed only sign-off's clock
slew at TT, on 27 register clock pins behind five gates that had lost their
buffer and stood 20 to 27 um from their registers (66.5 ps, limit 60;
``r47_release_2_1_record_run.rst``).

``r48``. Each gate whose buffer went was moved to the buffer's place and
made one drive up. The gated registers' clocks came earlier, hold repair
added 628 buffers more, fewer SLVT cells kept their 40 ps of hold slack for
the swap (1,986 to LVT), and SLVT ended at 19.0%, over the goal, with cell
area at 12,838.4 um2. It was not taken to sign-off.

``r49``. Back to ``r46``'s gates where they stand, but a gate keeps its
buffer when any of its registers lies over 12 um from it (21 gates; 391
buffers go). Every check run passed: setup +19.4 ps (func SS), hold +11.7
ps (func FF), SLVT 16.3%, cell area 12,836.3 um2, and non-memory power
24.492 mW (-16.7%). On sign-off's TT extraction, measured with the kit's
TT views in the flow's timer, no register clock pin behind a gate reads
over 45 ps. This is release 2.1's layout (final DEF ``27ae492a...``,
``7498416``).

What was not run: sign-off's other checks on ``r40`` to ``r49`` (``r46``'s
and ``r49``'s ran in ``r47`` and in the release run); the own checks on
``r40``, ``r43``, ``r45`` and ``r48``; the equivalence of ``r44``'s final netlist, whose run stopped
because the recursive make took the edited hooks for a reason to place
again. Freeing the kit's HB delay cells for hold repair, a larger bound on
the registers behind a gate, and gating the 2,066 bits with late enables
were not tried.
