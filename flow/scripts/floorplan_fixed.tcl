# Core and die outline given by the settings, with the starting utilization
# that the netlist gives in it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, with each plain flop counted at its scan twin's area,
# because every one is swapped right after the floorplan
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
    set twin [[ord::get_db] findMaster "SDF${edge}x${drive}_${flavour}"]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
  }
}

set ::env(DIE_AREA) $::env(FIXED_DIE_AREA)
set ::env(CORE_AREA) $::env(FIXED_CORE_AREA)
lassign $::env(FIXED_CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $scan_extra + $macro_area) / $core_area}]
utl::report [format "Floorplan: cells %.1f um2, scan twins +%.1f um2, macros %.1f um2" \
  $cell_area $scan_extra $macro_area]
utl::report [format "Floorplan: given core %.3f x %.3f um, starting utilization %.1f%%, die %s" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {100.0 * $utilization}] \
  $::env(DIE_AREA)]
if {$utilization > $::env(MAX_START_UTILIZATION)} {
  error [format "starting utilization %.1f%% is over %.1f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * $::env(MAX_START_UTILIZATION)}]]
}
