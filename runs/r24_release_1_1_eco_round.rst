r24: release 1.1 ECO round, plan and trial rounds
=================================================

Release 1.1 answers SLVERR to AXI4-Lite accesses that the register map does
not serve. The change is made on release 1.0's routed database (run r22,
``ce55ee3``, final DEF sha256 ``718c62c2...``), without a new placement or
clock tree.

Plan
----

The RTL change adds two registers to the AXI4-Lite slave, ``write_error``
and ``read_error``, which drive bit 1 of ``axil_bresp`` and ``axil_rresp``.
Each follows the decode of the held access while the access is held and no
response is out, and is reset by the dev reset. No other register changes.
In release 1.0 both port bits are driven by tie cells.

The cones were traced from the two ports in the synthesized netlist of the
patched RTL. They stop at 30 register outputs that release 1.0 already has:

.. list-table::
   :header-rows: 1

   * - registers read by the cones
     - count
   * - ``u_csr.aw_addr[11:2]``, ``u_csr.ar_addr[11:2]``
     - 20
   * - ``u_csr.w_strb[3:0]``
     - 4
   * - ``u_csr.aw_held``, ``w_held``, ``ar_held``, ``axil_bvalid``,
       ``axil_rvalid``
     - 5
   * - the dev reset synchronizer's second stage
     - 1

Estimate, set before the sign-off run as the goals of the ECO's
configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
   * - cells added
     - 2 registers and about 50 gates of the cones
     - at most 60
   * - cells removed
     - the 2 tie cells of ``axil_bresp[1]`` and ``axil_rresp[1]``
     - at most 2
   * - cells resized, cells moved
     - none
     - 0
   * - nets rerouted
     - the cones' own nets (about 50), the 30 register nets that gain a
       load, the two port nets and the two clock leaves that gain a sink,
       about 85, and some of their neighbours that the router moves
     - at most 120

Fill cells are not counted by the frozen check. The round takes out the
fill nearest each new cell, about 130 cells, and fills the gaps again.

How the round works
-------------------

``scripts/eco_cone.py`` traces the cones and writes them as database
edits. Buffers of the new netlist are left out, because the layout has its
own. ``flow/scripts/eco_release.tcl`` then reads release 1.0's final
database, removes the two tie cells, adds the cells, places them by
averaging the positions of what each one connects to, gives a stronger
drive of the same function to a cell whose net reaches over 40 um, takes out
the nearest fill, and legalizes with every release 1.0 cell locked. Each
boundary pin joins the copy of its register's signal (behind buffers or an
even number of inverters) whose driver is nearest. Each new register joins
the clock leaf of the nearest slave register. Only the nets whose pins
changed lose their wires and are routed again.

Trial rounds
------------

The first round placed all cells at one spot, the median of the registers
they read (172, 92 um), and copied the synthesized netlist's two reset
buffers (BUFx24, BUFx8). The slack and electrical checks on it failed:

::

  FAIL  slack        setup/func/SS: -0.12472 ns, u_clock_reset/u_dev_sync/u_second_reg/QN
                     to u_core/u_lookup_pipe/rsp1_page[24]$_SDFFE_PP0P_/D; 255 of 28220 endpoints miss
  FAIL  electrical   slew/func/SS: 10 pins over; worst eco11__086194_/A 0.5639 ns (at most 0.32)

The two buffers hung on the root of the dev reset tree, 224 um from the
spot, and slowed every dev reset path. The port inverters drove 170 um of
wire to the west edge, and the strobe inverters sat 185 um from their
registers. The round now leaves the buffers out, joins the nearest copy of
each signal (the reset tree is built of inverters, so copies are found
through pairs of them), spreads the cells along their connections and
strengthens the long drivers (six cells, to x2 or x4). The longest boundary
connection fell from 226 um to 36 um.

