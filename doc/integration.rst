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

Clock arrival at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller balances its own registers for a clk_core insertion of 350 ps
at the block's pin. The block's clock path is SLVT from the pin to the
registers: the root mux beside the west pin, the tree's root buffer and six
levels of BUFx12 to BUFx24. The divider registers take clk_core ahead of the
root mux, through a buffer of their own, so that clk_dev and clk_sec land
with clk_core. Measured with sign-off's extraction on the final layout of
run ``r22``, release 1.0 (latest arrival, late derates; the same layout as
``r20`` and ``r21``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk_core insertion (limit 350 ps)
     - 328.4 ps
     - 225.8 ps
   * - clk_dev, clk_sec insertion (limit 420 ps)
     - 324.2 ps, 283.0 ps
     - 214.3 ps, 185.3 ps
   * - skew of clk_core, clk_dev, clk_sec (limit 80 ps)
     - 27.5, 15.0, 10.9 ps
     - 22.5, 11.4, 8.3 ps
   * - worst arrival difference at the 1,517 crossing flops (limit 80 ps)
     - 33.6 ps
     - 31.7 ps
   * - scan_clk skew in shift mode (limit 80 ps)
     - 73.3 ps
     - 56.7 ps

The sign-off's own clock checks agree: port skew at most 39.8 ps and clock
slew at most 42.3 ps at every corner, and no register without a tree.

Pins
----

The order on the north edge is frozen by the controller's and the fabric
bridge's pin orders. From west to east the interfaces are the following.
Within an interface the one-bit ports come first, in name order, and the
buses then interleave by bit: bit 0 of every bus in name order, then bit 1
of every bus, and so on. Each bus therefore runs in ascending bit order, but
not in one block. For example, ``lkp0_req_page`` spans positions 8 to 143 of
lookup port 0's 152, counted from 0 at its west end. North pins are on M5
and M7.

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
     - reach the first stage of their synchronizers within one core period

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
power-on reset frees every OST entry and restarts the tag generations, and
an old completion could then match the tag of a new request and fill the
cache with the wrong page. A core reset alone keeps every entry whose
request has left on ``tlp_tx`` and whose completion has not been taken from
``tlp_rx`` held with its tag, so an old completion is dropped however late
it comes, and the block needs no bound on the host's completion latency.
The controller must still answer every Translation Request, across a core
reset too: an entry whose request is never answered stays out of use until
the power-on reset, and with about 60 such entries the lookup ports take no
lookups.

A core reset clears the block's count of non-posted credits. Credits that the
controller granted and that the block had not used are lost to it, so the
controller must grant them again after the reset.

Scan
----

``scan_mode`` selects scan_clk at the root mux and bypasses both dividers,
so every register shifts on scan_clk. ``scan_en`` loads the chains, and the
clock gates are held open while it is high. ``scan_in[15:0]`` and
``scan_out[15:0]`` carry 16 chains stitched by location, with a lockup latch
where a chain crosses from one clock domain to another. In run ``r22`` the
chains held 860 flops (chains 0 to 2) and 859 (chains 3 to 15), 13,747 in
all, and chains 3 to 15 return their input inverted, because the kit's scan
flop has only an inverted output. The scan shift check moved a pattern
through all 16 chains of the final netlist. Shift mode is timed against
scan_clk at 5,000 ps with 1,000 ps outside every port; no capture patterns
exist yet.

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

The M7 straps are 0.544 um wide at a 10.8 um pitch, 24 for VDD and 24 for
VSS. Fed over those pin shapes, sign-off's static analysis of run ``r22``
gave 1.06% on VDD and 0.99% on VSS, worst at the replay register file. Its
power check counts each memory at its own Liberty figure (about 3.0 mW for
each 256x64 SRAM and 5.9 mW for each register file, typical corner, on the
testbench's workload) plus the planning figure above, and gave 75.4 mW for
the block in ``r22``. The views' ``sram_power.txt`` lists both figures for every
instance; all of them are estimates on typical-only views.

Hand-off
--------

At release 1.0, ``make signoff`` and then ``make views`` built every view
from a clean checkout into ``build/flow/views``; none is committed. Release
2.4's views are built by ``make views-fast-spares`` (section *Release 2.4*). The views are taken
from the eco variant's database, which is the layout that is signed off.
Each was built and read back in the checkout of run ``r22``
(``ce55ee3``, release 1.0), right after its ``make signoff``, with
``make views`` and ``make views-readback``, and both passed;
``make views-readback-bad`` in the same checkout showed the read-back
scripts failing on their planted bad views. The figures in the table are
that read-back's, and equal those of the same steps in the checkout of
``r21`` (``c8c6ef8``). Earlier builds of the views (``r19``, ``r20``)
passed as well.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - read back
   * - GDS
     - the block merged with the cells; the SRAM and register-file cells
       are empty abstracts in this kit
     - top cell and the 261.900 x 132.030 um outline; the 10 memory cells
       present and empty
   * - LEF
     - abstract with the outline, pins, obstructions on M1 to M7 and the
       M7 supply pins
     - size equal to the die; all 1,005 signal pins on the DEF's layer and
       place; the 846 north pins in the frozen order, every bus ascending;
       the 159 west pins on M4 and M6; VDD and VSS with 24 M7 shapes each
   * - Liberty
     - timing models of func and shift mode at SS and FF, each written in a
       session of its own from its corner's extraction and the SDC less
       ``set_driving_cell``
     - placed as one instance of a small top with the LEF: func SS setup
       +595.2 ps and hold +78.5 ps, shift SS setup +4,534.2 ps and hold
       +82.8 ps, with no outside delay; 835 of the 1,003 data ports timed, the rest being
       unread inputs, ``scan_en``, ``scan_mode`` and constant outputs
   * - netlist
     - the final Verilog netlist with the scan chains
     - read with the SPEF and both SDCs below
   * - SPEF
     - one for each extraction corner (SS, TT, FF); the kit has one set of
       RC rules, so the three are equal
     - every net with a load annotated (230 drivers that load nothing are
       not)
   * - SDC
     - func and shift mode as signed off, with a table of the port budgets
       and exceptions in ``README.txt``
     - no object left unmatched and no warning on the netlist
   * - pin order
     - every port with side, order, position, layer, bus and bit, each bus's
       span and bit order, and the supply straps
     - generated from the final DEF
   * - SRAM power figures
     - the specification's figures beside the power check's own, per
       instance, as estimates
     - generated from the sign-off report
   * - crossing-skew report
     - every clk_core/clk_dev and clk_core/clk_sec crossing flop with both
       arrivals and their difference, at SS and at FF
     - from the crossing check

Three points need the top level. Every arc of the func-mode models refers to
clk_core, so the top must apply the 2:1 and 4:1 relation of the clk_dev and
clk_sec ports itself. The model writer leaves out exceptions that end at a
pin, so the shift-mode models lack the bounded paths between clk_core and
scan_clk and can be tighter than the block. Both SDC files source the
sign-off helper for ``at_mean_arrival``; a top without it needs its own
version of that procedure.

Release 1.1
-----------

Release 1.1 answers SLVERR (2'b10) on ``axil_bresp`` or ``axil_rresp`` to an
AXI4-Lite access that the register map does not serve: an offset that holds
no register, a write to a read-only register, a read of ``BIND_CMD``, or a
write whose ``wstrb`` is not 4'hf. Such an access still has no effect and
such a read still returns 0. Every other access answers OKAY, as in release
1.0, which answers OKAY to every access. A host driver that checked the
response code of release 1.0 sees no change on the accesses it was meant to
make.

The change was made on release 1.0's routed layout. Two registers and 48
gates were added beside the AXI4-Lite slave, the two tie cells that held
``axil_bresp[1]`` and ``axil_rresp[1]`` low were removed, and only the nets
whose pins changed were routed again. The outline, the pins and their order,
the power grid, the placement of every release 1.0 cell and the clock tree
are those of release 1.0. The two new registers hang on an existing clk_dev
leaf and arrive 2.6 and 3.1 ps after clk_dev's mean at SS, which leaves
clk_dev's insertion and skew as they were.

For the top level, the views of release 1.1 replace those of release 1.0 as
follows (``make views-eco`` builds them into ``build/eco/views`` after
``make signoff-eco``; they were built and read back in the checkout of run
``r26``, ``3e94b92``, and passed):

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against release 1.0
   * - LEF, pin order
     - equal, byte for byte; the read-back compares them with release 1.0's,
       made again from its final database
   * - SDC
     - equal
   * - Liberty
     - new: ``axil_bresp[1]`` and ``axil_rresp[1]`` now have clk_dev arcs
       instead of being constant. In the small top of the read-back, 837 of
       the 1,003 data ports are timed (835 in release 1.0), func SS setup
       +595.3 ps and hold +78.4 ps, shift SS +4,534.3 and +82.8 ps
   * - GDS, netlist, SPEF
     - new, from the ECO's layout and its own sign-off extraction
   * - SRAM power, crossing-skew report
     - rebuilt from the ECO's sign-off; the crossing flops and their
       arrivals are unchanged

Release 2.0, the 1.2 GHz speed grade
------------------------------------

Release 2.0 is release 1.1's function at clk_core 833 ps (1.2 GHz), with
clk_dev at 1,666 ps and clk_sec at 3,332 ps. It was laid out anew in
release 1.0's outline, with the same pins, pin order and supply pins on M7,
so it takes release 1.0's place in the floorplan unchanged. The port budgets
that the neighbours were given stay the same in ps (380 ps on the TLP
streams, 850 ps on the lookup ports, 1,035 ps on AXI4-Lite and 2,070 ps on
the security port), so the top-level wires between the block and its
neighbours must meet them at the shorter periods.

``make signoff-fast`` and then ``make views-fast`` build the grade's views
into ``build/fast/views``. They were built and read back in the checkout of
run ``r37`` (``6c7cb6d``), and passed:

.. list-table::
   :header-rows: 1

   * - view
     - release 2.0 against release 1.0
   * - LEF, pin order
     - equal, byte for byte; the read-back compares them with release 1.0's,
       made again from its final database
   * - SDC
     - ``holbeach_atc_fast_func.sdc`` and ``holbeach_atc_fast_shift.sdc``:
       the periods, the setup uncertainties and the one-core-period bounds
       at 833 ps, the rest as in release 1.0
   * - Liberty
     - new, at the grade's periods. In the small top of the read-back, 837
       of the 1,003 data ports are timed, func SS setup +517.9 ps and hold
       +86.7 ps, shift SS +4,574.9 and +94.7 ps
   * - GDS, netlist, SPEF, SRAM power, crossing-skew report
     - new, from the grade's layout and its own sign-off

At SS the grade's clk_core registers see the clock between 289.3 and
316.0 ps after the port, clk_dev's between 312.7 and 329.5 ps and clk_sec's
between 274.7 and 282.4 ps; the crossing flops differ by at most 34.7 ps.
The grade draws 83.7 mW on the bench's workload against release 1.1's
75.5 mW (both with the memories as estimates), and its static drop is 1.84%
against 1.06%, because it has half as many M5 straps. A hit still takes 6
core cycles, 5.0 ns at 833 ps.

Release 2.1, the same grade at lower power
------------------------------------------

Release 2.1 is release 2.0 laid out again: the same function, periods,
port budgets, outline, pins, pin order and supply pins, so it drops into
release 2.0's place unchanged. Synthesis gates register clocks, which cut
the power outside the memories by 16.7%. ``make signoff-fast-lp`` and then
``make views-fast-lp`` build its views into ``build/fast_lp/views``. They
were built and read back in the checkout of run ``r50`` (``7498416``, with
the views target of ``a4a3935``), and passed. The comparison step's own
lines name release 2.0, whose recipe it shares; the files compared were
release 2.1's.

.. list-table::
   :header-rows: 1

   * - view
     - release 2.1 against release 2.0
   * - LEF, pin order
     - equal to release 1.0's, byte for byte, as release 2.0's are
   * - SDC
     - release 2.0's files, unchanged
   * - Liberty
     - new. In the small top of the read-back, 837 of the 1,003 data ports
       are timed, func SS setup +301.0 ps and hold +78.2 ps, shift SS
       +4,473.1 and +84.6 ps
   * - GDS, netlist, SPEF, SRAM power, crossing-skew report
     - new, from release 2.1's layout and its own sign-off

At SS, clk_core's registers see the clock between 270.6 and 322.5 ps after
the port, clk_dev's between 305.8 and 339.0 ps and clk_sec's between 293.8
and 299.0 ps; the crossing flops differ by at most 45.7 ps. Registers
behind a clock gate without a buffer of its own are among the earliest.
The static drop is 1.46%.

Power on the bench's workload at 833 ps, by sign-off's power check (TT):

.. list-table::
   :header-rows: 1

   * - part (mW)
     - release 2.0 (``r37``)
     - release 2.1 (``r50``)
   * - clock tree and clock gates
     - 9.705
     - 9.885
   * - registers
     - 16.906
     - 11.958
   * - other logic
     - 2.802
     - 2.650
   * - memories
     - 54.265
     - 54.232
   * - total
     - 83.677
     - 78.724

The memories' figure is the same estimate as before: each
fakeram_256x64 at 3.4 mW and each register file at 6.6 mW by its own
Liberty on the workload (40.2 mW for the ten), plus the planning figures
of 1.5 and 1.0 mW each (14.0 mW), as ``sram_power.txt`` in the views lists
for every instance. For the chip's IR analysis the planning figures stay
1.5 mW for each fakeram_256x64 and 1.0 mW for each register file.

Release 2.2, the same grade with spare cells
--------------------------------------------

Release 2.2 is release 2.1 laid out again with spare cells in its base
layers, so that a logic fix found after the masks are made can be done in
the metal and via layers alone. Function, periods, port budgets, outline,
pins, pin order, abstract and supply pins are release 2.1's. ``make
signoff-fast-spares`` and then ``make views-fast-spares`` build its views
into ``build/fast_spares/views``, with the spare inventory beside them as
``holbeach_atc_spares.csv``.

Its latest clock arrivals at SS with late derates are 342.5 ps for clk_core
(mean 322.7 ps), 348.0 ps for clk_dev and 309.1 ps for clk_sec, inside the
budgets above; the SRAMs' and register files' clock pins hang on leaf
buffers of at least BUFx16f, two of them on leaves of their own, since with
the spare flops among its sinks the clk_core tree lands about 26 ps later
than release 2.1's.

The spares sit in 160 groups of the same 16 cells: two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, an AO22, two INVx1, an INVx4, a BUFx2, two scan
flops and a high and a low tie cell. 155 groups stand on a 10.8 um grid over
the rows north of the SRAM band, one half way up each way pair's channel,
and one beside the security port's clk_sec registers. The NAND2 and OAI22
inputs sit on the group's high tie and every other input on its low tie, and
every gate output is open. The spare flops are sinks of the clock tree,
clocked like the registers within 10.8 um of them, and they sit on the scan
chains with D on the low tie.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix is a list of pin moves, one ``INSTANCE/PIN NET`` per line, applied in
order. A pin that leaves its tie or its net joins the named net, which is
created when it does not exist, and ``-`` leaves a pin open. To put a spare
gate into a live path, its input leaves the group's tie for the live net,
its output drives a new net or the cut path's loads, and the old driver's
output is left open (``OLD/Y -``). A cut NAND2 input with the other on the
high tie is an inverter, and the AO22 with an inverter is a 2:1 mux. A spare
flop is used by moving only its D pin from the low tie, so its clock and its
place on the chain stay as they are. Take the flop nearest the logic from
the inventory, whose clock column must match the clock of that logic, or
the fix adds a crossing.

The stage runs as

.. code-block:: sh

   make metal-eco METAL_ECO_START=build/fast_spares/flow/results/asap7/holbeach_atc/eco/6_final.odb \
     METAL_ECO_SDC=build/fast_spares/flow/results/asap7/holbeach_atc/eco/6_1_fill.sdc \
     METAL_ECO_EDITS=fix.edits METAL_ECO_OUT=build/fix METAL_ECO_THREADS=8 \
     METAL_ECO_CONFIG=flow/config_fast_spares.mk

It checks every line before it changes anything, rewires, reroutes only the
touched nets (the router bridges antennas in metal, since no diode may be
added), compares every cell with the start, fill included, and writes
``6_final.odb``, DEF, netlist, SDC and GDS. The fix is then signed off
against the base by a configuration like
``signoff/holbeach_atc_fast_spares_trial.toml``, whose frozen table keeps
``base_layers`` (the same cells in the same places), ports, pins, pin order
and outline. The giveback after global route took size and Vt back only
where a cell's output kept 54 ps of setup slack, the average cost of one
spare gate with its wire at the grid pitch, so it left that room wherever
it acted. Paths that had less before it still have less, and a fix on one
of them must be timed before it is taken.

Release 2.3, the same grade with five repairs
---------------------------------------------

Release 2.3 is release 2.2 with five faults of its function repaired and
laid out again in the same flow: the completion timer, late completions, the
fill rate, misses in flight and reset assertion. Periods, port budgets,
outline, pins, pin order, supply pins and the spare plan are release 2.2's.
``make signoff-fast-spares`` and then ``make views-fast-spares`` build
release 2.3's views into ``build/fast_spares/views``, read each back as
the top level would, and compare the abstract and pin order with release
1.0's, which the target builds from tag ``v2.2`` in a worktree of its own
(this checkout's release 1.0 flow now lays out release 2.3's RTL). On the
layout of run ``r108`` they were built and read back, and the abstract and
pin order came out equal to release 1.0's (run ``r109``). Release 2.2's
views are built at its tag, ``v2.2``.

Three of the repairs change what the neighbours see:

- The completion timer runs from a Translation Request's transfer on
  ``tlp_tx`` to a completion's transfer on ``tlp_rx``, so a wait for a
  non-posted credit or a stalled transmit stream no longer times a lookup
  out. The host needs no bound on its completion latency, since an entry
  whose completion is still owed is held until it comes, so the controller
  must answer every Translation Request, late or not.
- Each domain takes its reset at the third edge of its clock after the input
  falls, and a core reset reaches the dev and sec domains from the core's
  synchronizer. A credit pulse on ``tlp_tx_np_credit`` counts from the
  cycle that ends on the third clk_core edge after ``rst_core_n`` rises, and
  one before that is lost.
- Completions are checked in three core cycles and filled by two contexts,
  and one Translation Request leaves every three core cycles at most, so the
  lookup ports run at the slot costs of the interface.

Its latest clock arrivals at SS with late derates are 336.6 ps for clk_core
(mean 309.7 ps), 391.0 ps for clk_dev (mean 382.6 ps) and 314.7 ps for
clk_sec, inside the budgets above, measured on the layout of its release
run ``r108``. clk_dev lands 73 ps after clk_core there, and flops that
cross between the two differ by up to 73.1 ps at SS (limit 80 ps). With 16,084 clk_core
sinks the tree is built from clusters of up to 50 registers within 60 um,
and a clock gate drives its registers without a buffer where they lie
within 20 um of it; a gate with a register over 12 um away is an ICGx2.

Release 2.4, late completions across a core reset
--------------------------------------------------

Release 2.4 is release 2.3 with one more repair, laid out again in the same
flow with the same periods, port budgets, outline, pins, pin order, supply
pins and spare plan. ``make signoff`` (or ``make signoff-fast-spares``)
and then ``make views-fast-spares`` build its views as for release 2.3.
``make signoff`` also signs the same layout off at the specification's
941 ps. On the layout of
run ``r120`` they were built and read back, and the abstract and pin order
came out equal to release 1.0's (run ``r121``).

What the neighbours see: an OST entry whose Translation Request has left on
``tlp_tx`` and whose completion has not arrived on ``tlp_rx`` stays held
through a core reset, with its tag, until that completion comes, and the
completion is then dropped and counted. The host needs no bound on its
completion latency across a core reset either. A request that the host
never answers keeps its entry out of use until the power-on reset, so the
controller must answer every Translation Request, late or not, and with
about 60 such entries held the lookup ports take no lookups.

Its latest clock arrivals at SS with late derates are 342.9 ps for
clk_core (mean 318.0 ps), 338.5 ps for clk_dev (mean 329.9 ps) and 311.1
ps for clk_sec, inside the budgets above, measured on the layout of its
release run ``r120``. The divider tap buffers are locked beside the clock
root, and flops that cross between the domains differ by up to 26.4 ps at
SS and 26.6 ps at FF (limit 80 ps). The tree is built as for release 2.3.

Open items
----------

Releases 1.0 to 2.2 are signed off: release 1.0 is run ``r22``
(``ce55ee3``), release 1.1 is run ``r26`` (``3e94b92``), release 2.0 is run
``r37`` (``6c7cb6d``) and release 2.1 is run ``r50`` (``7498416``), whose
whole sign-offs with the release bars gave SIGNOFF PASS, with no open row.
Release 2.2 is signed off too: run ``r71`` (``aca9d5c``, tagged ``v2.2``)
gave SIGNOFF PASS with the release bars, with no open row, and its trial
metal-only round passed its whole sign-off with the base layers kept
(``r72``).
Release 2.3 is signed off: its release run ``r108`` (``b5a9b4e``, tagged
``v2.3``) gave SIGNOFF PASS with the release bars. Release 2.4 is signed
off: its release run ``r120`` (``9097cb0``, tagged ``v2.4``) gave SIGNOFF
PASS with the release bars. The own equivalence proof of their netlists
against the RTL stands open by rows of ``tb/pending``, and the README lists
what else is open.
Beside the sign-off, in releases 1.0 and 1.1 global route ends with one
edge over capacity by one track (detailed routing is clean), and scan_clk's
skew in shift mode keeps 6.7 ps to its 80 ps limit. Release 2.0's global
route ends with none, and its scan_clk skew keeps 16.5 ps. The README lists
each with its run.
