Routing, GDS and the first whole sign-off
=========================================

Run ``r09`` (``8906ea4``) was routed to find out what the router makes of
the global-route overflow (190 edges, at most two tracks over the adjusted
capacity, 1.5% of the die above 100%). Detailed routing converged in six
rounds and left three M4 spacing violations::

  Violations left: 3 Metal Spacing on M4.
    1 at ( 65.97 1.10 ) - ( 65.99 43.10 )
    1 at ( 130.88 1.10 ) - ( 130.90 43.10 )
    1 at ( 195.78 1.10 ) - ( 195.80 43.10 )

Each runs the full height of the SRAM band where one way pair's translation
SRAM backed onto the next pair's tag SRAM, 20 nm apart. The macro script
now keeps two halos between the pairs' backs. Since the overflow routed
clean, the remaining overflow of the following runs (56 to 146 edges of one
or two tracks, mostly M2 and M4 in the request table's logic) was taken to
detailed routing as well.

Run ``r10`` (``7a081c3``, placement density 0.55) went to GDS with no
router violation and then through the whole sign-off (``signoff run``,
not yet with ``-j 8``).

.. list-table:: r10, whole sign-off
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim (24 runs), size, equiv, crossings
     - pass
   * - placement, macros, grid, routing, drc, lvs, electrical, parasitics,
       corners, power, ir
     - pass; IR drop 1.06% (VDD) and 0.99% (VSS), fed over the 24 M7 pin
       shapes of each rail, SRAM power from the specification's estimates
   * - slack, func
     - setup +43.3 ps (SS), +238.5 (TT), +303.2 (FF); hold +33.1, +21.8,
       +12.1 ps
   * - slack, shift
     - hold -42.6 ps (SS) on 7 endpoints, sec_req_tdi into the security port
   * - structure
     - two lockup latches, three constant outputs and 161 unread inputs not
       yet listed under allow
   * - rtl
     - error: its synthesis was killed for memory beside the other checks
   * - mutants
     - 24 of 30 and 12 of 20, under both bars (bench since improved)
   * - sdc, constrained, exceptions, clocks
     - still running after 30 minutes, in the constraints audit, which
       takes about 25 s for each of the block's 1,006 ports

The flow's repair covers func mode only, so shift-mode hold is now repaired
by one scripted ECO round on the routed database with the shift
constraints. It inserted 1,535 hold buffers, rerouted the touched nets with
no violation left, and brought the round's own figure from -35.5 to
+17.8 ps; that layout, the eco variant, is the one ``make signoff`` signs
off. The lockup latches, fixed response codes and unread bits are listed
under allow with their reasons, and sign-off runs on 8 cores.

Own checks on ``r10``'s final layout (flow extraction): clk_core insertion
372.4 ps (cap 350, open), clk_dev 354.1 ps, clk_sec 331.1 ps, skew 43.3,
27.5 and 12.1 ps, worst crossing-arrival difference 35.8 ps over 1,517
flops, SLVT 4.0% of 91,372 cells, 16 chains of 859 to 860 flops shifted
clean.
