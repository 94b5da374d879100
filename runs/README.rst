Runs
====

Each row is one run of the flow, at four or eight threads, on the committed
scripts unless the commit column says otherwise. Timing is at the slow
corner, func mode. Up to r12, WNS and TNS are read after placement
(``3_5_place_dp``) unless the stage says otherwise; from r13 on, WNS is
clk_core's worst setup slack on the base final layout with the flow's
extraction. Overflow is the number of global-route edges over capacity. The
records beside this file give the paths, diagnosis and fix of the runs that
decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - r01
     - ``cf96e09`` to ``84fb53a``
     - synthesis
     - +3 to +13 (estimate)
     -
     -
     -
     -
     - 85,226 / 16,991 to 72,229 / 15,497
     - ``r01_first_synthesis.rst``
   * - r02
     - ``e556a2b``
     - global placement
     - -240.4 (at 3_3)
     - -16.8
     -
     -
     -
     - 85,226 / 16,991
     - ``r02_first_placement.rst``
   * - r03
     - ``5a13f7c``
     - global placement
     - -167.3 (at 3_3)
     - -49.5
     -
     -
     -
     - 72,229 / 15,497
     - ``r02_first_placement.rst``
   * - r04
     - ``9c916a9``
     - global route
     - -31.9 (at 3_3)
     - -0.16
     -
     - 34
     -
     - 72,529 / 15,549
     - ``r03_clock_trees.rst``
   * - r05
     - ``0d39a13``
     - global route
     - -10.4
     - -0.010
     -
     - 33
     -
     - 72,529 / 15,549
     - ``r03_clock_trees.rst``
   * - r06
     - ``164d35a``
     - global route
     - -36.2
     - -0.095
     -
     - 181
     -
     - 79,623 / 16,377
     - ``r03_clock_trees.rst``
   * - r07
     - ``2b9fa19`` + flow of ``203b4ae``
     - global route
     - -52.5
     - -0.114
     -
     - 93
     -
     - 79,623 / 16,377
     - ``r03_clock_trees.rst``
   * - r08
     - ``203b4ae``
     - global route
     -
     -
     -
     - 155
     -
     - 79,623 / 16,377
     - ``r03_clock_trees.rst``
   * - r09
     - ``8906ea4``
     - detailed route
     - -22.9; 0 at global route
     - -0.149; 0 at global route
     - +24.3 (SS, global route)
     - 190
     - 3 (M4 spacing at abutting SRAMs)
     - 79,623 / 16,377
     - ``r03_clock_trees.rst``, ``r04_routing.rst``
   * - r10
     - ``7a081c3``
     - GDS, whole sign-off
     - -82.0 placed; +43.3 signed (SS)
     - -0.759 placed; 0 signed
     - +12.1 (func FF); -42.6 (shift SS)
     - 146
     - 0 (router and sign-off deck)
     - 91,372 cells in the final layout
     - ``r04_routing.rst``
   * - r11
     - ``553f7d9``
     - GDS and ECO, own checks
     -
     -
     -
     -
     - 0
     -
     - ``r05_divider_clock_in_shift.rst``
   * - r12
     - ``88f6674``
     - GDS, shift ECO, whole sign-off
     - +43.1 signed (func SS), +8.5 (shift SS)
     - 0 signed
     - +7.0 (func FF), +17.4 (shift FF)
     - 146
     - 0 (router and sign-off deck)
     - 96,356 cells in the final layout
     - ``r05_divider_clock_in_shift.rst``
   * - r13
     - ``613450c``
     - clean checkout, GDS, shift ECO, whole sign-off
     - +28.0 (func SS, base layout, flow extraction)
     -
     -
     - 141
     - 0 (router and sign-off deck)
     -
     - ``r13_whole_signoff_613450c.rst``
   * - r14
     - ``2db48b4``
     - base final layout from ``r13``'s placement
     - +39.9
     -
     -
     - 160
     - 0
     -
     - ``r14_clock_path_slvt.rst``
   * - r15
     - ``613450c`` with two tree changes
     - base final layout from ``r13``'s placement
     - +27.3
     -
     -
     - 112
     - 0
     -
     - ``r15_clock_root_stages.rst``
   * - r16
     - ``613450c`` with wide trunks
     - base final layout from ``r13``'s placement
     - +39.0
     -
     -
     - 164
     - 0
     -
     - ``r16_clock_trunks.rst``
   * - r17
     - ``b4930bb``
     - base final layout from ``r13``'s placement
     - +20.6
     -
     -
     - 116
     - 0
     -
     - ``r17_bypass_in_shift.rst``
   * - r18a to r18h
     - ``b4930bb`` to ``b69cf81`` and grid trials
     - base final layout from the floorplan
     - +30.2 (``r18g``)
     -
     -
     - 141 down to 1 (``r18g``)
     - 0 (``r18g``)
     -
     - ``r18_global_route_overflow.rst``
   * - r19
     - ``b69cf81``
     - clean checkout, GDS, shift ECO, whole sign-off (8,070 s)
     - +42.2 func SS, +5.1 shift SS (sign-off)
     - 0
     - +12.4 (func FF)
     - 1
     - 0 (router and sign-off deck)
     - 78,977 cells, buffers and ties aside
     - ``r19_whole_signoff_b69cf81.rst``
   * - r20
     - ``5565847``
     - clean checkout, GDS, shift ECO, whole sign-off (9,797 s), views
     - +43.2 func SS, +13.5 shift SS (sign-off)
     - 0
     - +15.3 (func FF)
     - 1
     - 0 (router and sign-off deck)
     - 78,977 cells, buffers and ties aside
     - ``r20_whole_signoff_5565847.rst``
   * - r21
     - ``c8c6ef8``
     - clean checkout, GDS, shift ECO, whole sign-off with ``--record``
       (9,064 s), views
     - +43.2 func SS, +13.5 shift SS (sign-off)
     - 0
     - +15.3 (func FF)
     - 1
     - 0 (router and sign-off deck)
     - 78,977 cells, buffers and ties aside
     - ``r21_record_run_c8c6ef8.rst``
   * - r22
     - ``ce55ee3``
     - clean checkout, GDS, shift ECO, whole sign-off with ``--release``
       (8,847 s), views: release 1.0, SIGNOFF PASS
     - +43.2 func SS, +13.5 shift SS (sign-off)
     - 0
     - +15.3 (func FF)
     - 1
     - 0 (router and sign-off deck)
     - 78,977 cells, buffers and ties aside
     - ``r22_release_ce55ee3.rst``
   * - r23
     - ``ce55ee3`` with trial changes (not committed)
     - global route from ``r21``'s clock tree or global placement
     -
     -
     -
     - 1 to 40 (M2 adjustment), 2 (padding)
     -
     -
     - ``r23_m2_adjustment.rst``
   * - r24
     - ``b4b9d32`` and the trial rounds before it
     - release 1.1 ECO round on ``r22``'s final database (under a minute),
       ``--only frozen,slack,electrical``, own checks
     - +43.2 func SS, +13.5 shift SS (sign-off, final round)
     - 0
     - +13.7 (func FF)
     - no new global route; 90 nets routed again
     - 0 (router)
     - 50 cells added, 2 removed
     - ``r24_release_1_1_eco_round.rst``
   * - r25
     - ``b4b9d32``
     - clean checkout, release 1.0 rebuilt, ECO round, whole sign-off of
       the ECO's configuration with ``--record`` (3 h 13 min), own checks
     - +43.2 func SS, +13.5 shift SS (sign-off)
     - 0
     - +13.7 (func FF)
     - 1 (release 1.0's)
     - 0 (router and sign-off deck)
     - 79,130 cells, buffers and ties aside
     - ``r25_release_1_1_record_run.rst``
   * - r27
     - ``e34b633`` and later (bench), ``r22``'s layout
     - release 1.0's lock, design, bench, coverage, gate-level simulation
       and mutants with the shared bench
     -
     -
     -
     -
     -
     -
     - ``r27_release_1_0_shared_bench.rst``
   * - r26
     - ``3e94b92``
     - clean checkout, release 1.0 rebuilt, ECO round, whole sign-off of
       the ECO's configuration with ``--release`` (2 h 16 min), own checks,
       views: release 1.1, SIGNOFF PASS
     - +43.2 func SS, +13.5 shift SS (sign-off)
     - 0
     - +14.3 (func FF)
     - 1 (release 1.0's)
     - 0 (router and sign-off deck)
     - 79,130 cells, buffers and ties aside; 50 added, 2 removed
     - ``r26_release_1_1_3e94b92.rst``
   * - r28
     - ``b1f9025``, ``r26``'s layout
     - the speed grade's plan: release 1.1's final layout timed at 833 ps
       (``--only slack``) and by path class
     - -61.6 func SS, -94.5 shift SS (sign-off)
     - -50.1 func, -23.4 shift
     - +14.3 (func FF)
     -
     -
     -
     - ``r28_speed_grade_plan.rst``
   * - r29
     - ``32dca38``
     - the grade's first layout, release 1.1's settings in the given
       outline, ``--only slack,electrical``
     - +13.1 (sign-off, worst of all)
     - 0
     - +15.1
     - 7 first, 1 after repair
     -
     - 81,015 cells after synthesis, 52.3% starting utilization
     - ``r29_speed_grade_closure.rst``
   * - r30
     - ``6f1b276`` in part (scratch)
     - M4 to M7 reserve 10%
     - +15.1 shift (flow)
     -
     -
     - 0
     -
     -
     - ``r29_speed_grade_closure.rst``
   * - r31
     - ``6f1b276`` (scratch)
     - port buffers put back after global route, overflow guard
     - -26.0 shift SS (sign-off)
     - -2.9 shift
     - +15.6
     - 0
     -
     -
     - ``r29_speed_grade_closure.rst``
   * - r32
     - ``6f1b276`` and edits (four runs)
     - slew margin 20%, and two settings that changed nothing
     -
     -
     -
     - 1 after repair; the flow stops
     -
     -
     - ``r29_speed_grade_closure.rst``
   * - r33
     - edits of ``6f1b276`` (scratch)
     - M5 straps at 10.8 um, ``--only slack,electrical,power,ir,grid``
     - -108.2 shift SS (sign-off)
     - -93.3 shift
     - +16.9
     - 0
     -
     - drop 1.18%, 83.9 mW
     - ``r29_speed_grade_closure.rst``
   * - r34
     - ``01e9e87``
     - the flow reads shift mode's divider bound; ECO slew repair
     - +42.5 (sign-off, worst of all)
     - 0
     - +16.1
     - 0
     -
     - SLVT 19.6%; final DEF ``7132d783...``
     - ``r29_speed_grade_closure.rst``
   * - r35
     - ``01e9e87``, ``r34``'s layout
     - whole sign-off of the grade with ``--record``, own checks
     - see the record
     -
     -
     - 0
     -
     -
     - ``r35_speed_grade_record_run.rst``
   * - r36
     - ``3617333``
     - divided clocks land within 15 ps; ``--only slack,electrical``, own
       checks, path classes
     - +43.6 (sign-off, worst of all)
     - 0
     - +16.5
     - 0
     -
     - SLVT 17.9%; scan_clk shift skew 63.5 ps
     - ``r29_speed_grade_closure.rst``
   * - r37
     - ``6c7cb6d``
     - clean checkout, the grade rebuilt, whole sign-off with
       ``--release`` (1 h 7 min), own checks, views: release 2.0, SIGNOFF
       PASS; releases 1.0 and 1.1 rebuilt to ``r22``'s and ``r26``'s DEFs
     - +43.6 func SS, +61.2 shift SS (sign-off)
     - 0
     - +16.5 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - 81,005 cells after synthesis, 56.6% utilization, 83.7 mW
     - ``r37_release_2_0_6c7cb6d.rst``
   * - r38
     - ``6f1b276`` (scratch), ``r31``'s layout
     - the slew difference between the flow and sign-off: both timers on
       the same pins, ``--only electrical``
     -
     -
     -
     -
     -
     - cause: no slew behind a held port; repaired, 13 of 13
     - ``r38_slew_difference.rst``
   * - r39
     - ``e19329a``, ``r37``'s layout
     - power split of release 2.0 (no run of its own)
     -
     -
     -
     -
     -
     - 29.413 mW outside the memories
     - ``r39_power_plan.rst``
   * - r40
     - scratch, gated synthesis
     - to GDS; ``--only power,slack,electrical``
     - +27.9 (sign-off)
     - 0
     - +7.8
     - 0
     -
     - 25.493 mW; 93 slews over; SLVT 22.0%; 13,007 um2
     - ``r40_release_2_1_layouts.rst``
   * - r41
     - scratch edits
     - the flow's power recovery: stops at global route
     -
     -
     -
     -
     -
     -
     - ``r40_release_2_1_layouts.rst``
   * - r42
     - scratch edits
     - ``repair_timing -recover_power``; ECO round on wrong constants
     -
     -
     -
     -
     -
     - dropped
     - ``r40_release_2_1_layouts.rst``
   * - r43
     - scratch edits
     - SLVT to LVT by slack, no keep value
     - +9.2 (sign-off)
     - 0
     - +12.5
     - 0
     -
     - 25.322 mW; SLVT 8.3%; 13,009 um2
     - ``r40_release_2_1_layouts.rst``
   * - r44
     - scratch edits
     - held ports, gated leaves, sizes and SLVT by slack
     - +24.4 (sign-off)
     - 0
     - -15.2 (func FF)
     - 0
     -
     - 24.400 mW; SLVT 16.7%; 12,708 um2; own checks pass
     - ``r40_release_2_1_layouts.rst``
   * - r45
     - scratch edits
     - hold bound on the swaps, hold repaired again
     - +29.8 (sign-off)
     - 0
     - +0.7
     - 0
     -
     - 24.407 mW; SLVT 16.5%; 12,764 um2
     - ``r40_release_2_1_layouts.rst``
   * - r46
     - ``8da5560``
     - swap margin and hold bound 40 ps
     - +26.7 (sign-off)
     - 0
     - +3.1
     - 0
     -
     - 24.426 mW; SLVT 17.5%; 12,765 um2; DEF ``2d5e66e7...``
     - ``r40_release_2_1_layouts.rst``
   * - r47
     - ``746c0b2``, ``r46``'s layout
     - whole sign-off of release 2.1 with ``--record``, own checks
     - +26.7 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - clocks failed: clock slew 66.5 ps at TT on 27 pins; 14 own checks pass
     - ``r47_release_2_1_record_run.rst``
   * - r48
     - scratch edits
     - gates moved to their buffers' place, one drive up
     -
     -
     -
     - 0
     -
     - SLVT 19.0%; 12,838 um2
     - ``r40_release_2_1_layouts.rst``
   * - r49
     - ``7498416``
     - gates keep their buffer beyond 12 um; ``--only power,slack,electrical,placement``
     - +19.4 (sign-off)
     - 0
     - +11.7
     - 0
     -
     - 24.492 mW; SLVT 16.3%; 12,836 um2; DEF ``27ae492a...``
     - ``r40_release_2_1_layouts.rst``
   * - r50
     - ``7498416``
     - clean checkout, release 2.1 rebuilt, whole sign-off with ``--release``
       (1 h 1 min), own checks, views: release 2.1, SIGNOFF PASS
     - +19.4 func SS, +48.1 shift SS (sign-off)
     - 0
     - +11.7 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - 74,455 cells after synthesis, 12,836 um2, 78.7 mW (24.5 outside the memories)
     - ``r50_release_2_1_7498416.rst``
   * - r51
     - ``6575cd7``
     - spare gate cost measured on ``r50``'s layout (48 nets, four pitches)
     -
     -
     -
     -
     -
     - 54 ps at 10.8 um (AO22 mean)
     - ``r51_spare_plan.rst``
   * - r52
     - working tree before ``d752af2``
     - release 2.2 layout, 16.2 um grid, keep 40 ps; ``--only timing,power``
     - +28.3 (sign-off)
     - 0
     - +16.0
     - 0
     -
     - SLVT 16.9%; 12,738 um2 outside 84 groups
     - ``r52_release_2_2_layouts.rst``
   * - r53 to r55
     - working trees before ``d752af2``
     - 10.8 um grid, keep 54 ps; SLVT back first; no hold bound on it
     - +27.1 (r53, sign-off)
     - 0
     - +15.2 (r53)
     - 0
     -
     - SLVT 18.7%, 17.9%, 17.7%
     - ``r52_release_2_2_layouts.rst``
   * - r56 to r59
     - ``d752af2`` and working trees
     - a group beside the security port; tie cells, registers, margin
     -
     -
     -
     - 0; 2; 2; 1
     -
     - r56: 12,953 um2 outside the spares
     - ``r52_release_2_2_layouts.rst``
   * - r60 to r63
     - working trees up to ``308f429``
     - ties after global route, registers, hold buffers out, SLVT once more
     - +19.7 (r63, sign-off)
     - 0
     - +13.1 (r63, func FF)
     - 0
     -
     - r63: SLVT 17.8%, 12,819.7 um2 outside the spares, DEF ``04703c33...``
     - ``r52_release_2_2_layouts.rst``
   * - r64
     - ``aa3ea46`` to ``bed116b``
     - whole sign-off of r63's layout with ``--record``, own checks
     - +19.7 func SS, +43.8 shift SS (sign-off)
     - 0
     - +13.1 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF PASS; clk_core latest sink 350.3 ps (own check, over 350)
     - ``r64_release_2_2_record_run.rst``
   * - r65
     - ``b126eb3``
     - clean checkout, release 2.2 rebuilt, whole sign-off with ``--release``
     - +19.7 func SS (sign-off)
     - 0
     - +13.1 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF FAIL: the mutant check could not read the RTL while memory ran
       out beside ``r66``; DEF ``04703c33...`` as r63
     - ``r65_release_2_2_b126eb3.rst``
   * - r66
     - ``b126eb3``
     - trial metal-only round on r63's base, whole sign-off with base layers
       kept, stopped 25 minutes in by the memory guard
     - 50.0 at the rewired nets (SS)
     - 0
     - 43.5 at the rewired nets (FF)
     - 0
     - 0 (router and sign-off deck)
     - 18 pin moves, 18 nets rerouted, no cell changed; frozen passed
     - ``r66_release_2_2_trial_round.rst``
   * - r67
     - ``b126eb3``
     - clean checkout, release 2.2 rebuilt, whole sign-off with ``--release``
       (1 h 15 min to the verdict), own checks
     - +19.7 func SS, +43.8 shift SS (sign-off)
     - 0
     - +13.1 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF PASS, record 21 of 21; own clock check 350.3 ps (over 350)
     - ``r67_release_2_2_b126eb3.rst``
   * - r68
     - ``40469d1``
     - ECO round only, on r63's base: macro clock leaves BUFx16f at least,
       and a leaf of their own beyond 15 um (9 larger, 2 added)
     - +44.8 (shift SDC, flow's extraction)
     - 0
     - +16.5 (shift SDC)
     -
     - 0 (router)
     - 98,116 cells; clk_core latest sink 337.2 ps on the flow's extraction;
       DEF ``6809a255...``
     - ``r68_release_2_2_macro_clock_leaves.rst``
   * - r69
     - ``40469d1``
     - whole sign-off of r68's layout with ``--record``, own checks
     - +18.7 func SS, +43.7 shift SS (sign-off)
     - 0
     - +16.1 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF PASS; all 17 own checks passed, clk_core latest sink 342.5 ps
     - ``r69_release_2_2_record_run.rst``
   * - r70
     - ``aca9d5c``
     - trial metal-only round on r68's base, whole sign-off with base layers
       kept, own checks
     - 50.2 at the rewired nets (SS)
     - 0
     - 43.4 at the rewired nets (FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF FAIL on the record alone (no trial rows yet); frozen, goals and
       the rest passed
     - ``r70_release_2_2_trial_round.rst``
   * - r71
     - ``aca9d5c``
     - clean checkout, release 2.2 rebuilt, whole sign-off with ``--release``,
       own checks, views
     - +18.7 func SS, +43.7 shift SS (sign-off)
     - 0
     - +16.1 (func FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF PASS, record 21 of 21; all 17 own checks passed; DEF
       ``6809a255...`` as r68
     - ``r71_release_2_2_aca9d5c.rst``
   * - r72
     - ``aca9d5c``
     - r70's trial layout, whole sign-off with ``--record``, own checks
     - 50.2 at the rewired nets (SS)
     - 0
     - 43.4 at the rewired nets (FF)
     - 0
     - 0 (router and sign-off deck)
     - SIGNOFF PASS, 19 trial record rows written; frozen passed
     - ``r70_release_2_2_trial_round.rst``
   * - r73
     - working tree (RTL of ``6733c3a`` before its own generation step)
     - global route
     - (not reached)
     -
     -
     - 3
     -
     - 78,387 cells after synthesis
     - ``r73_release_2_3_layouts.rst``
   * - r74
     - working tree (spare groups placed as in release 2.2)
     - detailed placement (DPL-0033, overlapping groups)
     - (not reached)
     -
     -
     -
     -
     -
     - ``r73_release_2_3_layouts.rst``
   * - r75 to r77
     - working tree (groups block later groups, spreading after them,
       4 um from macros)
     - global route
     - (not reached)
     -
     -
     - 3, 1, 1
     -
     -
     - ``r73_release_2_3_layouts.rst``
   * - r78 to r81
     - working tree (register files at 8 um, more global-route rounds)
     - global route
     - (not reached)
     -
     -
     - 1 edge into the reserve
     -
     -
     - ``r73_release_2_3_layouts.rst``
   * - r82
     - working tree (reserve rule)
     - ECO round
     - -82.6
     - -49.8
     - +16.9
     - 1 edge into the reserve
     - 0
     -
     - ``r73_release_2_3_layouts.rst``
   * - r83
     - ``84ec65b`` (shorter miss-table paths), release 2.2's placement
     - global route
     - +26.8 (after global route)
     - 0
     -
     - 5 edges into the reserve
     -
     - 79,904 cells after synthesis
     - ``r73_release_2_3_layouts.rst``
   * - r84
     - ``e840d17``
     - ECO round
     - +25.1
     - 0
     - +16.7
     - 2 edges into the reserve
     - 0
     - starting utilization 55.6%
     - ``r73_release_2_3_layouts.rst``
   * - r85
     - ``e840d17``, r84's layout
     - whole sign-off with ``--record``, stopped after slack and mutants
       had failed (no rows written)
     - -3.9 func SS (sign-off)
     -
     - -3.9 func FF (sign-off)
     - 2 edges into the reserve
     - 0 (sign-off deck)
     - slack 34 of 36, mutants 25 of 30 (bench before ``b3e880e``)
     - ``r85_release_2_3_record_run.rst``
   * - r86
     - ``1692ae4``, clean clone (final DEF ``0a56a692...``)
     - whole sign-off with ``--record``: SIGNOFF FAIL on the cell area goal;
       own clock tree, spare and equivalence checks failed
     - +8.4 func SS (sign-off)
     - 0
     - +3.6 func FF (sign-off)
     - 2 edges into the reserve
     - 0 (sign-off deck)
     - 103,179 / 14,676.1
     - ``r86_release_2_3_record_run.rst``
   * - r87
     - ``1977a60`` to ``303ea94``
     - ECO round; sign-off slack and electrical checks
     - +29.6 func SS (sign-off, ``303ea94``)
     - 0
     - +16.1 func FF (sign-off)
     - 1 edge into the reserve
     -
     - 14,811.6 (``1977a60``)
     - ``r86_release_2_3_record_run.rst``
   * - r88
     - ``303ea94``, clean clone (final DEF ``65fbbab2...``)
     - whole sign-off with ``--record``: SIGNOFF FAIL on the cell area goal
       and the clock slew at TT; own checks stopped after the final
       netlist's equivalence
     - +29.6 func SS (sign-off)
     - 0
     - +16.1 func FF (sign-off)
     - 1 edge into the reserve
     - 0 (sign-off deck)
     - 105,072 / 14,810.1
     - ``r88_release_2_3_record_run.rst``
   * - r89
     - ``b92ebc7``, clean clone (final DEF ``3e74a597...``)
     - whole sign-off with ``--record``: SIGNOFF FAIL on the cell area goal
       alone; clocks passed (slew 52.8 ps at TT)
     - +28.9 func SS (sign-off)
     - 0
     - +15.9 func FF (sign-off)
     - 1 edge into the reserve
     - 0 (sign-off deck)
     - 105,114 / 14,815.0
     - ``r88_release_2_3_record_run.rst``
   * - r90
     - ``b92ebc7`` (synthesized netlist; release 2.2's; three mixed RTLs)
     - equivalence trials, one change of the proof's job at a time
     -
     -
     -
     -
     -
     - 79,894 cells after synthesis
     - ``tools/README.rst`` (*Equivalence*)
   * - r91
     - ``950cff0`` (``r89``'s layout)
     - hand-off views, read-back and their bad cases; abstract and pin order
       against release 1.0's built at ``v2.2``: equal
     -
     -
     -
     -
     -
     -
     - ``r88_release_2_3_record_run.rst``
   * - r92
     - ``950cff0`` (``r89``'s layout)
     - whole sign-off with ``--release``: SIGNOFF FAIL on the cell area goal
       alone, record 26 of 26; own checks as ``r89``'s
     - +28.9 func SS (sign-off)
     - 0
     - +15.9 func FF (sign-off)
     - 1 edge into the reserve
     - 0 (sign-off deck)
     - 105,114 / 14,815.0
     - ``r88_release_2_3_record_run.rst``
   * - r93
     - ``c437dc8`` with hold repair unpadded
     - ``make sp-flow`` (trial)
     - +33.5 func (flow)
     - 0
     - +14.2 (flow)
     - 2 edges into the reserve
     -
     - 14,434.5 um2
     - ``r93_release_2_3_area_trials.rst``
   * - r94 to r105
     - ``c437dc8`` with the trial settings
     - ``make sp-flow`` (trials; four stopped at global route, three in
       the ECO round)
     - +28.2 to +41.4 func (flow)
     - 0
     - +2.1 to +14.7 (flow)
     - up to six edges into the reserve or one over its tracks
     -
     - 14,078.2 to 14,413.8 um2
     - ``r93_release_2_3_area_trials.rst``
   * - r106
     - ``433a605``, clean clone (final DEF ``9f46aa12...``)
     - ``make sp-flow`` at eight threads: ``r104``'s final DEF, byte for
       byte
     - +28.2 func (flow)
     - 0
     - +2.1 func, +5.0 shift (flow)
     - 1 edge into the reserve
     -
     - 14,078.2 um2
     - ``r93_release_2_3_area_trials.rst``
   * - r107
     - ``433a605`` (``r106``'s layout)
     - sign-off with ``--record --only placement,power,slack,goals``: the
       record rows of those checks renewed (goals errored on the bench
       figures that such a run does not measure)
     - +40.1 func SS (sign-off)
     - 0
     - +0.9 shift FF (sign-off)
     -
     -
     - 96,484 / 14,078.2
     - ``r93_release_2_3_area_trials.rst``
   * - r108
     - ``b5a9b4e``, clean clone (final DEF ``9f46aa12...``, rebuilt)
     - whole sign-off with ``--release``: SIGNOFF PASS, 29 passed, record
       26 of 26; own checks passed but the final netlist's proof (OPEN)
     - +40.1 func SS (sign-off)
     - 0
     - +0.9 shift FF (sign-off)
     - 1 edge into the reserve
     - 0 (sign-off deck)
     - 96,484 / 14,078.2
     - ``r93_release_2_3_area_trials.rst``
   * - r109
     - ``b5a9b4e`` (``r108``'s layout)
     - hand-off views, read-back and their bad cases; abstract and pin order
       against release 1.0's built at ``v2.2``: equal
     -
     -
     -
     -
     -
     -
     - ``r93_release_2_3_area_trials.rst``
   * - r110
     - ``a7f8a5c``
     - ECO round in func mode, stopped: its hold buffer giveback split batches for half an hour (a flow bound from the dev divider at -3.3 ps)
     -
     -
     -
     - 3 edges into the reserve
     -
     - 78,656 synthesis / 17,338.4 (synthesis)
     - ``r110_release_2_4_layouts.rst``
   * - r111
     - ``a7f8a5c`` and the divider taps locked beside the root
     - global route: four edges into the reserve under the south SRAM row, flow stopped
     -
     -
     -
     - 4 edges into the reserve
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r112
     - ``r111`` and 50 rounds for the last update
     - global route: the same report byte for byte, change dropped
     -
     -
     -
     - 4 edges into the reserve
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r113
     - ``7e70b02`` (nets through reserve edges routed again)
     - final layout; cell area over its goal
     - +40.8 func SS (sign-off, ``r116``)
     - 0
     - +3.1 FF (sign-off)
     - 3 edges into the reserve
     -
     - **14,134.8** (cell area)
     - ``r110_release_2_4_layouts.rst``
   * - r114
     - ``a7f8a5c``
     - sign-off lock, design, bench, coverage, mutants at four jobs: bench 16 of 16, mutants 27 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r115
     - ``289d272``
     - the same: mutants 28 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r116
     - ``r113``'s layout
     - sign-off ``--only slack,goals``: slack 36 of 36 (goals errored on the figures such a run does not measure)
     - +40.8 func SS
     - 0
     - +3.1 FF
     -
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r117
     - ``r113``'s routed base
     - four trials of the ECO rounds; setup repair by few cells (``ef7efb0``) kept
     - flow +55.3
     - 0
     - flow +3.7
     -
     - 0 (flow)
     - 14,079.8 (cell area)
     - ``r110_release_2_4_layouts.rst``
   * - r118
     - ``r117``'s few-cells layout
     - sign-off ``--only slack``: 36 of 36 items passed
     - +36.3 func SS
     - 0
     - +3.6 FF
     -
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r119
     - ``r117``'s few-cells layout
     - sign-off ``--record --only placement,power,slack,goals,size``: those record rows renewed
     - +36.3 func SS
     - 0
     - +3.6 FF
     -
     -
     - 14,079.8 (cell area)
     - ``r110_release_2_4_layouts.rst``
   * - r120
     - ``9097cb0``, clean clone (final DEF ``95f3811d...``, rebuilt)
     - whole sign-off with ``--release``: SIGNOFF PASS, 29 passed, record 26 of 26; own checks passed but the final netlist's proof (OPEN)
     - +36.3 func SS (sign-off)
     - 0
     - +3.6 FF (sign-off)
     - 3 edges into the reserve
     - 0 (sign-off deck)
     - 96,273 / 14,079.8
     - ``r110_release_2_4_layouts.rst``
   * - r121
     - ``9097cb0`` (``r120``'s layout)
     - hand-off views, read-back and their bad cases; abstract and pin order against release 1.0's built at ``v2.2``: equal
     -
     -
     -
     -
     -
     -
     - ``r110_release_2_4_layouts.rst``
   * - r122
     - ``f4fee4b`` (``make sp-flow`` in the working checkout, final DEF ``95f3811d...``, equal to ``r120``'s)
     - ``signoff/holbeach_atc.toml`` (941 ps) whole with ``--record``, and with ``--record --only placement,size,slack,power,routing,bench,goals``: the partial run passed its seven checks and renewed 19 record rows; the whole run passed the 16 checks that reported and was stopped in its constraints audit
     - +141.0 func SS (sign-off reports)
     - 0
     - +3.6 FF
     -
     -
     - 96,273 / 14,079.8
     - ``r122_release_2_4_at_941ps.rst``
   * - r123
     - ``f4fee4b``, separate clone
     - lock, design, bench, coverage and mutants of the grade's configuration: all passed, mutants 28 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     - ``r122_release_2_4_at_941ps.rst``
