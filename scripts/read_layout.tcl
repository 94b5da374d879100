# Final layout at one corner in one mode

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set scene "$corner $mode"

# Without parasitics the tree would be timed on pin loads alone.
set spef $::env(CHECK_SPEF)
if {$spef eq "" || ![file exists $spef]} {
  error "$scene: no parasitics for this corner (given: '$spef')"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $spef

puts "$scene: [file tail $::env(CHECK_DEF)] with [file tail $::env(CHECK_SDC)],\
  [llength $::env(CHECK_LIBS)] libraries from [file tail [lindex $::env(CHECK_LIBS) 0]], parasitics $spef"

# Divider registers are clocked from the root on purpose, ahead of the tree.
proc is_divider {name} {
  foreach pattern $::env(CHECK_DIVIDERS) {
    if {[string match $pattern $name] && ![string match $::env(CHECK_DIVIDER_PHASE) $name]} {
      return 1
    }
  }
  return 0
}

# Clock arrival at every register and macro clock pin, by clock
# An ideal clock would give zero everywhere and pass, so every clock must be
# propagated and every arrival a number. Pins with no clock or with several
# are only counted.
proc clock_arrivals {} {
  if {![llength [all_clocks]]} {
    error "$::scene: no clock in [file tail $::env(CHECK_SDC)]"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "$::scene: [get_name $clock] is an ideal clock"
    }
  }
  set arrivals [dict create]
  set ::no_clock 0
  set ::several_clocks 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      incr ::no_clock
      continue
    }
    if {[llength $clocks] > 1} {
      incr ::several_clocks
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$::scene: no clock arrival at [get_full_name $pin] ($arrival)"
    }
    dict set arrivals [get_name $clocks] [get_full_name $pin] $arrival
  }
  return $arrivals
}
