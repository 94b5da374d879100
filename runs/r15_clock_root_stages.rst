clk_core insertion, attempt 2: the stages ahead of the tree
===========================================================

In ``r13`` about 97 ps of clk_core's 372.4 ps lie ahead of the tree (path in
the record of attempt 1): the tree builder's own buffer on the port net,
whose only sink is the root mux, then the root mux, then a root buffer of
our own, which drives the tree builder's root buffer. Two of those three
buffers only repeat the clock beside the pin. The second attempt, on LVT
clock cells as in ``r13``, took both out:

* no root buffer of our own, so the root mux drives the tree builder's root
  buffer directly;
* after the tree, the root mux's input goes back onto the port net and the
  tree builder's port buffer is deleted. The resizer refuses to remove a
  buffer at a port (RSZ-0097), so this was done on the database, with the
  mux's dont_touch lifted for the reconnection (ODB-0370 otherwise).

.. list-table::
   :header-rows: 1

   * - run
     - clk_core latest / skew
     - clk_dev latest
     - clk_sec latest
     - crossing worst
     - scan_clk skew (shift)
     - clk_core setup WNS
     - overflow
   * - ``r13``
     - 372.4 / 43.3
     - 354.1
     - 331.1
     - 35.8
     - 80.5
     - +28.0
     - 141
   * - ``r15``
     - 326.1 / 33.1
     - 361.3
     - 276.8
     - 54.2
     - 34.1
     - +27.3
     - 112

clk_core gained 46 ps and met the cap, but clk_dev did not move: its path
runs from the port through the divider's clock-to-output (about 110 ps) and
the dev clock mux, and none of the removed buffers was on it. clk_dev now
lands about 40 ps after clk_core on average, and the worst crossing
difference grew from 35.8 to 54.2 ps. The flow's landing step would delay
clk_core's tree below the root to meet clk_dev again, which spends most of
what was gained. The insertion of clk_core is therefore bounded by the
divided clocks' start-up, not by the buffers ahead of the tree.

Not merged: attempt 1 reached the cap with the divided clocks still level,
and the database edit on a port net is a hazard that the combined flow does
not need. The run was made from a scratch copy of ``613450c`` with
the two changes above; its branch was not kept.
