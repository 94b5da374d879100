# Pin placement
# The controller and the fabric bridge abut the north edge with frozen pin
# orders, so every port is placed here by rule and the pin placer is skipped.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Port lists
# A group's one-bit ports come first, in name order, and its buses then
# interleave by bit: bit 0 of every bus in name order, then bit 1, and so on.
# The sort by bit is stable, so each bus still runs in ascending bit order.
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $::placed_ports $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
        dict set ::placed_ports $name 1
        break
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }]
}

# Pins spread evenly from start to end along one edge, alternating between
# two layers so that neighbours on one layer sit two steps apart.
proc place_edge {ports edge layers start end} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set count [llength $ports]
  set step [expr {($end - $start) / max($count, 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      north { set location [list $along $die_top] }
      west { set location [list $die_left $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $step
}

set ::placed_ports [dict create]

# North edge, west to east
set north_groups {{^tlp_tx_} {^tlp_rx_} {^lkp0_} {^lkp1_}}
set north_ports {}
foreach group $north_groups {
  lappend north_ports {*}[ports_matching [list $group]]
}
set north_step [place_edge $north_ports north {M5 M7} [expr {$die_left + 4.0}] [expr {$die_right - 4.0}]]

# West edge, north to south
set west_groups {{^axil_} {^sec_req_} {^sec_ack} {^clk_core$} {^scan_clk$} {^rst_core_n$} {^rst_dev_n$}
  {^rst_sec_n$} {^dev_phase$} {^sec_phase$} {^scan_mode$} {^scan_en$} {^scan_in} {^scan_out}}
set west_ports {}
foreach group $west_groups {
  lappend west_ports {*}[ports_matching [list $group]]
}
set west_step [place_edge [lreverse $west_ports] west {M4 M6} [expr {$die_bottom + 4.0}] [expr {$die_top - 4.0}]]

# Every port has a place
set stray [ports_matching {.}]
if {[llength $stray]} {
  error "ports with no pin rule: $stray"
}
utl::report [format "Pins: %d north at %.3f um, %d west at %.3f um" \
  [llength $north_ports] $north_step [llength $west_ports] $west_step]
