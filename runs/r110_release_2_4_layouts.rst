r110 to r119: release 2.4, late completions across a core reset
=================================================================

Release 2.3 freed every held OST entry, and every entry in flight, at a
core reset, and kept a completion of a request sent before the reset apart
from later requests only by a generation base that the reset advanced once.
The tag came round after about 127 allocations of the entry. With a request
timed out at a core reset of 32 cycles, and misses at full rate answered two
cycles after they left, request 16,129 after the reset carried the old tag
(16,257 with the request still in flight), and the old completion answered
it with page 0x7777's translation.

Release 2.4 (``a7f8a5c``) keeps every entry held through a core reset whose
request has left on ``tlp_tx`` and whose completion has not been taken from
``tlp_rx``, up to and including the edge that takes the reset. The request
and completion notes lose their reset so that a transfer on that edge is
seen, the entries decide from the reset's third cycle, and the held count is
rebuilt after the release by a scan of one entry a cycle. The generation
base is gone. The bench test ``late_completion_reset`` failed on release
2.3's RTL in both cases and passes now; a third case, a request held at a
power-on reset after traffic, came with mutant 18 (``289d272``).

Every layout here is ``make sp-flow`` in the main checkout at eight threads
on the committed scripts or on the change named, and cell area is counted
as sign-off counts it (every cell but taps, fill and macros, from the final
DEF). ``r114`` and ``r115`` are sign-off's lock, design, bench, coverage and
mutants at four jobs.

The layouts
-----------

``r110``, the repaired RTL in release 2.3's flow: synthesis gave 78,656
cells and 17,338.4 um2 (release 2.3: 79,904 and 17,414.1), global route
ended with three edges a track into the reserve, and the ECO round in func
mode split its first batch of hold buffers again and again. Stopped after
half an hour. A trial of the round's first batch on the routed base showed
the cause, the only path under the round's floor of 0 ps::

  u_clock_reset/u_dev_divider/u_divider_reg/QN   34.6 fF  127.0 ps slew  107.0 ps
  u_clock_reset_u_dev_divider_u_divider_reg_tap2765/Y (BUFx3_ASAP7_75t_SL)  76.2 ps
  ...
  u_core/g_way[0].u_tag_ram/u_macro/addr_in[5]   slack -3.3 ps (flow bound 833 ps)

The dev divider's tap buffer stood 157 um from its register (108 um in
release 2.3's layout, 46 um in ``r89``). The step that locks the generation
cells beside the clock root matched the taps by the name ``*_tap`` and the
tap cell as master, but the router numbers them (``_tap2765``) and repair
had resized them, the sec divider's to a delay cell, so they were never
locked. ``7e70b02`` locks them at the tap cell.

``r111``, the taps locked: at the tree clk_dev's mean arrival came to 342.2
ps against clk_core's 330.6 (release 2.3: 395.3 against 320.4), and global
route ended with four edges a track into the reserve, three in the strip
under the south SRAM row (x 148.2 to 149.3 um and 111.7 to 112.3 um) and one
at x 112 um, y 12 um, crossed by some 25 nets from one way's channel to the
next. The flow stops there. ``r112``
gave the last update 50 rounds: the same report, byte for byte, so that
change was dropped. ``r113`` takes the nets through those edges off and
routes them again, up to four times (``7e70b02``): four, four, then three
edges, and the layout completed.

``r113``'s cell area was 14,134.8 um2 against the goal of 14,122.29. Against
release 2.3's layout, logic and inverters came to 71 um2 less, and the
clock tree (129 more buffers, since fewer buffers behind clock gates could
go), hold buffers and repair buffers to 128 um2 more. Of the repair, 0.5%
of the cell area came from the ECO round in func mode: its setup repair
first sizes every cell of the design together (4,105 cells, the worst slack
from +11.7 to -7.2 ps) and ended with 5,508 cells resized and 1,130 buffers
inserted, on a layout whose worst path the flow read at +11.7 ps and
sign-off at +40.8 ps after the round (``r116``). Release 2.3's round had
changed no cell.

ECO trials on ``r113``'s routed base (``r117``), each both rounds:

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
     - cell area (um2)
   * - hold buffers given back to 5 ps in place of 10
     - way 3's tag RAM ``ce_in`` left 5.6 ps short of hold after the repair
     -
   * - the flow's bound from the dividers given the round's 30 ps margin
       back
     - the repair moved to the clk_core paths under 30 ps and took 7,368
       resizes and 1,623 buffers
     - 14,178.8
   * - setup margin 10 ps in place of 30
     - the whole-design sizing still ran (5,509 resizes, 829 buffers)
     - 14,156.5
   * - setup repair by few cells (``-few_cells``)
     - 7 cells resized; flow slack +55.3 / +3.7 ps
     - 14,079.8

The last is ``ef7efb0``. Sign-off's slack on that trial (``r118``): setup
func SS +36.3 ps, shift SS +55.6 ps, hold FF +3.6 ps in both modes, 36 of 36
items passed. ``r119`` renewed the record rows of placement, power, slack,
goals and size on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (``r108``)
     - ``r113``
     - ``r117``, few cells
   * - cell area (um2)
     - 14,078.2
     - **14,134.8**
     - 14,079.8
   * - setup func SS (ps, sign-off)
     - +40.1
     - +40.8
     - +36.3
   * - hold FF (ps, sign-off)
     - +0.9 shift, +3.7 func
     - +3.1
     - +3.6
   * - clk_dev mean arrival against clk_core's, at the tree (ps)
     - +74.9
     - +11.6
     - +11.6

What was not run: the trials' own checks (clock tree, crossing arrival,
scan shift, four-state start), which the release run makes; the ECO trials
were one round each, not repeated at four threads.

r120, the release run, and r121, the views
------------------------------------------

``r120`` is ``make signoff-fast-spares SIGNOFF_FLAGS=--release`` in a clean
clone of ``9097cb0`` with an empty build folder, 124 minutes at eight
threads (CI's run shared the machine for its first 21). It rebuilt
``r117``'s trial layout byte for byte (final DEF ``95f3811d...``) and gave::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS holbeach_atc_fast_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks all passed but the final netlist's equivalence proof, which
ended with no answer (exit 2) and stands open by its row::

  SS func: 1543 crossing flops, worst difference 26.4 ps (limit 80 ps)
  FF func: 1543 crossing flops, worst difference 26.6 ps (limit 80 ps)
  SLVT share 15.3% (limit 35%)
  cell area outside the inventory: 13760.240 um2 (limit 13802.7 um2)
  OPEN  grade-final-eqcheck

``r121`` is ``make views-fast-spares`` in the same clone after it: every
view read back and its bad cases failed as they must, and the abstract and
pin order came out equal to release 1.0's, built at ``v2.2``::

  top read-back passed
  parasitics read-back passed
  abstract and pin order: release 2.3's equal release 1.0's, built at v2.2

(the last line's wording is the target's own, which still names release
2.3's configuration).
