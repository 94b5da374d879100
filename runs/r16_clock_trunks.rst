clk_core insertion, attempt 3: wide trunks on M6 and M7
=======================================================

The third attempt went at the wires of the tree, on LVT clock cells as in
``r13``. Every net of the tree that reaches no register or macro pin (83
trunk nets) got a rule of twice the width and spacing on M6 and M7, and the
router kept clock trunks on those two layers (``set_routing_layers -clock
M6-M7``, in the tree stage and at global route).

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
   * - ``r16``
     - 373.0 / 40.0
     - 351.2
     - 321.0
     - 45.9
     - 84.6
     - +39.0
     - 164

clk_core did not move. The wires on the latest path add up to about 50 ps
across nine stages, and a trunk's delay is mostly the cell that drives it,
so halving the trunks' resistance was worth a few picoseconds at most. The
trunks on M6 also took horizontal tracks, and overflow rose from 141 to 164
edges. The cause of the miss is the cells, not the wires.

Not merged. The run was made from a scratch copy of ``613450c`` with the
rule, the trunk layers and the tree-stage setting; its branch was not kept.
