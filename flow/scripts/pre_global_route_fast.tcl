# Global routing resources of the speed grade
# Release 1.0's reserves, but M4 to M7 keep 10% in place of 15%. The grade's
# global route left single-track overflow on horizontal edges of M2, M4 and
# M6 in the miss table's register block and beside a tag RAM's pin edge,
# while M4 to M7 were 21 to 43% used; the smaller reserve lets the router
# lift the odd wire off M2 and gives M4 and M6 the track they lacked.

source [file join [file dirname [info script]] pre_global_route.tcl]
set_global_routing_layer_adjustment M4-M7 0.10

# The strip under the south SRAM row
# The tag and data RAMs stand on the core's south edge, and below them lies
# only the die's margin, where M2 and M4 run free of the macros' blockages.
# Release 2.3's layouts with the delay cells freed put a way's tag compare
# in the next way's channel, and some 26 compare inputs ran along that strip
# from one channel to the next: global route ended with five or six edges a
# track into the reserve at the east end of way 2's tag RAM (x 147.6 to
# 149.9 um, y 0 to 1.14 um). Where SOUTH_STRIP_ADJUSTMENT is set, M2 to M4
# keep that share of their tracks back under each macro of the south row, so
# that such nets cross over the macros on M6. With 0.9, the same placement
# ended with one edge in the reserve (r99); placements of other settings
# still overflowed at both ends of that strip (r102, r105).
if {[info exists ::env(SOUTH_STRIP_ADJUSTMENT)] && $::env(SOUTH_STRIP_ADJUSTMENT) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strips 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] > 2 * $dbu} {
      continue
    }
    set region [list [expr {[$box xMin] / double($dbu)}] 0.0 [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}]]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(SOUTH_STRIP_ADJUSTMENT)
    }
    incr strips
  }
  utl::report "Global routing: $strips strips under the south macro row keep $::env(SOUTH_STRIP_ADJUSTMENT) of M2 to M4"
}
