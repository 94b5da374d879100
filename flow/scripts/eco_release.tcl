# Functional ECO on release 1.0's routed database
# The changed outputs' fan-in cones come from the synthesized netlist of the
# patched RTL, as database edits written by scripts/eco_cone.py. Every cell
# of release 1.0 stays where it is: the new cells go into sites that held
# only fill beside the logic they connect to, and only the nets whose pins
# changed are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# Start database
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental

# Edits
set ::eco_new_insts {}
set ::eco_removed {}
set ::eco_touched [dict create]
set ::eco_boundary {}

proc eco_fail {message} {
  utl::error FLW 901 "ECO: $message"
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_add_inst {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "instance $name is already there"
  }
  lappend ::eco_new_insts [odb::dbInst_create $block $master $name]
}

proc eco_add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name is already there"
  }
  odb::dbNet_create $block $name
}

proc eco_connect_net {inst_name pin net_name} {
  [eco_iterm $inst_name $pin] connect [[ord::get_db_block] findNet $net_name]
}

# A port's constant driver goes, and the port's net is the cone's
proc eco_take_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    eco_fail "no port $port"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} {
      eco_fail "port $port is driven by $master, not a tie cell"
    }
    if {[llength [$net getITerms]] != 1} {
      eco_fail "the tie cell of $port drives more than the port"
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  eco_touch $net
}

proc eco_connect_port {inst_name pin port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  [eco_iterm $inst_name $pin] connect $net
  eco_touch $net
}

# Boundary pins are joined once the new cells have a place (see below)
proc eco_connect_pin {inst_name pin source_name source_pin} {
  set net [[eco_iterm $source_name $source_pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "$source_name/$source_pin has no net"
  }
  lappend ::eco_boundary [list $inst_name $pin $source_name $net]
}

# Clock pins are joined once the new registers have a place (see below)
proc eco_connect_clock {inst_name pin} {
}

source $::env(ECO_CONE_TCL)

# Copies of a register's signal
# A boundary pin may join any net that carries the register's signal in the
# same polarity: the register's own net, or one behind buffers or behind an
# even number of inverters.
proc eco_signal_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lassign $current current_net inverted
    foreach iterm [$current_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set out_net [$out getNet]
        if {![$out isOutputSignal] || $out_net eq "NULL" || [dict exists $seen [$out_net getName]]} {
          continue
        }
        dict set seen [$out_net getName] 1
        set polarity [expr {$inverted ^ $flip}]
        if {!$polarity} {
          lappend copies $out_net
        }
        lappend queue [list $out_net $polarity]
      }
    }
  }
  return $copies
}

