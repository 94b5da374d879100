r68: macro clock leaves in release 2.2's ECO round
===================================================

``r64`` and ``r67`` found clk_core's latest sink on release 2.2's layout
(``r63``, final DEF ``04703c33...``) at 350.3 ps at SS with late derates,
0.3 ps over the specification's 350 ps: way 3's tag RAM clock pin. This
run record gives the cause, the estimates that chose the fix, and the
layout that the fix made. The layout is then judged by the record run
``r69``.

The cause
---------

Read on ``r63``'s DEF with sign-off's SS parasitics and the func
constraints, in one timing session of the layout tool (an ad hoc script,
not committed, so these estimates are not rebuilt by make). The latest
clk_core sinks, with their leaf buffers::

  350.3 ps  way 3 tag RAM clk     clkbuf_leaf_292  BUFx12  31 sinks, 12.5 um from the pin
  349.7 ps  a flop on the same leaf
  347.8 ps  way 2 data RAM clk    clkbuf_leaf_291  BUFx16f 31 sinks, 20.5 um from the pin
  347.0 ps  way 1 tag RAM clk     clkbuf_leaf_200  BUFx12  28 sinks, 10.6 um from the pin

The tree is ten buffers deep to these pins. The macro clock pins hang on
the nearest leaf after the tree is built (the clock tree hook), so they
are not balanced by the tree builder, and each adds a long wire and a
large pin load to a leaf that already drives about 30 flops: the pin
arrives 8 to 14 ps after its leaf buffer's output. With the 303 spare
clk_core flops as sinks, the whole tree lands about 26 ps later than
release 2.1's (mean 322.6 against 296.3 ps), and the macro pins, the
latest sinks already in release 2.1 (322.5 ps), cross 350 ps.

Estimates
---------

In the same session, with the cells swapped in the timer and the
parasitics kept (so the wires are ``r63``'s):

.. list-table::
   :header-rows: 1

   * - change
     - latest clk_core sink at SS
   * - none
     - 350.3 ps (way 3 tag RAM)
   * - every macro's leaf buffer at least BUFx16f
     - 348.2 ps (way 2 data RAM, whose leaf already was one)
   * - the same, and leaf_160, the level above leaves 291 and 292, BUFx24
     - 350.1 ps
   * - the same, and leaf_26, one level further up, BUFx24
     - 352.9 ps

Larger buffers above the leaves make the tree later, since their inputs
load the level above them. The remaining late pin, way 2's data RAM, is
20.5 um from its leaf: the wire, not the buffer, is the delay there. So
the fix gives a macro pin that far from its leaf a leaf of its own, a copy
of its leaf buffer on the same input net (the same depth of the tree),
placed beside the pin and driving it alone.

Bringing a RAM's clock earlier costs setup slack into it and gains hold.
On ``r63`` at SS the least setup slack into a tag RAM was 35.6 ps (way 0)
and into a data RAM 135.4 ps (way 2's 320.4 ps); at FF the least hold
slack into a RAM was 9.0 ps (way 3's tag RAM), and out of one 170 ps at
SS and 171 ps at FF, so a few ps earlier is safe on both sides.

The fix
-------

``flow/scripts/eco_macro_leaves.tcl``, sourced by the ECO round before its
design repair (``flow/scripts/eco_repair_spares.tcl``, named by
``ECO_PRE_REPAIR_TCL`` in ``flow/config_fast_spares.mk``), with
``MACRO_LEAF_CELL = BUFx16f_ASAP7_75t_SL`` and
``MACRO_LEAF_MAX_DISTANCE = 15`` (um). The ECO round then legalises only
the new and resized cells, reroutes the nets they touch, fills, and writes
the DEF and GDS as before. Nothing before the ECO round changed: the base
layout is ``r63``'s.

On the routed database it found 10 macro clock pins of registers (the
eight SRAMs and one pin of each register file), made 9 leaf buffers
BUFx16f (from BUFx12) and added 2 leaves: ``macro_clock_leaf_1`` for way
2's data RAM (21.5 um from its leaf buffer's origin) and
``macro_clock_leaf_2`` for the replay register file's read clock (17.9 um).
The round's hold repair then ran as before (1,621 hold buffers on scan
paths in shift mode, 1,618 in ``r63``), and the router finished with no
violation. The final DEF is ``6809a255...``; 98,116 cells (``r63``:
98,111), SLVT 17.8%.

On the flow's own extraction of the new layout, the latest clk_core sink is
way 3's tag RAM at 337.2 ps, the macro pins lie between 323.4 and 337.2 ps
(way 2's data RAM at 327.5 ps on its own leaf), and the mean is 318.7 ps.
The flow's extraction read ``r63`` about 5.5 ps earlier than sign-off's,
so about 343 ps is expected at sign-off; ``r69`` gives the figure.
