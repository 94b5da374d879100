Holbeach-ATC integration notes
==============================

Holbeach-ATC is delivered as one flat hard block. Its north edge abuts the
PCIe controller's hard macro (the two TLP streams) and the fabric bridge (the
two lookup ports). AXI4-Lite, the security port, the clocks, resets, phase
outputs and scan enter on the west edge. The block routes on M1 to M7 and
leaves M8 and M9 to the chip, and its supply pins are on M7. The behaviour at
every port is given in *Holbeach-ATC interface and behaviour*, and the
design behind it in *Holbeach-ATC plan*.

Divided clocks
--------------

The block takes only clk_core from the controller's clock root. It makes
clk_dev and clk_sec itself by dividing clk_core by 2 and by 4, with rising
edges on clk_core rising edges. The neighbours on the lookup ports, the
AXI4-Lite slave and the security port run their own half-rate and
quarter-rate clocks from the same root, and they must rise on the same core
edges as the block's. The block tells them which edges those are.
``dev_phase`` is high in the core cycle that ends on a clk_dev rising edge,
and ``sec_phase`` in the core cycle that ends on a clk_sec rising edge. Both
are registered on clk_core and leave on the west edge within the 380 ps
output budget.

::

   core edge    0   1   2   3   4   5   6   7   8
   clk_core     /-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/
   clk_dev      /---\___/---\___/---\___/---\___/
   dev_phase    ____/---\___/---\___/---\___/---\
   clk_sec      /-------\_______/-------\_______/
   sec_phase    ____________/---\___________/---\

A neighbour aligns by sampling the phase output on clk_core. Its divided
clock must rise at the core edge that ends each cycle in which the phase is
high. For the half-rate clock, a clk_core flop with ``dev_phase`` on its D
input already gives a 50% clock that rises on edges 2, 4, 6 and so on. For the
quarter-rate clock, a divide-by-4 counter is loaded so that its output rises
at the edge after ``sec_phase`` is seen high (edges 4 and 8 above). The port
budgets count from the block's own clock arrival, so a neighbour's divided
clock must be balanced with clk_core at its registers as the block's are.

The phase is low during the 4-cycle divider pulse at the start of the
power-on reset, and from then on it never moves. Core, dev and sec resets
leave the dividers running. A neighbour can therefore align once after each
power-on reset or follow the phase all the time, and both give the same
edges. In shift mode the dividers are bypassed and the phase outputs carry no
meaning.

Pins
----

The order on the north edge is frozen by the controller's and the fabric
bridge's pin orders. From west to east the interfaces are the following, and
every bus within them runs in ascending bit order. North pins are on M5 and
M7.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - order
     - interface
     - prefix
     - pins
     - neighbour
   * - 1
     - TLP transmit stream
     - ``tlp_tx_``
     - 271
     - controller
   * - 2
     - TLP receive stream
     - ``tlp_rx_``
     - 271
     - controller
   * - 3
     - lookup port 0
     - ``lkp0_``
     - 152
     - fabric bridge
   * - 4
     - lookup port 1
     - ``lkp1_``
     - 152
     - fabric bridge

The west edge holds the AXI4-Lite slave (106 pins), the security port
(``sec_req_valid``, ``sec_req_op``, ``sec_req_tdi``, ``sec_ack``,
``sec_ack_epoch``, 12 pins), ``clk_core``, ``scan_clk``, ``rst_core_n``,
``rst_dev_n``, ``rst_sec_n``, ``dev_phase``, ``sec_phase``, ``scan_mode``,
``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, on M4 and M6. Its order
is not frozen. The exact position of every pin on both edges is in the
pin-order file of the hand-off.

Port budgets
------------

Every port is registered at the boundary, with no combinational path from an
input to an output. The budgets below are the external delay left to the
neighbour, given against the mean arrival of the named clock at the block's
port registers, for inputs and outputs alike. Minimum delays are 0 ps. The
block assumes a BUFx4 driver on every input and a 4 fF load on every output.

