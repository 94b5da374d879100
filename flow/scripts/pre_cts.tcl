# Clock tree preparation
# The platform prices clock wires at about 51 ohm/um, while the trunks run on
# M5 at about 19, which overstates the tree's insertion delay.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
source [file join [file dirname [info script]] dividers.tcl]
set dividers [divider_registers]

# Clock generation cells
# The divider registers and the cells from their outputs to the generated
# clocks' source pins set the divided clocks' start-up delay. They get the
# strongest variant up to drive 4 in the clock Vt and stand beside the root mux.
set generated_sources {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated_sources {*}[get_property $clock sources]
  }
}
set divider_outputs {}
foreach inst $dividers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend divider_outputs [sta::db_to_sta_pin $iterm]
    }
  }
}
set path_cells [lmap cell [get_fanout -from $divider_outputs -flat -only_cells] { get_full_name $cell }]
set generation $dividers
foreach cell [get_fanin -to $generated_sources -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[get_full_name $cell] in $path_cells && $inst ni $generation} {
    lappend generation $inst
  }
}

proc strongest_clock_cell {master} {
  if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_\w+$} [$master getName] -> base drive suffix]} {
    return $master
  }
  set best $master
  set best_drive 0
  foreach drive {1 2 3 4} {
    set candidate [[ord::get_db] findMaster "${base}x${drive}${suffix}_ASAP7_75t_$::env(CLOCK_CELL_VT)"]
    if {$candidate ne "NULL"} {
      set best $candidate
      set best_drive $drive
    }
  }
  return $best
}

# Root mux and its output net, the root of the core tree
set root_mux ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(CLOCK_ROOT_MUX)} {
    set root_mux $inst
  }
}
if {$root_mux eq ""} {
  error "no instance $::env(CLOCK_ROOT_MUX)"
}
set root_net ""
foreach iterm [$root_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
foreach inst $generation {
  set master [strongest_clock_cell [$inst getMaster]]
  if {$master ne [$inst getMaster]} {
    utl::report "Clock generation: [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
  }
}

# Clock gates and the root mux in the clock Vt
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || $inst eq $root_mux} {
    regsub {_ASAP7_75t_\w+$} $name "_ASAP7_75t_$::env(CLOCK_CELL_VT)" flavour
    set master [[ord::get_db] findMaster $flavour]
    if {$master ne "NULL" && $master ne [$inst getMaster]} {
      $inst swapMaster $master
    }
  }
}

# Root buffer
# The root mux is too weak for the trunk, so a buffer beside it drives the
# tree and, after the tree is built, the divider registers. The tree builder
# moves gates to the middle of their sinks, so the generation cells, the mux
# and this buffer are locked beside the clock pin and kept from resizing. The
# divider registers get their dont_touch once they are on the root again.
set dbu [$block getDbUnitsPerMicron]
# The root stays where placement put the root mux, beside the clock pin. A
# root at the middle of the logic (CLOCK_ROOT_HEIGHT, a share of the core's
# height) halves the tree's span, but the wire from the west pin to it cost
# more than that saved (runs record of the clock trees).
if {[info exists ::env(CLOCK_ROOT_HEIGHT)] && $::env(CLOCK_ROOT_HEIGHT) ne ""} {
  set core_box [$block getCoreArea]
  set root_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
  set root_y [expr {[$core_box yMin] + int(([$core_box yMax] - [$core_box yMin]) * $::env(CLOCK_ROOT_HEIGHT))}]
} else {
  lassign [$root_mux getLocation] root_x root_y
}
insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $::env(CLOCK_ROOT_CELL) \
  -buffer_name clock_root_buffer -net_name clock_root \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set root_buffer [sta::sta_to_db_inst [get_cells clock_root_buffer*]]
lappend generation $root_mux $root_buffer
# The tap buffers carry a number after _tap, and placement repair may have
# resized them, even to a delay cell. Left free, the dev divider's tap went
# 157 um from its register to the middle of the phase logic, which loaded the
# divided clock's first net with 34.6 fF and 127 ps of slew. They go back to
# the tap cell and beside the root with the rest of the generation cells.
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
foreach inst [$block getInsts] {
  if {[regexp {_tap[0-9]*$} [$inst getName]]} {
    if {[$inst getMaster] ne $tap_master} {
      $inst swapMaster $tap_master
    }
    lappend generation $inst
  }
}
set ::clock_root_mux [$root_mux getName]
foreach inst $generation {
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $generation {
  $inst setPlacementStatus LOCKED
  if {$inst ni $dividers} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}
utl::report "Clock generation: [llength $generation] cells locked beside [$root_mux getName]"

# Sinks kept out of the tree
# The divider registers join the root net after the tree is built, so that
# the divided clocks start early. SRAM and register file clock pins are hung
# on the nearest leaf of their own tree afterwards, because the tree builder
# would give them a macro tree of their own that lands far from the flops.
set ::clock_detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && $inst ni $dividers} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      continue
    }
    set kind [expr {$inst in $dividers ? "divider" : "macro"}]
    lappend ::clock_detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $kind]
    $iterm disconnect
  }
}

# The bypass inputs of the dev and sec clock muxes carry the root clock in
# shift mode. Left on the root net, the tree builder takes them for sinks and
# hangs them two levels down, which made the sec tree the latest in shift
# mode (82.8 ps of scan_clk skew in r12). They go back on the root net after
# the tree is built.
foreach iterm [[$block findNet [$root_net getName]] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst in $generation && $inst ne $root_buffer} {
    lappend ::clock_detached [list [$inst getName] [[$iterm getMTerm] getName] [$root_net getName] bypass]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
  }
}
utl::report "Clock tree: [llength $::clock_detached] clock pins kept out of the tree"
