r28: plan of the 1.2 GHz speed grade, release 1.1's layout at the grade's clocks
================================================================================

Release 1.1's final layout (``70957add...``, run ``r26``) was timed with the
grade's constraints, ``constraints/holbeach_atc_fast_func.sdc`` and
``holbeach_atc_fast_shift.sdc``, by sign-off's slack check in the grade's
configuration, pointed at that layout::

  signoff run signoff/holbeach_atc_fast.toml --only slack \
    -D layout=build/flow/results/asap7/holbeach_atc/release_1_1 \
    -D synth=build/eco/synth/holbeach_atc.v --out build/signoff/fast_plan

::

  FAIL  slack        40 of 42 items passed, 388 s
        fail setup/func/SS: -0.06157 ns (at least 0), u_core/u_miss_table/state_q[62][1]$_SDFFE_PP0P_/QN
             to u_core/u_miss_table/free_index_q[0]$_SDFF_PP0_/D; 2429 of 28220 endpoints miss, by 50.08 ns in all
        fail setup/shift/SS: -0.094495 ns (at least 0), u_clock_reset/u_dev_divider/u_divider_reg/QN
             to u_core/g_way[2].u_tag_ram/u_macro/addr_in[5]; 663 of 28220 endpoints miss, by 23.37 ns in all

Hold passes everywhere (+14.3 ps at FF in func mode, +15.4 ps in shift),
and so does setup at TT (+116.9 ps) and FF (+183.1 ps). Only setup at SS
fails, in both modes.

Path classes
------------

``make grade-path-classes`` (``scripts/path_classes.tcl``) then took each
endpoint's worst path in sign-off's SS and FF extraction of the same layout
and put it in the first class of the plan's budget lines that it matches.
The classes follow the names in the netlist: the lookup port's registers
into a core register, the SRAM and S2/S3 registers into the lookup
pipeline, paths ending on an SRAM's input pins (set index, fill data and
write enables), paths from the completion parser or the miss table, the
crossings between two clocks, the paths from or to a port, and in shift mode
every path that clk_core clocks (the dividers). SS, setup, func mode:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - failing
     - endpoints
     - measure
     - expected
   * - SRAM inputs (set index, fill)
     - -60.6
     - 39
     - 682
     - synthesis and repair at 833 ps, SLVT by slack
     - >= 0
   * - SRAM read, compare, select
     - -48.1
     - 20
     - 936
     - the same
     - >= 0
   * - fill and miss logic
     - -61.7
     - 619
     - 10,666
     - the same
     - >= 0
   * - other clk_core paths
     - -60.0
     - 1,844
     - 13,498
     - the same
     - >= 0
   * - ports
     - -32.9
     - 72
     - 1,220
     - the same; port buffers kept
     - >= 0
   * - crossings
     - +63.0
     - 0
     - 715
     - none; held under the 80 ps arrival limit
     - > 0
   * - other clk_dev paths
     - +454.4
     - 0
     - 954
     - none
     - > 0
   * - other clk_sec paths
     - +1,227.1
     - 0
     - 20
     - none
     - > 0
   * - dividers, shift mode
     - -94.9
     - 692
     - 1,688
     - the ECO round's repair with the grade's shift constraints
     - >= 0

The lookup port's registers into S1 appear as no class of their own at
setup, because each S1 endpoint's worst path starts elsewhere. At hold they
are +108.1 ps at SS and +35.5 ps at FF.

Release 1.1's layout was made for 941 ps. Each failing class misses by 33 to
62 ps against a period that is 108 ps shorter, so the logic depth itself
fits, and no class points to an RTL change. The measures are therefore the
implementation's: synthesis for 833 ps, the flow's repair at the new period
with SLVT cells taken by slack under the 35% bound (release 1.1 holds 3.9%),
and the ECO round for shift mode, which repairs with the shift constraints.
The divider class fails only in shift mode, where its bound of one core
period ignores clock latency: the divider registers are clocked at the root
ahead of the tree, so the capture side's insertion that helps in func mode
does not count there.

What was run and what was not
-----------------------------

The grade's first synthesis and layout were started while this timing run
was still going, so the plan above was written with the first layout
already under way (``r29``). Only the slack check ran here; clock insertion,
skew and electrical checks were not run on release 1.1's layout at the
grade's clocks, since the insertion caps and skew limits do not depend on
the period.
