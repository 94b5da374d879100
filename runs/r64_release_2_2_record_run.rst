r64: release 2.2, the record run on r63's layout
================================================

``make signoff-fast-spares SIGNOFF_FLAGS=--record`` ran in the working
checkout at ``aa3ea46`` to ``bed116b`` (the same settings, scripts and
constraints as the release commit ``b126eb3``; only the form of one include
line differs), on the layout of ``r63`` (final DEF ``04703c33...``), which
it did not build again. It rebuilt release 1.0's layout for the equivalence
bad case (the same DEF as ``r22``, ``718c62c2...``), ran the whole
sign-off and wrote release 2.2's 19 rows into ``runs/signoff.csv``::

  PASS  clocks       16 of 16 items passed, 3213 s
  PASS  sdc          21 of 21 items passed, 3213 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS holbeach_atc_fast_spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals: power outside the memories 25.420 mW (goal 26.0), cell area
13,139.3 um2 (goal 13,174.79, release 2.0's 12,855.2 plus the inventory's
319.59).

The own checks that followed gave three failures:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - clock trees, SS and FF, func and shift
     - **failed**: clk_core's latest sink arrives at 350.3 ps at SS (limit
       350 ps). Everything else passed: clk_dev 348.0 ps, clk_sec 309.0 ps,
       skew 55.9 / 35.9 / 4.1 ps, scan_clk skew 66.8 ps at SS and 56.1 ps
       at FF
   * - floorplan, and its bad cases
     - **failed**: the floorplan check could not follow the settings'
       include of the spare plan (``include $(FLOW_DIR)/...``). ``b126eb3``
       writes it in the form that the check follows; the check then passed
       on r63's placed DEF (starting utilization 54.8%, 16 chains of 879 to
       880 flops)
   * - everything else (crossing arrivals, SLVT at 35% and 17.9% and its
       bad case, scan trace and shift, four-state, equivalence and its bad
       case, the spare inventory and its 14 bad cases, the metal-only
       stage's bad edit lists)
     - passed; crossing difference 32.9 ps at SS and 38.1 ps at FF over
       1,517 flops, SLVT 17.8%, spares 2,560 cells (2.61%) and 319.59 um2
       (2.43%), cell area outside them 12,819.7 um2, largest distance from
       a row to a spare 31.0 um (the south end of way 0's channel)

The late sink is way 3's tag RAM clock pin. Its leaf buffer
(``clkbuf_leaf_292__014388_``, a BUFx12 in way 3's channel) drives 31 sinks:
294.5 ps at its input, 338.6 ps at its output and 350.3 ps at the SRAM's
pin, 17 um away. The whole clk_core tree lands about 26 ps later than
release 2.1's (mean 322.6 ps against 296.3 ps, latest 350.3 against
322.5 ps), with the 303 spare clk_core flops among its sinks; the next
latest sinks are two more SRAM clock pins (347.8 and 347.0 ps). The miss
stands in ``signoff/pending``. A leaf buffer of its own for each macro clock
pin, or the next larger leaf buffer, given by the ECO round on the routed
base, is the next step; it was not run, since it changes the final layout,
which would then need its own record run and release run.
