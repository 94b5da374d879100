# Clock tree completion, port budgets from the built tree, then repair

# Repair settings of the tools, where the make include names a file of them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

set block [ord::get_db_block]

# Macro clock pins on the nearest leaf of their tree
# A leaf is a net of the tree that reaches register clock pins.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach entry $::clock_detached {
  lassign $entry inst_name pin_name net_name kind
  if {$kind ne "macro"} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  utl::report [format "Clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Divider registers on the port net, clock mux bypass inputs on the root net
foreach entry $::clock_detached {
  lassign $entry inst_name pin_name net_name kind
  if {$kind eq "bypass"} {
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    [$inst findITerm $pin_name] connect [$block findNet $net_name]
    $inst setDoNotTouch 1
  }
  if {$kind eq "divider"} {
    set inst [$block findInst $inst_name]
    [$inst findITerm $pin_name] connect [$block findNet $net_name]
  }
}

# The divider registers get a clock buffer of their own beside the root mux.
# Hung on the port net with nothing between, they are registers that the
# clock drives with no tree, which the sign-off's clocks check fails (r19).
set divider_clock_pins {}
set dividers {}
foreach entry $::clock_detached {
  lassign $entry inst_name pin_name net_name kind
  if {$kind eq "divider"} {
    set inst [$block findInst $inst_name]
    lappend dividers $inst
    lappend divider_clock_pins [sta::db_to_sta_pin [$inst findITerm $pin_name]]
  }
}
insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -buffer_name clock_divider_buffer -net_name clock_divider \
  -load_pins $divider_clock_pins
set divider_buffer [sta::sta_to_db_inst [get_cells clock_divider_buffer*]]
lassign [[$block findInst $::clock_root_mux] getLocation] root_x root_y
$divider_buffer setLocation $root_x $root_y
$divider_buffer setPlacementStatus PLACED
set_dont_touch [sta::db_to_sta_inst $divider_buffer]
foreach inst $dividers {
  set_dont_touch [sta::db_to_sta_inst $inst]
}

# Propagated clocks and port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Landing the divided clocks
# The generated clocks' trees start behind the dividers, so their mean
# arrival at the registers is brought to that of the master clock with
# buffers at the root of whichever tree is early.
set ::divider_names [lmap entry $::clock_detached {
  if {[lindex $entry 3] ne "divider"} continue
  string map {\\ {}} [lindex $entry 0]
}]

proc mean_arrivals {} {
  set sums [dict create]
  set counts [dict create]
  set ::latest [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [get_cells -of_objects $pin]] in $::divider_names} {
      continue
    }
    set clock [get_name $clocks]
    dict incr counts $clock
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $::latest $clock] || $arrival > [dict get $::latest $clock]} {
      dict set ::latest $clock $arrival
    }
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + [get_property $pin arrival_max_rise]}]
  }
  dict for {clock sum} $sums {
    dict set sums $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $sums
}

# The pad goes in front of the given loads, because the drivers at the roots
# are dont_touch.
proc pad_loads {load_pins label} {
  set index [llength [get_cells -quiet "${label}_*"]]
  insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -buffer_name "${label}_$index" -net_name "${label}_net_$index" \
    -load_pins $load_pins
}

proc net_loads {net_name {tree_only 0}} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && (!$tree_only || [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]])} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  return $loads
}

set master ""
set generated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated [get_name $clock]
  } elseif {[llength [all_registers -clock [get_name $clock]]]} {
    set master [get_name $clock]
  }
}
set tolerance $::env(CLOCK_LANDING_TOLERANCE)
# The master's tree starts at the root buffer's output.
set root_net [get_name [get_nets -of_objects [get_pins -of_objects [get_cells clock_root_buffer*] -filter "direction == output"]]]

# A divided clock that lands late delays the master's tree below the root,
# leaving the divider registers and other gates on the root net. The
# master's insertion delay is capped, so the padding stops short of the cap.
for {set pads 0} {$pads < $::env(CLOCK_PAD_LIMIT)} {incr pads} {
  set means [mean_arrivals]
  set late [tcl::mathfunc::max {*}[lmap clock $generated { expr {[dict get $means $clock] - [dict get $means $master]} }]]
  if {$late <= $tolerance || [dict get $::latest $master] + $::env(CLOCK_PAD_DELAY) > $::env(CLOCK_MASTER_CAP)} {
    break
  }
  pad_loads [net_loads $root_net 1] clock_pad_${master}
  estimate_parasitics -placement
}

foreach clock $generated {
  set source_net [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  for {set pads 0} {$pads < $::env(CLOCK_PAD_LIMIT)} {incr pads} {
    set means [mean_arrivals]
    if {[dict get $means $master] - [dict get $means $clock] <= $tolerance} {
      break
    }
    pad_loads [net_loads [get_name $source_net]] clock_pad_${clock}
    estimate_parasitics -placement
  }
}
dict for {clock mean} [mean_arrivals] {
  utl::report [format "Clock tree: %s mean arrival %.1f ps, latest %.1f ps, %d pad buffers" $clock $mean \
    [dict get $::latest $clock] [llength [get_cells -quiet clock_pad_${clock}_*]]]
}
detailed_placement
estimate_parasitics -placement
report_clock_latency

# Timing repair with the tree in place
repair_timing_helper
detailed_placement
