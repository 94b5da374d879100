r66: the trial metal-only round on release 2.2's base
=====================================================

The trial shows that a fix can be made on release 2.2's routed base by
metal and vias alone. It was made on ``r63``'s final database
(``04703c33...``, the layout that ``r64`` recorded and ``r65`` rebuilt
byte for byte) with the edit list ``eco/release_2_2_trial.edits``, written
by ``make sp-trial-edits`` and run by ``make sp-trial``. It is not
released.

The edits
---------

Three places, each with both kinds of edit. In each, a data buffer with
120 to 400 ps of setup slack at the flow's extraction is replaced by its
group's NAND2 (input A cut from the high tie, B left on it, so the gate is
an inverter) and the group's INVx1 behind it. The buffer keeps its input
and drives nothing. A spare flop's D leaves the low tie for the D net of a
register of its own clock whose fan-in starts on that clock alone or on
ports.

.. list-table::
   :header-rows: 1

   * - place
     - group
     - buffer replaced
     - spare flop and the D net it takes
   * - way 1's channel
     - ``c1``
     - ``rebuffer16393`` (BUFx2 RVT), ``net9217`` to ``net16394``
     - ``spare_c1_sdf_0`` (clk_core), D of ``u_core/u_miss_table/hint_q[7][0]``, 10.4 um away
   * - north band
     - ``g124``
     - ``rebuffer14829`` (BUFx2 LVT), ``net4787`` to ``net14830``
     - ``spare_g124_sdf_1`` (clk_dev), D of ``u_csr/aw_addr[9]``, 2.2 um away
   * - centre
     - ``g55``
     - ``rebuffer6307`` (BUFx2 LVT), ``net17378`` to ``net6308``
     - ``spare_g55_sdf_0`` (clk_core), D of ``u_core/u_miss_table/untracked_q[41]``, 6.4 um away

The stage made the 18 pin moves, rerouted the 18 nets that they touched
with no routing or antenna violation, found every cell, fill included, as
in the base, and wrote the DEF, netlist and GDS in 18 s.

Sign-off
--------

``make signoff-fast-spares-trial`` ran the whole sign-off with
``signoff/holbeach_atc_fast_spares_trial.toml``, whose frozen table starts
from the base's final DEF and keeps ``base_layers``, ports, pins, pin order
and outline. It ran beside the first release run, and the project's memory
guard stopped it 25 minutes in, when the two together left under 4 GB
free. By then these checks had passed::

  PASS  structure    7 of 7 items passed
  PASS  crossings    3 of 3 items passed
  PASS  frozen       5 of 5 items passed, 244 s
  PASS  lvs          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  equiv        6 of 6 items passed, 1385 s

and lock, placement, size, grid, design, bench, parasitics, electrical,
corners, coverage, macros, power, routing, gatesim, ir and drc passed too.
``rtl``, ``mutants``, the constraints audit (``clocks``, ``sdc``,
``constrained``, ``exceptions``) and the goals were not reached, and the
whole run was not repeated for want of time, so the trial has no verdict.
A run of only ``rtl`` and ``mutants`` beside the second release run
(``r67``) was stopped by the same guard three minutes in.
The frozen check found no cell changed, added, moved or removed, fill
included.

Timing at the rewired nets
--------------------------

``make sp-trial-checks`` then read the base with ``r64``'s extraction and
the trial with its own, and gave the worst slack at each rewired net's
loads in func mode:

.. list-table:: Setup and hold slack at SS, ps (base, then trial)
   :header-rows: 1

   * - net
     - edit
     - setup
     - hold
   * - ``net16394``
     - channel, the buffer's output, now the inverter's
     - 242.2, 231.5
     - 329.5, 353.3
   * - ``net14830``
     - north band, likewise
     - 229.0, 196.0
     - 155.1, 182.2
   * - ``net6308``
     - centre, likewise
     - 151.3, 87.5
     - 299.4, 347.6
   * - ``net9934``
     - channel, the D net the spare flop joins
     - 351.1, 340.5
     - 246.5, 252.0
   * - ``_029021_``
     - north band, likewise (clk_dev)
     - 195.6, 182.7
     - 95.4, 102.6
   * - ``net4052``
     - centre, likewise
     - 207.3, 189.0
     - 278.7, 290.5

The nets that fed the replaced buffers, which now also drive the NAND2s,
lost 2 to 11 ps (``net17378`` in the centre went from 52.2 to 50.0 ps, the
least of all). At FF the worst hold slack of these nets went from 39.9 to
43.5 ps
(``_029021_``), and no setup slack fell under 371 ps. The NAND2 and
inverter pair cost 11 to 64 ps of setup slack against the buffer it
replaced, the most in the centre. The
spare flops' own D pins met setup and hold at both corners.

Clock trees, crossings and scan on the trial's layout: the crossing
arrivals (32.9 ps at SS, 38.1 ps at FF) and the 16 chains' trace and shift
passed. The clock tree check failed as on the base, on clk_core's latest
sink at 350.3 ps, which the trial does not touch (``r64``).
