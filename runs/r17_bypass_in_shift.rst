scan_clk skew in shift mode
===========================

The clock check now also reads shift mode, and on ``r13``'s final layout it
found scan_clk's skew at 80.5 ps with the flow's extraction (82.8 ps with
sign-off's), over the 80 ps limit. The latest registers are the 22 of the
security port and its synchronizer, which shift through the sec clock mux's
bypass input. On ``r14``'s layout (SLVT clock path)::

  scan_clk (in), input708, root mux, clock_root_buffer       89.9
  clkbuf_0/Y                    fanout 2                   127.2
  clkbuf_leaf_0/Y               fanout 2                   162.0
  u_sec_mux/u_mux/Y             bypass input               194.5
  clock_pad_clk_sec_2, _1, _0   landing pads               271.9
  clkbuf_0__014425_ ... leaf    sec tree, three levels     342.4

The tree builder had taken the sec mux's bypass input for a sink of the core
tree and hung it two levels down, and the three pads that land clk_sec in
func mode come after the mux, so they count in both modes.

The fix (``b4930bb``) takes both bypass inputs off the root net before the
tree is built and puts them back after it, beside the tree's root. Alone,
that made the tree builder delay the sec tree by a chain of eight buffers,
because it now balanced that tree against clk_core's without counting the
divider ahead of it (CTS-0957, "a tree is built to end up to 158 ps later
than it could"); clk_sec then landed 80 ps after clk_core and seven crossing
flops failed the 80 ps limit. With ``-no_tree_balance`` the trees are built
on their own, and the flow's landing step sets their arrivals as before.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_core latest / skew
     - clk_dev latest
     - clk_sec latest
     - crossing worst
     - scan_clk skew (shift)
     - clk_core setup WNS
   * - ``r14``
     - SLVT clock path
     - 311.9 / 31.3
     - 290.2
     - 272.3
     - 29.5
     - 71.1
     - +39.9
   * - ``r17a``
     - bypass inputs on the root
     - 313.6 / 26.3
     - 291.1
     - 377.5
     - 86.6
     - 100.5
     -
   * - ``r17``
     - and no tree balancing
     - 316.8 / 29.7
     - 291.8
     - 277.2
     - 30.4
     - 45.9
     - +20.6

Kept. As in the other records, these are the base final layouts with the
flow's extraction at SS; the fast corner comes with the whole run.