proc eco_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc eco_nearest_copy {copies x y} {
  set best [lindex $copies 0]
  set best_distance -1
  foreach copy $copies {
    set location [eco_driver_location $copy]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Anchors
# Each new cell is pulled toward the registers, copies and ports it connects
# to and toward the new cells it shares a net with. Each boundary pin's anchor
# is the nearest copy's driver, chosen again as the cells move.
set copies [dict create]
foreach entry $::eco_boundary {
  set net [lindex $entry 3]
  if {![dict exists $copies [$net getName]]} {
    dict set copies [$net getName] [eco_signal_copies $net]
  }
}
set position [dict create]
set neighbours [dict create]
set ports [dict create]
set new_names [lmap inst $::eco_new_insts { $inst getName }]
foreach inst $::eco_new_insts {
  set name [$inst getName]
  dict set neighbours $name {}
  dict set ports $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name ne $name && $other_name in $new_names} {
        dict lappend neighbours $name $other_name
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend ports $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

set xs {}
set ys {}
foreach entry $::eco_boundary {
  lassign [[eco_inst [lindex $entry 2]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set start_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set start_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
foreach name $new_names {
  dict set position $name [list $start_x $start_y]
}

# Clock leaves
# A new register joins the leaf, among those of the slave's registers that
# it reads, whose buffer is nearest. The buffer also pulls the register with
# the weight of four connections, so that the leaf's wire to it stays short:
# a register left far out on a leaf gets a slow clock edge.
set leaves {}
foreach entry $::eco_boundary {
  set source [eco_inst [lindex $entry 2]]
  if {![string match $::env(ECO_CLOCK_FROM) [$source getName]] || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  set leaf [[$source findITerm CLK] getNet]
  if {$leaf ne "NULL" && $leaf ni $leaves && [eco_driver_location $leaf] ne ""} {
    lappend leaves $leaf
  }
}
if {![llength $leaves]} {
  eco_fail "no clock leaf among the boundary registers"
}
set registers [lmap inst $::eco_new_insts { expr {[$inst findITerm CLK] eq "NULL" ? [continue] : [$inst getName]} }]
proc eco_nearest_leaf {leaves x y} {
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign [eco_driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

for {set round 0} {$round < 40} {incr round} {
  set anchors [dict create]
  foreach entry $::eco_boundary {
    lassign $entry inst_name pin source_name net
    lassign [dict get $position $inst_name] x y
    set copy [lindex [eco_nearest_copy [dict get $copies [$net getName]] $x $y] 0]
    dict lappend anchors $inst_name [eco_driver_location $copy]
  }
  foreach name $registers {
    lassign [dict get $position $name] x y
    set driver [eco_driver_location [eco_nearest_leaf $leaves $x $y]]
    foreach weight {1 2 3 4} {
      dict lappend anchors $name $driver
    }
  }
  foreach name $new_names {
    set points [concat [dict get $ports $name] [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position $other]
    }
    if {![llength $points]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# Drive strength
# A new cell whose net reaches far gets a stronger drive of its own kind.
proc eco_stronger {master_name length} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master_name -> base drive suffix vt]} {
    return $master_name
  }
  set wanted [expr {$length > 100000 ? 8 : ($length > 40000 ? 4 : $drive)}]
  set best $master_name
  set best_drive $drive
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}(\\d+)${vt}\$" [$master getName] -> candidate_drive]
          && $candidate_drive > $best_drive && $candidate_drive <= $wanted} {
        set best [$master getName]
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}

foreach inst $::eco_new_insts {
  set name [$inst getName]
  lassign [dict get $position $name] x y
  set length 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set points [dict get $ports $name]
    foreach other [[$iterm getNet] getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name in $new_names && $other_name ne $name} {
        lappend points [dict get $position $other_name]
      }
    }
    foreach point $points {
      set length [expr {max($length, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
  }
  set stronger [eco_stronger [[$inst getMaster] getName] $length]
  if {$stronger ne [[$inst getMaster] getName]} {
    utl::report "ECO: $name to $stronger for [expr {$length / 1000.0}] um"
    $inst swapMaster [$db findMaster $stronger]
  }
}

# Room
# The fill nearest each new cell is taken out until twice its area is free.
set fill_masters $::env(FILL_CELLS)
set fill_taken 0
foreach inst $::eco_new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set need [expr {2 * [$master getWidth] * [$master getHeight]}]
  set near {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_masters} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < 10000} {
      lappend near [list $distance $other]
    }
  }
  set free 0
  foreach entry [lsort -integer -index 0 $near] {
    if {$free >= $need} {
      break
    }
    set other [lindex $entry 1]
    set free [expr {$free + [[$other getMaster] getWidth] * [[$other getMaster] getHeight]}]
    lappend ::eco_removed [$other getName]
    odb::dbInst_destroy $other
    incr fill_taken
  }
  if {$free < $need} {
    eco_fail "no room for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::report "ECO: $fill_taken fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    if {[$inst getPlacementStatus] ne [dict get $start_insts [$inst getName]]} {
      eco_fail "[$inst getName] changed its placement status"
    }
  }
}

# Boundary pins
foreach entry $::eco_boundary {
  lassign $entry inst_name pin source_name net
  lassign [[eco_inst $inst_name] getLocation] x y
  lassign [eco_nearest_copy [dict get $copies [$net getName]] $x $y] best best_distance
  [eco_iterm $inst_name $pin] connect $best
  eco_touch $best
  utl::report "ECO: $inst_name/$pin joins [$best getName] ([expr {$best_distance / 1000.0}] um from its driver)"
}

# Clock
foreach inst $::eco_new_insts {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set net [eco_nearest_leaf $leaves $x $y]
  lassign [eco_driver_location $net] leaf_x leaf_y
  $clock connect $net
  eco_touch $net
  utl::report "ECO: [$inst getName] joins clock net [$net getName], [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}] um from its buffer"
}

# Nets of the new cells
foreach inst $::eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
}

# Report
set added [llength $::eco_new_insts]
utl::report "ECO: $added cells added, [llength $::eco_removed] removed, [dict size $::eco_touched] nets to route"
set report [open $::env(ECO_REPORT) w]
foreach inst $::eco_new_insts {
  lassign [$inst getLocation] x y
  puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
}
foreach name $::eco_removed {
  puts $report "removed\t$name"
}
foreach name [lsort [dict keys $::eco_touched]] {
  puts $report "net\t$name"
}
close $report

# Route the touched nets
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement -prefix ${prefix}FILL_ $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1
global_connect

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
