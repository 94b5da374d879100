r93 to r106: release 2.3's cell area
====================================

Release 2.3's record run ``r89`` passed every sign-off check but the cell
area goal: 14,815.0 um2 against 14,122.29 um2. These runs looked for the
cause in ``r89``'s layout and took it out of the flow. Each trial is
``make sp-flow`` in a worktree of ``c437dc8`` with the changes of
``7f5f823`` and ``433a605`` as they then stood, most at four threads. The
same settings at four and at eight threads gave the same global-route
report (``r96``) and the same cells, each by name, master and area
(``r97``). Cell area is counted as sign-off counts it (Liberty
area of every cell but taps, fill and macros), from the final database;
slack is the flow's own at the end of the ECO rounds. None of these
layouts was signed off.

Where the area was
------------------

By kind, in ``r89``'s final layout (um2; counted from the database by a
script of the session, not committed, whose total equals sign-off's):

.. list-table::
   :header-rows: 1

   * - kind
     - area
   * - scan flops
     - 6,194.0
   * - logic
     - 5,551.1
   * - inverters
     - 1,110.8
   * - hold buffers
     - 788.5
   * - other buffers (repair, clock tree, ports, spares)
     - 714.3
   * - clock gates
     - 456.2

Of 9,620 hold buffers (6,575 BUFx2_R and 2,945 BUFx4_R), 4,811 chains
ended at a scan input, which the giveback after global route left alone.
At FF, sign-off's hold slack at each of the 16,974 scan inputs of ``r89``
(read from its SPEF by a script of the session, not committed) was within
1.3 ps of the func-mode figure, never more than 0.03 ps lower, and 14 ps
and more higher at three inputs. The router's hold repair pads ends that
already meet the margin (``tools/README.rst``): the last hold repair at
global route found 5 ends under the margin and inserted 1,156 buffers, and
the ECO round in shift mode found 72 and inserted 1,792. Hold repair could
use no delay cell, since the kit's list bars every cell of the xp drives.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change, on the run named
     - global route
     - cell area (um2)
     - flow slack, setup / hold (ps)
   * - r93
     - ``r89``'s flow, hold repair without padding
     - two edges in the reserve
     - 14,434.5
     - +33.5 / +14.2
   * - r94
     - ``r93``, scan-input chains given back, keep 25 ps (was 40)
     - two edges in the reserve
     - 14,413.8
     - +41.4 / +14.7
   * - r95
     - ``r94``, slack beyond the target given for area
     - an edge over its tracks under the south SRAM row
     -
     -
   * - r96
     - ``r94``, delay cells HB1xp67 to HB4xp67 free (also at eight threads)
     - six edges in the reserve at the east end of way 2's tag RAM
     -
     -
   * - r97
     - ``r96``, slack for area (also at eight threads)
     - three edges in the reserve
     - 14,305.0
     - +34.5 / +14.7
   * - r98
     - ``r97``, hold margin 8 ps (was 15)
     - five edges in the reserve, same place
     -
     -
   * - r99
     - ``r96``, M2 to M4 at 90% reserve under the south row
     - one edge in the reserve
     - 14,376.9
     - +28.6 / +14.3
   * - r100
     - ``r99``, no repair kept from timing-driven placement
     - two edges in the reserve
     - 14,340.0
     - +32.6 / +14.3
   * - r101
     - ``r99``, port buffers BUFx3, HB cells in the giveback, a giveback
       in the ECO round at 20 ps
     - one edge in the reserve
     - stopped: the ECO giveback split its batches for over 750 timing
       updates
     -
   * - r102
     - ``r101``, ECO giveback at 10 ps, shift round's hold margin 5 ps,
       no repair kept from placement
     - edges over their tracks at both ends of the strip
     -
     -
   * - r103
     - ``r102``, slack for area
     - one edge in the reserve
     - stopped as ``r101``
     -
   * - r104
     - ``r101``, ECO giveback at 10 ps, shift round's hold margin 5 ps
     - one edge in the reserve
     - 14,078.2 (fourth ECO round below)
     - +28.2 / +2.1 (func round), +60.4 / +5.0 (shift round)
   * - r105
     - ``r104``, slack for area
     - an edge over its tracks at both ends of the strip
     -
     -

``r104``'s ECO rounds ran four times on its routed base: with the setup
floor at 10 ps (stopped after 996 timing updates); with the floor at 0 and
batches restored at once, which left way 3's tag RAM address 8.6 ps short
of hold at FF in func mode after the round's repair (the repair could not
mend it within its margin); and with chains into macro pins and from
ports' nets left alone, which gave 14,078.2 um2. In that last layout the
worst hold at FF in func mode, read with sign-off's constraints on the
flow's extraction, was +3.9 ps, at a receive-stream register behind
``tlp_rx``. The cuts, from ``r89``: hold buffers 788.5 to 164.0 um2, other
buffers 714.3 to 691.6, inverters 1,110.8 to 1,039.1, logic 5,551.1 to
5,533.4.

