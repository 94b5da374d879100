Clock trees: divided clocks against clk_core
============================================

Runs ``r04`` to ``r09`` took the placed design through the clock tree and
global route (``make flow-grt``) and were read by the project's clock and
crossing checks on the global-route database, slow corner, func mode, late
arrivals with derates (ps).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - clk_core median / latest
     - clk_dev median / latest
     - clk_sec latest
   * - r04
     - ``9c916a9``
     - first tree, BUFx12 only
     - 387 / 415
     - 798 / 811
     - 379
   * - r05
     - ``0d39a13``
     - divider nets kept from repair, BUFx16f and BUFx24 allowed
     - 358 / 391
     - 453 / 457
     - 350
   * - r06
     - ``164d35a``
     - RTL after the testbench fixes
     - 370 / 404
     - 538 / 541
     - 369
   * - r07
     - ``2b9fa19`` with the flow changes of ``203b4ae``
     - root mux and dividers at the logic's centre, path buffer removed
     - 361 / 384
     - 502 / 510
     - 471
   * - r08
     - ``203b4ae``
     - dividers clocked ahead of the root mux, root at the centre
     - 409 / 443
     - 435 / 453
     - 409
   * - r09
     - ``8906ea4``
     - dividers ahead of the root mux, root beside the pin
     - 381 / 402
     - 380 / 393
     - 356

In ``r04`` clk_dev landed 400 ps after clk_core. The divider outputs also
carry the phase to core logic, so placement repair had buffered them as
data nets and left eight cells (300 ps) between the dev divider and its
clock mux::

  u_dev_divider/u_divider_reg/QN  2028.0
  rebuffer7599 ... rebuffer7608   2298.5
  u_dev_mux/u_mux/Y               2334.2

After the floorplan, every load off the clock path now moves behind a tap
buffer and the path nets are kept from repair. That left the divided clocks
about 130 ps behind, the divider's clock-to-output and the mux, so the
divider registers now take clk_core ahead of the root mux and root buffer
(``r09``). Moving the root to the middle of the logic (``r07``, ``r08``)
shortened the tree but added about 125 ps of unbuffered wire from the west
pin, so the root went back beside the pin.

In ``r09`` the crossing check passes: 1,517 crossing flops, worst arrival
difference 23.3 ps against 80. Skew is 32.5 ps (clk_core), 67.6 ps
(clk_dev) and 28.7 ps (clk_sec), and clk_dev and clk_sec are under their
420 ps. clk_core's insertion, 402 ps, is over its 350 ps cap. The tree
has six levels of 35 to 55 ps each across a core 260 um wide, behind about
95 ps of port buffer, root mux and root buffer. The core is that wide
because the block has about 80,000 cells, not the planned 50,000. The miss
stays in ``signoff/pending`` with its figure. Setup at global route was met
(WNS 0, TNS 0 after the flow's repair) and hold at the slow corner had
24.3 ps to spare.

Not run at this stage: hold at the fast corner, sign-off's own extraction.
