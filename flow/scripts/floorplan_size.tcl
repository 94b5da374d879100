# Core and die outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
# Every plain flop is swapped for its scan twin right after the floorplan, so
# the twin's extra area counts from the start.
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

# Outline
# (cells + macros) / core is the starting utilization, on a 2:1 core with the
# long edge on the north.
set utilization $::env(FLOORPLAN_UTILIZATION)
set core_area [expr {($cell_area + $scan_extra + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / 2.0) / $row_height) * $row_height}]
set core_width [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::report [format "Floorplan: cells %.1f um2, scan twins +%.1f um2, macros %.1f um2" \
  $cell_area $scan_extra $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um at %.1f%% utilization, die %s" \
  $core_width $core_height [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}] \
  $::env(DIE_AREA)]
