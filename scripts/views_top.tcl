# The block's LEF and timing model as one instance of a small top

read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)

set design $::env(VIEW_DESIGN)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the LEF has no macro $design"
}
set lib_cell [lindex [get_lib_cells */$design] 0]
if {$lib_cell eq ""} {
  error "the timing model has no cell $design"
}

# Abstract and model must name the same ports
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_ports [$mterm getName]
  }
}
set lib_ports {}
foreach port [get_lib_pins -of_objects $lib_cell] {
  lappend lib_ports [get_name $port]
}
set lef_ports [lsort $lef_ports]
set lib_ports [lsort $lib_ports]
set failures {}
foreach port $lef_ports {
  if {$port ni $lib_ports} {
    lappend failures "port $port is in the LEF but not in the timing model"
  }
}
foreach port $lib_ports {
  if {$port ni $lef_ports} {
    lappend failures "port $port is in the timing model but not in the LEF"
  }
}
puts "[llength $lef_ports] signal ports and [llength $supplies] supply ports in the LEF, [llength $lib_ports] in the timing model"

# Top netlist, one port for each port of the block
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
    dict set widths $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set top ${design}_top
set verilog [file join $::env(VIEW_WORK) $top.v]
set channel [open $verilog w]
puts $channel "module $top ([join [dict keys $widths] {, }]);"
dict for {name msb} $widths {
  set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  $design u_block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design $top

# Floorplan with a margin all round, and the block placed in it
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 20.0
initialize_floorplan -site $::env(VIEW_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set inst [[ord::get_db_block] findInst u_block]
if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
  lappend failures "u_block is [$inst getPlacementStatus] after placement"
}
puts [format "u_block placed at (%.3f, %.3f) um, %s, in a die of %.3f x %.3f um" \
  [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] \
  [$inst getOrient] [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# Clocks on the top ports
# Every other port is timed against the model's clock with no outside delay,
# so the slack shows the block's own share of each path at the top.
create_clock -name clk_core -period $::env(VIEW_CORE_PERIOD) [get_ports clk_core]
create_clock -name scan_clk -period $::env(VIEW_SCAN_PERIOD) [get_ports scan_clk]
set data_inputs [get_ports -filter "direction == input && name != clk_core && name != scan_clk"]
set_input_delay 0 -clock $::env(VIEW_CLOCK) $data_inputs
set_output_delay 0 -clock $::env(VIEW_CLOCK) [all_outputs]

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

# The model must time paths through both sides of the block
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e29 || $slack < -1e29} {
    lappend failures "no $side path is timed through the block"
  }
}
set untimed {}
foreach port [concat [get_ports $data_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  set paths [expr {$direction eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port]}]
  if {![llength $paths]} {
    lappend untimed [get_name $port]
  }
}
puts "timed: [expr {[llength $data_inputs] + [llength [all_outputs]] - [llength $untimed]}] of\
  [expr {[llength $data_inputs] + [llength [all_outputs]]}] data ports"
puts "untimed: [lsort -dictionary $untimed]"

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "top read-back failed"
}
puts "top read-back passed"
