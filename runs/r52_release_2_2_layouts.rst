r52 to r62: release 2.2's layouts
=================================

Each run is ``make sp-flow`` at eight threads, from global placement on the
plan of ``r51``, in the working checkout (``build/fast_spares``) or in a
copy of it for runs side by side. The figures are the flow's final DEF's:
the SLVT share by ``scripts/check_vt.py``, the cell area as sign-off counts
it (all but fill, decap, taps and macros), and the part outside the spare
inventory. The target for the last is release 2.0's 12,855.2 um2 and for the
SLVT share 17.9%.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - spares
     - SLVT
     - area outside the spares (um2)
     - global route
     - result
   * - r52
     - first spare layout: 16.2 um grid, giveback margin 50 and keep 40 ps
     - 84 groups, 1,344 cells, 167.79 um2
     - 16.9%
     - 12,738.2
     - 0 overflow
     - func SS setup +28.3 ps, FF hold +16.0 ps; power outside the
       memories 24.858 mW (spares 0.238 mW); the keep is below the
       measured cost at this pitch (``r51``)
   * - r53
     - 10.8 um grid, margin 64 and keep 54 ps
     - 159 groups, 2,544 cells, 317.60 um2
     - 18.7%
     - 12,814.7
     - 0
     - SLVT over 17.9%
   * - r54
     - SLVT given back before sizes
     - as r53
     - 17.9% (over by a fraction)
     - 12,825.6
     - 0
     - SLVT not under 17.9%
   * - r55
     - no hold bound on the SLVT pass, since an LVT cell only adds hold
       slack
     - as r53
     - 17.7%
     - 12,825.2
     - 0
     - the spare check found the clk_sec flop 18.2 um from the nearest
       clk_sec register on the first layout, beyond the 10.8 um reach
   * - r56
     - a group beside the security port's clk_sec registers
     - 160 groups, 2,560 cells, 319.59 um2
     - 17.6%
     - 12,952.9
     - 0
     - area over by 97.7 um2: 8,105 hold buffers (658 um2) against 6,777
       in r55, most of them in global route, where hold repair could not
       close the way 3 tag RAM's address pins (-26.4 ps)
   * - r57
     - unloaded tie cells taken out at the floorplan, registers back to
       drive 1 by slack, margin 58
     -
     -
     -
     - overflow, 2 edges
     - the lookup pipe's S4 word registers landed in the south end of
       way 2's channel, and wires from the western data RAMs ran through
       the 1.1 um strip under the SRAM band
   * - r58
     - as r57 with margin 64
     -
     -
     -
     - overflow, 2 edges
     - the same place; the change came from the placement
   * - r59
     - as r57 with the strip under the SRAM band at half its tracks
     -
     -
     -
     - overflow, 1 edge
     - moved into the channel beside the tag RAM's pins
   * - r60
     - r56's placement (tie cells taken out after global route), registers
       back to drive 1, margin 64
     - as r56
     - 17.7%
     - 12,925.5
     - 0
     - area over by 70.3 um2
   * - r61
     - hold buffers whose loads keep 40 ps of hold slack without them are
       taken out after the giveback (the last of each chain)
     - as r56
     - 17.8%
     - 12,863.0
     - 0
     - 766 hold buffers out; area over by 7.8 um2
   * - r62
     - the removal repeats while chains get shorter
     - as r56
     - 17.9% (over by a fraction)
     - 12,819.5
     - 0
     - 1,274 hold buffers out in four passes (766, 343, 145, 20); with
       fewer cells the SLVT share rose
   * - r63
     - SLVT goes back once more after the hold buffers (89 cells)
     - as r56
     - 17.8% (17,482 of 98,111)
     - 12,819.7
     - 0
     - all plan targets met; the layout of the record run

The spare plan held from r53 on. What moved the cell area was hold repair:
in r56 global route's hold repair could not close the way 3 tag RAM's
address pins (-26.4 ps at the estimate, a setup and hold conflict that the
ECO round on the routed layout then closed) and added 3,419 buffers on the
way, against 2,236 in r55. The measures of r60 to r63 take out what does not
need to be there, rather than tune that repair:

.. list-table:: r56 against r63, cells and area as sign-off counts them
   :header-rows: 1

   * - kind
     - r56 cells
     - r56 um2
     - r63 cells
     - r63 um2
   * - hold buffers
     - 8,105
     - 658.4
     - 6,813
     - 552.5
   * - tie cells without a load
     - 621
     - 27.1
     - 0
     - 0
   * - all outside the spares
     - 97,458
     - 12,952.9
     - 95,551
     - 12,819.7

The hold buffers taken out were those whose loads keep 40 ps of hold slack
at every corner in func mode without them (the giveback's own hold bound).
Buffers that lead to a scan input stay, because shift mode clocks the
chains by scan_clk, which these constraints do not time. The whole
sign-off of r63's layout (the record run) then checks hold in both modes at
every corner.

``r52`` and ``r53`` were also run through sign-off's timing and power
checks (``--only timing,power``): both passed every timing check, with
func SS setup +28.3 and +27.1 ps, FF hold +16.0 and +15.2 ps, and clock-path
slew 50.9 and 44.7 ps. ``r63`` gave +19.7 ps func SS setup, +13.1 ps func FF
hold, +43.8 ps shift SS setup and +16.2 ps shift FF hold in the same checks.