What the flow keeps (``7f5f823``, ``433a605``): no hold padding; the delay
cells, with the port buffers kept at BUFx3_ASAP7_75t_SL; the giveback
after global route at 25 ps with scan-input chains; the giveback in the ECO
round at 10 ps with its setup floor at 0 and macro and port chains kept;
the shift round's hold margin of 5 ps; the strip reserve. Slack for area
stays off: it took about 70 um2 more (``r97`` against ``r99``), but spends
the setup slack that the giveback keeps for a spare gate, and two of its
placements overflowed. Repair kept from placement stays as it was, since
one of its two placements overflowed.

The strip reserve is no cure for the way compares that cross from one
channel to the next under the SRAM row: ``r102`` and ``r105`` still
overflowed there. The layout is fixed by its settings and repeats exactly,
so release 2.3's layout is held to ``r106``'s; a change of the flow can
meet this edge again.

r106
----

``make sp-flow`` at eight threads in a clean clone of ``433a605``.
It reproduced ``r104``'s final DEF byte for byte (``9f46aa12...``,
14,078.2 um2), in 10 minutes 21 seconds. Global route
ended with one edge a track into the reserve. The spare check passed:
13,758.6 um2 outside the spares (bound 13,802.7), 2,560 spares, every row
within 31.0 um of one. SLVT came to 17.7% (own bound 20%).

r107
----

``signoff run signoff/holbeach_atc_fast_spares.toml -j 8 --record --only
placement,power,slack,goals`` in the same clone, to renew the record rows
that the new layout moves by more than the record's 2%: 10 minutes::

  PASS  placement    4 of 4 items passed, 45 s
  PASS  slack        36 of 36 items passed, 434 s
  PASS  power        4 of 4 items passed, 593 s
  ERROR goals        4 of 6 items passed, 0 s
        error bench_lookup_rate_pct: this run measured no figure bench_lookup_rate_pct; ...
  N/A   record       8 figures were written to runs/signoff.csv, not compared

The goals check errors on the bench goals, which a run without the bench
does not measure; the cell area goal passed there (14,078.2 um2). The
worst hold slack is +0.9 ps, in shift mode at FF, from the input
``axil_wdata[0]`` into ``u_csr/w_data[0]``, where the flow's shift-mode
ECO round read at least +5.0 ps: the port's budget counts from a clock
arrival that sign-off and the flow place differently. In func mode the
worst hold is +3.7 ps at FF. Setup: +40.1 ps func SS, +60.0 ps shift SS.
Power 77.374 mW, of it 23.131 mW outside the memories (goal 27.9); the
SLVT share rose from 13.8% to 17.7%, and leakage with it. The wire length
(888,394 um by the database's wires against 887,168 um for ``r89``'s) was
not renewed, since it moved by 0.14%. The renewed rows are committed in
``runs/signoff.csv``.

r108
----

``make signoff-fast-spares SIGNOFF_FLAGS=--release`` in the same clone at
``b5a9b4e``, with ``r107``'s rows committed. The target built the layout
again from synthesis (final DEF ``9f46aa12...`` once more, byte for byte),
then ran the whole sign-off and the own checks: 79 minutes 36 seconds in
all. The sign-off's lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 762 s
  PASS  power        4 of 4 items passed, 1698 s
  PASS  drc          3 of 3 items passed, 2117 s
  PASS  gatesim      24 of 24 items passed, 2199 s
  PASS  ir           2 of 2 items passed, 2233 s
  PASS  routing      6 of 6 items passed, 2293 s
  PASS  mutants      2 of 2 items passed, 2609 s
  PASS  clocks       16 of 16 items passed, 3918 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS holbeach_atc_fast_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the other passing checks: placement, size, structure, grid, design,
crossings, equiv, lvs, coverage, bench, electrical, parasitics, corners,
rtl, macros, exceptions, constrained, sdc). Figures: setup +40.1 / +171.0 /
+228.5 ps in func mode and +60.0 / +266.8 / +370.4 ps in shift mode at SS
/ TT / FF; hold +11.0 / +11.5 / +3.7 ps and +13.2 / +7.4 / +0.9 ps; clock
slew 47.9 ps; IR drop 2.51%; power 77.374 mW, 23.131 mW outside the
memories; cell area 14,078.2 um2 over 96,484 cells; utilization 60.3%;
wire 886,077 um; mutants 28 of 30 and 17 of 20. The own checks all passed
but the final netlist's equivalence proof, OPEN by its row: clk_core's
latest sink 336.6 ps at SS (mean 309.7 ps, skew 51.2 ps), clk_dev's 391.0
ps (mean 382.6 ps), clk_sec's 314.7 ps; scan_clk's skew 67.0 ps at SS and
47.6 ps at FF; crossing arrival difference 73.1 ps at SS and 32.0 ps at FF
over 1,544 flops; SLVT 17.7%; the spare check and its bad cases, the
metal-only ECO stage's bad edit lists, scan shift and the four-state start
of the netlist with their bad cases, the floorplan and its bad cases.

r109
----

``make views-fast-spares`` in the same clone after ``r108``: 5 minutes 21
seconds. The views of ``r108``'s layout were written one corner to a
session, and the LEF, GDS, top read-back (func and shift at SS),
parasitics read-back and their bad cases passed; release 1.0's layout was
built from tag ``v2.2`` in a worktree, and the abstract and pin order of
release 2.3's views came out equal to its. The views are not committed.
