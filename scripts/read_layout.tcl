# Final layout at the slow corner in functional mode

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {![file exists $::env(CHECK_SPEF)]} {
  error "no parasitics at $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)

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
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict set arrivals [get_name $clocks] [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
