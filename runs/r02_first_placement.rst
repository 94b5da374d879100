First placements: crossings, scan and the handle retirement query
=================================================================

Runs ``r02`` and ``r03`` took the first netlists through the floorplan,
scan swap and stitching to global placement (``make flow-place``), and were
read at the slow corner with ideal clocks and placement parasitics.

``r02`` (64 entries) missed by 240 ps on clk_dev and 101 ps on clk_core::

  scan_lockup_14_0 (clk_core fall) -> u_csr/w_data[28]/SI     -240.4
  u_csr/cfg_req_index[2] -> ... -> u_miss_table/outcome_q[102] -101.3

The first is a scan chain that passed from the core tree into the dev tree:
the lockup latch, transparent on clk_core low, left half a core period, and
sat beside the launching flop, driving 55 fF across the die. Chains now
start in the divided-clock domains and pass only into faster trees, and the
latch sits at the capturing flop. The second is an AXI4-Lite command used
straight from the dev-domain registers for a handle retirement and the
request table's discards. The core now registers each command first.

``r03`` (32 entries, both fixes) missed by 167 ps, TNS -49.5 ns, all in the
PASID table's handle state::

  u_miss_table/handle_q[19] -> 128-way compare -> u_pasid_table/state_q[119]  -167.3

The retirement query compares a handle with all 128 request entries and
then updates the handle's state in the same cycle. The query result is now
registered, and a handle counts as drained only if it was already retiring
when it was queried, since nothing can join a retiring handle.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ns)
     - worst endpoint
   * - r02
     - ``e556a2b``
     - -240.4
     - -16.8
     - lockup latch into a dev flop's scan input
   * - r03
     - ``5a13f7c``
     - -167.3
     - -49.5
     - PASID table handle state
   * - r04
     - ``9c916a9``
     - -31.9
     - -0.16
     - ``s3_handle`` (S2 PASID search)