A four-state run of the trial netlist showed ``axil_bresp`` and
``axil_rresp`` unknown after reset. The first RTL loaded the error bits
whenever no response was out, from address registers that have no reset.
The bits now load only while the access is held, so they keep their reset
value until the first access.

The second round's layout is the one that the record run ``r25`` signed
off. It failed there on one clock pin: ``write_error`` had joined the leaf of
the nearest boundary register but sat away from that leaf's buffer, and its
clock edge was 68.2 ps at TT against the 60 ps that sign-off allows. The
final round joins each new register to the leaf whose buffer is nearest and
lets the buffer pull the register as four data connections would.

.. list-table::
   :header-rows: 1

   * - figure
     - first round
     - second round (``r25``)
     - final round
   * - cells added / removed
     - 52 / 2
     - 50 / 2
     - 50 / 2
   * - nets routed again (frozen check)
     - 85
     - 90
     - 91
   * - longest boundary connection
     - 226 um
     - 36 um
     - 32 um
   * - setup, func SS / shift SS
     - -124.7 / +11.2 ps
     - +43.2 / +13.5 ps
     - +43.2 / +13.5 ps
   * - hold, func FF / shift FF
     - +15.3 / +15.7 ps
     - +13.7 / +13.7 ps
     - +14.3 / +15.4 ps
   * - slew pins over, func SS
     - 10
     - 0
     - 0
   * - added registers' clock edge at TT
     - 
     - 68.2 ps (limit 60)
     - 24.6, 25.0 ps
   * - added registers' clock arrival at SS, from clk_dev's mean
     - 
     - +16.1, +8.6 ps
     - +2.6, +3.1 ps
   * - router violations left
     - 0
     - 0
     - 0

Release 1.0 has setup +43.2 / +13.5 ps and hold +15.3 / +15.7 ps at the same
corners, so the final round costs 1.0 ps of fast-corner hold in func mode
and leaves clk_dev as it was (309.2 to 324.3 ps at SS, skew 15.1 ps, against
324.2 and 15.0 ps). The frozen check counts a few more nets routed again
than the round touched: neighbours that the router moved to make way. Each
round ran in under a minute at eight threads, detailed routing included.

Checks of the rounds, run by hand on their layouts before the sign-off runs
(``--only frozen,slack,electrical`` and the own checks with
``make signoff-eco``'s settings); the clock figures are the final round's:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen: ports, pins, pin order, outline, clock tree, placement,
       logic
     - pass; the except list covers the two registers, the cones' gates,
       the two tie cells and the two output bits
   * - clock tree, SS and FF, func and shift
     - pass; clk_dev 309.2 to 324.3 ps at SS, skew 15.1 ps
   * - added registers' clock arrival (``make eco-clock-arrival``)
     - ``write_error`` 323.4 ps and ``read_error`` 323.9 ps at SS, 2.6
       and 3.1 ps after clk_dev's mean of 320.8 ps; 211.9 and 212.4 ps at
       FF, 1.6 and 2.1 ps after the mean. A pattern that matches no
       register fails the report, as seen with ``u_csr/no_such_register*``
   * - crossing skew, SS and FF
     - pass, 1,517 flops, 33.6 / 31.7 ps, as in release 1.0
   * - SLVT share
     - 3.9%
   * - scan chains traced and shifted through the ECO netlist
     - pass, 16 chains, 13,747 scan flops; the two new registers are
       plain flops and are on no chain
   * - four-state start, patched RTL and ECO netlist
     - pass; the bad sequence fails on the netlist too
   * - equivalence of the ECO netlist with the patched RTL
     - proved equal; release 1.0's final netlist against the same RTL is
       proved unequal on ``axil_bresp[1]``, as it must be
   * - abstract and pin order against release 1.0's
     - equal, byte for byte
   * - release 1.0 rebuilt in a clean clone
     - final DEF sha256 ``718c62c2...``, as in ``r22``; the second round's
       DEF was ``bbfb2976...`` in both the working build and the clean clone
       of ``r25``, and the final round's is ``70957add...``
