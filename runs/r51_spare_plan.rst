r51: the spare cell plan of release 2.2
=======================================

Release 2.2 is release 2.1 laid out again with spare cells in its base
layers, so that a logic fix found after the masks are made can be done in
the metal and via layers alone. This record sets the plan before the layout
runs: what kind of fix the base must serve, the group, the grid, and the
slack that the giveback after global route keeps for a spare gate.

Fixes the base must serve
-------------------------

A metal-only fix can only wire up cells that are already there, so the
group mix follows from the small fixes we can expect in each unit. The
counts below are the gates and registers of one such fix.

.. list-table::
   :header-rows: 1

   * - unit and place
     - example fix
     - cells it takes
   * - completion parser, north band
     - one more condition in a completion's checks (a field compared
       with a constant and folded into the error term)
     - an XOR2 or inverter per bit, a NAND2 or NOR2 to fold, an AOI22
       into the existing term
   * - miss table, centre
     - a new arc in a slot's state machine (one more condition on a
       next-state bit)
     - an AO22 with an inverter as a 2:1 mux, a NAND2 and a NOR2 for the
       condition
   * - CSRs and security port, west and north band
     - a status bit or a two-bit event counter
     - one or two registers, an XOR2 and a NAND2 per counter bit, an AO22
       for the hold
   * - a way's S2 logic, way pair channels
     - one more compare term in the tag match
     - an XOR2 and a NOR2 or OAI22, and one register where the term must
       be staged
   * - any unit
     - a buffer pair or a stronger drive on a rewired net
     - an inverter at each drive, a buffer

A fix that needs more than one group can take cells from the next group,
one grid pitch away. The kit has no 2:1 mux cell, so the AO22 with an
inverter stands in for one.

The group
---------

Every group has the same mix, in two rows of about 6 um:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied to
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - low
   * - AOI22
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - low
   * - OAI22
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - high
   * - XOR2
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - low
   * - AO22
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - low
   * - inverter
     - ``INVx1_ASAP7_75t_L``, ``INVx4_ASAP7_75t_L``
     - 2, 1
     - low
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - low
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - D low
   * - tie cells
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1, 1
     -

The NAND2 and OAI22 sit on the high tie and the rest on the low tie, so
that cutting one input of a NAND2 or NOR2 from its tie leaves an inverter
of the other. The XOR2x2 is narrower than the XOR2x1 in this library. The
gates are LVT, like most of the flow's own logic, and the flops are the
RVT scan flops of the base. Gate and tie cells are dont_touch, and their
outputs stay open. The flops are left free, since the tree builder can't
take a dont_touch sink. Each one is a sink of the clock tree and sits on a
scan chain, so a fix that uses one rewires only its D pin.

Each flop takes the clock that most registers within its reach (10.8 um)
have, and the second flop takes the second clock where that clock has a
tenth of them. The channels are clk_core. clk_sec has only 21 registers,
so the north group nearest them gets one clk_sec flop.

Grid, count and keep-outs
-------------------------

The groups sit on a grid over the rows north of the SRAM band, and one
group sits half way up each way pair's channel (its S2 registers and tag
compare are there, and the band's north edge is about 44 um away). The grid
keeps 5 um from the north and west edges, where the port buffers are, 2 um
from each macro's halo, and 2 um above the SRAM band's halos, which keeps
it clear of the channel mouths. A grid point over the register files moves
sideways by up to half a pitch, or is left out where it can't clear them
(six points in the column at x = 22 um). Tap cells are avoided in the same
way.

The pitch follows from the slack that a fix costs (next section). At
10.8 um the grid has 155 groups at 11.03 by 11.26 um, and with the four
channel groups that gives 159 groups, 2,544 cells and 317.60 um2. The
largest distance from a row north of the band to its nearest group is
about one pitch, Manhattan. In a channel it is about 33 um, from the
channel's corners to its one group.

Slack that a spare gate costs
-----------------------------

``scripts/spare_delay.tcl`` measured it on release 2.1's routed layout
(``r50``) at SS in func mode. It took 48 data nets with one to three loads
and under 400 ps of slack (16 in the north band, 16 in the centre, 16 in
the channels), cut each one before its sink, and put the spare gate half a
pitch away in x and in y from the sink, the worst place on a square grid.
Sign-off's SS extraction stays on every other net, and the two new nets
and the driver's net are estimated before and after. The cost is the setup
slack that the sink loses.

.. list-table:: Setup slack lost, ps (mean / 90th percentile / largest)
   :header-rows: 1

   * - pitch
     - NAND2x1 on its high tie
     - INVx1
     - AO22x1
   * - 10.8 um
     - 49.3 / 65.2 / 87.5
     - 44.5 / 60.7 / 91.2
     - 53.9 / 62.3 / 74.9
   * - 13.5 um
     - 57.2 / 74.0 / 103.4
     - 52.8 / 70.7 / 109.9
     - 61.3 / 71.5 / 87.7
   * - 16.2 um
     - 64.9 / 83.2 / 118.8
     - 60.9 / 79.8 / 128.9
     - 68.5 / 80.1 / 100.4
   * - 18.9 um
     - 72.3 / 93.6 / 134.2
     - 68.8 / 87.3 / 147.0
     - 75.4 / 88.8 / 113.2

The cost grows by about 3 ps per um of pitch, and it is well above the
30 ps that release 2.1 kept. The largest values come from weak drivers
whose own net grows when the spare sits on the far side, and a fix can
usually avoid that by cutting one stage later. A fully estimated run gave
the same costs within 1.2 ps. New wires are priced as estimated trees, so a
real fix's routing will likely cost a little more.

We take the 10.8 um pitch and keep 54 ps, the mean cost of the dearest kind
(the AO22). On release 2.1's estimate this is about 68 ps on sign-off's
extraction, since the estimate read 14 ps below it on the first gated
layout. At 16.2 um the keep would have to be 69 ps, which would give back
too little SLVT for the 17.9% bound. The giveback margin stays 10 ps above
the keep, at 64 ps.

Cost and goals
--------------

The estimates below were set before the layout runs. The spares add about
2.6% of the cells and 2.5% of the cell area, well above the 1% asked for,
because the pitch is small. The configuration's goals follow from them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (``r50``)
     - estimate for release 2.2
     - goal or limit
   * - spare cells / area
     - none
     - 2,544 / 317.60 um2
     - at least 1% of the cells and of the cell area (own check)
   * - sign-off cell area
     - 12,836.3 um2
     - about 13,150 um2
     - 13,172.80 um2 (12,855.2 plus 317.60, goal)
   * - cell area outside the inventory
     - 12,836.3 um2
     - about 12,830 um2
     - 12,855.2 um2 (own check)
   * - non-memory power
     - 24.492 mW
     - about 25.2 mW (318 free-running flops and their leaves)
     - 26.0 mW (goal)
   * - SLVT share
     - 16.3%
     - 17 to 18%, since more slack is kept
     - 17.9% (own check)
   * - starting utilization
     - 51.1%
     - about 52%
     - 56% (own check)
