Global-route overflow
=====================

``r13`` ended global route with 141 edges over capacity, each by one or two
tracks. The flow's congestion report places nearly all of them on
horizontal edges (M2, M4, M6) in narrow columns at x = 82, 87, 98, 104 and
120 um, between y = 54 and 113 um, in the request table's logic (the miss
table's registers fill the west two thirds of the core). Those columns are
the M5 straps of the power grid, which run every 5.4 um and stack vias down
to the M2 rail of every row: the overflowed edge is always the one that
crosses a strap. Moving the straps 2.7 um (run ``r18c``) moved the overflow
with them, to the gcells west of the new strap positions, which confirmed
the cause.

Every run below was taken from the floorplan to the base final layout at four
threads. IR drop is the flow's own static estimate at SS (VDD / VSS), which
reads lower than sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (M2 / M4 / M6)
     - IR drop
     - result
   * - ``r13``
     - none (LVT clock path)
     - 141 (56 / 60 / 30)
     - 0.53% / 0.61%
     -
   * - ``r18a``
     - M5 and M6 straps at 10.8 um
     - 78 (31 / 43 / 4)
     - 1.87% / 1.98%
     - dropped: three times the drop
   * - ``r18b``
     - M5 moved 2.7 um, M6 at 10.8 um
     - 70 (37 / 16 / 17)
     - 1.86% / 1.97%
     - dropped: the M6 pitch sets the drop
   * - ``r17``
     - reference for the rows below (SLVT clock path, bypass fix)
     - 116 (62 / 47 / 8)
     - 0.53% / 0.61%
     -
   * - ``r18c``
     - M5 moved 2.7 um
     - 149 (81 / 61 / 8)
     - 0.53% / 0.61%
     - dropped: the overflow moved with the straps
   * - ``r18d``
     - M5 at 10.8 um
     - 99 (41 / 51 / 7)
     - 0.77% / 0.79%
     - dropped: the drop rose by half and most of the overflow stayed
   * - ``r18e``
     - M2-M5 via stacks on the tracks, minimum width
     - 44 (26 / 11 / 7)
     - 0.54% / 0.61%
     - kept (``5b9fe0b``)
   * - ``r18f``
     - and placement density 0.55 to 0.50
     - 15 (12 / 3 / 0)
     - 0.53% / 0.61%
     -
   * - ``r18g``
     - placement density 0.47
     - 1 (1 / 0 / 0)
     - 0.53% / 0.61%
     - kept
   * - ``r18h``
     - placement density 0.45
     - 4
     -
     - no further gain

The grid's via stacks had their M3 and M4 pads off the routing tracks and at
full width. With ``-ongrid`` and ``-min_width_layers`` on the M2-M5
connection, the pads sit on the tracks at minimum width, M3's capacity rose
by 2.6% and M4's by 1.8%, and two thirds of the overflow went, at the same
drop. What is left lies on the strap columns at the densest part of the
request table, so the placement density was lowered next, which spreads that
logic (the movable cells fill 44% of the free core area, so 0.55 left the
placer room to pack it).

The density runs, with the clock checks of their final layouts at SS:

.. list-table::
   :header-rows: 1

   * - run
     - density
     - overflow
     - clk_core latest
     - scan_clk skew (shift)
     - crossing worst
     - clk_core setup WNS
   * - ``r18e``
     - 0.55
     - 44
     - 313.4
     - 43.8
     - 28.5
     - +43.9
   * - ``r18f``
     - 0.50
     - 15
     - 309.5
     - 47.7
     - 24.4
     - +31.4
   * - ``r18g``
     - 0.47
     - 1
     - 329.6
     - 52.7
     - 38.4
     - +30.2

0.47 is kept. One horizontal edge on M2 (x = 103.2 um, y = 74.7 um, 21
tracks on 20) is still over by one track at the end of global route, and
0.45 gave four, so density no longer moves it; detailed routing of
``r18g`` finished with no violation. The price is 20 ps of clk_core's
insertion, which keeps 20 ps to the cap.