.. list-table:: Func mode
   :header-rows: 1

   * - ports
     - clock
     - period
     - external delay
   * - ``tlp_tx_``, ``tlp_rx_``
     - clk_core
     - 941 ps
     - 380 ps
   * - ``dev_phase``, ``sec_phase``
     - clk_core
     - 941 ps
     - 380 ps
   * - ``lkp0_``, ``lkp1_``
     - clk_dev
     - 1,882 ps
     - 850 ps
   * - ``axil_``
     - clk_dev
     - 1,882 ps
     - 1,035 ps
   * - ``sec_req_``, ``sec_ack``, ``sec_ack_epoch``
     - clk_sec
     - 3,764 ps
     - 2,070 ps
   * - ``rst_core_n``, ``rst_dev_n``, ``rst_sec_n``
     - asynchronous
     -
     - reach the synchronizers within one core period

In shift mode every port other than the clocks and resets, the scan chains
included, is timed against scan_clk (5,000 ps) with 1,000 ps of external
delay.

Resets
------

The reset inputs, their minimum lengths and what each does are given in
*Holbeach-ATC interface and behaviour*, section Resets. Two points need the
top level.

Before a power-on reset (all three resets asserted together), the host's
outstanding ATS Translation Requests from the block must have been discarded,
so that no completion for one of them reaches the block afterwards. The
power-on reset restarts the tag generations, and an old completion could then
match the tag of a new request and fill the cache with the wrong page. A core
reset alone does not need this, because it advances every generation instead.

A core reset clears the block's count of non-posted credits. Credits that the
controller granted and that the block had not used are lost to it, so the
controller must grant them again after the reset.

ATS settings
------------

The block holds 8 Invalidate Requests. The controller's ATS capability must
advertise an Invalidate Queue Depth of 8. With more than 8 outstanding the
receive stream waits for the block, which is outside its contract.

``tlp_tx_np_credit`` is a one-cycle pulse on clk_core for each non-posted
credit granted. The block counts up to 255 unused credits and offers a
Translation Request only with a credit in hand, so posted traffic on the
transmit stream never waits behind a request without credit. The controller
must not hold more than 255 granted credits unused by the block.

Before it sends an Invalidate Completion the block raises ``lkp0_inv_req``
and ``lkp1_inv_req``, and each DMA engine answers with a one-cycle
``lkpN_inv_done`` when it has stopped using translations received before the
request. The block has no timeout on this handshake, so the fabric must
answer every request. A dev reset counts as an answer on both ports.

Power
-----

The block's supply pins are its M7 vertical straps. The chip's M8 straps must
cross them and connect at the crossings, which are the feed points of the
block's IR analysis. The strap pitch assumed there is recorded with the grid
run and must match the chip's M8 pitch.

The block meets a static IR drop of 3% per rail from its feed points down.
The drops of the hierarchy's levels add, so the drop of the chip grid to
those feed points comes on top, and the top level must budget its own share
separately. For the chip's analysis, each fakeram_256x64 (8 instances) is
taken at 1.5 mW and each register file (fakeregfile_128x64 and
fakeregfile_64x64) at 1.0 mW, 14 mW in all. These figures are estimates,
since the SRAM views are typical only.

Hand-off
--------

The Makefile builds every view from a clean checkout, and the README names
its targets.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block's layout merged with the macros
   * - LEF
     - abstract with the outline, pins, routing obstructions on M1 to M7 and
       the M7 supply pins
   * - Liberty
     - timing model of the block for func mode at the sign-off corners
   * - netlist
     - final Verilog netlist with the scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for func and for shift mode
   * - pin order
     - every pin's edge, layer and position, north and west
   * - SRAM power figures
     - the macro power used for IR analysis, as given above
   * - crossing-skew report
     - insertion and skew of clk_core, clk_dev and clk_sec, and the arrival
       difference at every clk_core/clk_dev and clk_core/clk_sec crossing
       flop, from the routed block
