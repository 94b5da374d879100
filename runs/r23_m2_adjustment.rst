Global-route trials: M2 capacity adjustment and padding at the hot spot
=======================================================================

The last overflowed edge (``runs/r18_global_route_overflow.rst``: M2,
horizontal, x = 103.2 um, y = 74.7 um, 21 tracks on 20) lies in the miss
table's logic, among the age, state, owner and outcome registers of entries
32 to 37 and their decode gates. Density no longer moves it, so this trial
asked whether the global router's reserve on M2 does.

Global route alone was rerun at four threads on a copy of ``r21``'s clock
tree database (``4_cts.odb``, the layout that is signed off), with
``flow/scripts/pre_global_route.tcl`` changed only in M2's adjustment. Each
run took about 40 s.

.. list-table:: End of global route: edges over capacity (worst, in tracks)
   :header-rows: 1

   * - M2 adjustment
     - M2
     - other layers
     - all
   * - 0.40
     - 3 (1)
     - none
     - 3
   * - 0.45 (committed, ``r21``)
     - 1 (1)
     - none
     - 1
   * - 0.50
     - 6 (1)
     - M6 1 (1)
     - 7
   * - 0.55
     - 31 (2)
     - M4 4 (1), M6 5 (1)
     - 40

A smaller reserve lets the router put more wires on M2 (demand 164,730
against 162,199 at 0.45), which crowds the pin columns; a larger one takes
tracks from the cell rows and pushes wires onto M4 and M6, which then
overflow too. 0.45 stays.

Padding
-------

A second trial padded the 67 cells whose centres lie within x = 101.0 to
105.5 um and y = 73.0 to 76.5 um by one site on each side, in a hook ahead
of detailed placement, and reran detailed placement, the clock tree and
global route from ``r21``'s global placement (about 3 minutes at four
threads). The edge at (103.2, 75.2) went, but two others came up 7 um north
(M2, x = 87.2 and 108.9 um, y = 82.1 um, one track over each), among the
same miss-table registers that the padded cells were pushed into: 2 edges
against 1. Padding only moves the crowding within that block of registers.

Neither change is kept, and neither was committed; the trial files were
scratch. The remaining edge is a pin-access limit of the miss table's
register block at this density. The next attempt would give the whole
block more room (a region or a lower density over the miss table only),
which needs a new layout and a whole sign-off, which this session did not
have time for beside the release run on ``r21``'s layout.
