clk_core insertion, attempt 1: SLVT on the clock path
=====================================================

The whole sign-off run ``r13`` (``613450c``) left clk_core's insertion at
372.4 ps against the 350 ps cap. The latest sink is a tag SRAM's clock pin,
hung on a leaf of the tree after it was built. Its path at SS, late arrivals
with derates, from the final layout with the flow's extraction::

  clk_core (in)                                   7.8
  clkbuf_0_clk_core/Y       BUFx24_ASAP7_75t_L   37.4   port buffer of the tree builder
  u_root_mux/u_mux/Y        AO22x2_ASAP7_75t_L   66.8
  clock_root_buffer/Y       BUFx24_ASAP7_75t_L   96.8
  clkbuf_0/Y                BUFx16f_ASAP7_75t_L 135.7   fanout 2
  clkbuf_leaf_0/Y           BUFx16f_ASAP7_75t_L 167.6   fanout 2
  clkbuf_3_0_0/Y            BUFx24_ASAP7_75t_L  207.1   fanout 4
  clkbuf_4_2_0/Y            BUFx24_ASAP7_75t_L  255.6   fanout 6
  clkbuf_5_13/Y             BUFx12_ASAP7_75t_L  301.5   fanout 9
  clkbuf_leaf_139/Y         BUFx12_ASAP7_75t_L  347.6   fanout 30
  g_way[1].u_tag_ram clk                        372.4

Nine cells carry about 320 ps of it, and the wires between them about 50 ps.
The cells are all LVT, because the flow's first Vt gives the clock cells. So
the first attempt takes the whole clock path to SLVT: the tree's buffer list
and root buffer, the root buffer of our own, the landing pads, and, by a
master swap before the tree is built, the root mux, the dev and sec clock
muxes, the divider registers and the 34 clock gates (``2db48b4``).

Each experiment in these records was run from ``r13``'s placement
(``3_place.odb``) to the base final layout at four threads, and read by the
project's clock and crossing checks with the flow's extraction at SS.

.. list-table::
   :header-rows: 1

   * - run
     - clock cells
     - clk_core latest / skew
     - clk_dev latest
     - clk_sec latest
     - crossing worst
     - scan_clk skew (shift)
     - clk_core setup WNS
   * - ``r13``
     - LVT
     - 372.4 / 43.3
     - 354.1
     - 331.1
     - 35.8
     - 80.5
     - +28.0
   * - ``r14``
     - SLVT
     - 311.9 / 31.3
     - 290.2
     - 272.3
     - 29.5
     - 71.1
     - +39.9

clk_core's insertion fell by 60.5 ps and meets the cap. The divided clocks
moved with it, so the crossing difference stayed small. SLVT rose from 4.0%
to 8.4% of the cells (limit 35%), most of it from timing repair rather than
the tree's 700 cells. Global-route overflow was 160 edges,
against 141 in ``r13``; this attempt did not aim at it.

Kept. Not checked in this run: the fast corner, sign-off's own extraction and
the ECO round, which come with the whole run of the combined changes.
