# One corner's extraction onto the hand-off netlist

source [file join [file dirname [info script]] views_netlist.tcl]

read_spef $::env(VIEW_SPEF)
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
puts $report

# Drivers without parasitics are allowed only where nothing loads their net
# (unread inputs and memory read bits that no logic takes).
set unloaded 0
set failures {}
foreach line [split $report "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    lappend failures "unannotated driver $name is not in the netlist"
    continue
  }
  # Spare gates' outputs have no net at all
  set net ""
  if {[get_ports -quiet $name] ne "" || [[sta::sta_to_db_pin $driver] getNet] ne "NULL"} {
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend failures "net of $name has [llength $loads] loads and no parasitics"
  } else {
    incr unloaded
  }
}
puts "$unloaded unannotated drivers load nothing"

foreach failure [lrange $failures 0 19] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL: [expr {[llength $failures] - 20}] more loaded nets without parasitics"
}
if {[llength $failures]} {
  error "parasitics read-back failed"
}
puts "parasitics read-back passed"
