r47: the record run of release 2.1 (``r46``'s layout)
=====================================================

``make signoff-fast-lp SIGNOFF_FLAGS=--record`` ran in the working checkout
at ``746c0b2``, on the layout that ``r46`` had built there (final DEF
``2d5e66e7...``; make found it up to date), with the lock compared. It
wrote release 2.1's 19 figures to ``runs/signoff.csv`` (committed in
``4a02bef``) and failed on one item::

  FAIL  clocks       14 of 16 items passed, 2524 s
        fail slew/func/TT: 66.542 ps (at most 60), u_core/u_replay_queue/head_q[6]$_DFFE_PP_/CLK; 27 of 13761 pins over
        fail slew/shift/TT: 66.542 ps (at most 60), u_core/u_replay_queue/head_q[6]$_DFFE_PP_/CLK; 27 of 13761 pins over
  figures: synth_cells=74455 cell_area_um2=12765 power_mw=78.66 setup_slack_ns=0.026694 hold_slack_ns=0.003067 non_memory_power_mw=24.426
  SIGNOFF FAIL holbeach_atc_fast_lp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the goals among them (non-memory power 24.426
mW against 26.0, cell area 12,765.4 um2 against 12,855.2), and so did all
14 own checks: clock trees at SS and FF in both modes, crossing arrivals,
the Vt check at 35% and at release 2.0's 17.9% (17.5%), scan trace and
shift through the 16 chains, four-state from all X on the final netlist,
the floorplan at 56%, equivalence of the final netlist with the patched
RTL, and the bad case of each. The constraints audit took 2,524 s.

The 27 pins are the registers behind five clock gates, each of which had
lost its buffer after the clock tree (``r44``). Measured again with the
kit's TT views on sign-off's TT extraction, those gates drive six or seven
registers 20 to 27 um away, and the flow had left each where placement put
it, next to the buffer's input rather than its registers:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - farthest (um)
     - worst slew at TT (ps)
   * - ``u_core/u_replay_queue/clockgate$_1``
     - 7
     - 23.2
     - 66.5
   * - ``u_core/u_invalidation_engine/clockgate$_36``
     - 6
     - 27.2
     - 61.1
   * - ``u_core/u_invalidation_engine/clockgate$_29``
     - 7
     - 20.6
     - 60.8
   * - ``u_core/u_invalidation_engine/clockgate$_8``
     - 7
     - 21.6
     - 60.7
   * - ``u_core/u_invalidation_engine/clockgate$_2``
     - 7
     - 22.4
     - 58.1

The flow times the clock at SS and FF only, and sign-off's clock check
waits for the constraints audit, so the trials ``r40`` to ``r46`` left it
out (``r46``'s was stopped in the audit). Two fixes were tried
(``r40_release_2_1_layouts.rst``): moving each such gate to its buffer's
place one drive up (``r48``), and keeping the buffer wherever a register
lies over 12 um from its gate (``r49``).
