# Spare cell groups
# Groups of one mix go on a grid over the rows north of the SRAM band and
# into each way pair's channel. Gate and tie cells are dont_touch, so no
# repair sizes, buffers or removes them. Spare flops are left free, because
# the tree builder can't take a dont_touch sink, and they are stitched into
# the chains with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)
set edge_keep $::env(SPARE_EDGE_KEEP)
set band_keep $::env(SPARE_BAND_KEEP)
set reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Mix: kind:master:count:tie
set mix {}
foreach entry $::env(SPARE_GROUP_MIX) {
  lassign [split $entry :] kind master_name count tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare mix: no master $master_name"
  }
  lappend mix [list $kind $master $count $tie]
}
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]

# Macros with their halos, and fixed cells such as taps
set sram_top 0
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  set box [$inst getBBox]
  set halo [um $::env(SPARE_MACRO_KEEP)]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [$box yMax] + $halo)}]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Row under a point, and the site-aligned place in it
set ::core_y [[$block getCoreArea] yMin]
set ::row_height [expr {[[[lindex [$block getRows] 0] getBBox] yMax] - [[[lindex [$block getRows] 0] getBBox] yMin]}]
set ::rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend ::rows_by_y [[$row getBBox] yMin] $row
}

proc row_at {x y} {
  set height [expr {$::row_height}]
  set base [expr {$y - ($y - $::core_y) % $height}]
  if {![dict exists $::rows_by_y $base]} {
    return NULL
  }
  foreach row [dict get $::rows_by_y $base] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Group cells, in two rows of about equal width
set group_cells {}
foreach entry $mix {
  lassign $entry kind master count tie
  for {set k 0} {$k < $count} {incr k} {
    lappend group_cells [list "${kind}_$k" $master $tie]
  }
}
lappend group_cells [list tiehi $tie_high ""] [list tielo $tie_low ""]
set total_width 0
foreach cell $group_cells {
  incr total_width [[lindex $cell 1] getWidth]
}
set lines {{} {}}
set widths {0 0}
foreach cell [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $group_cells] {
  set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset lines $line [concat [lindex $lines $line] [list $cell]]
  lset widths $line [expr {[lindex $widths $line] + [[lindex $cell 1] getWidth]}]
}
set group_width [expr {max([lindex $widths 0], [lindex $widths 1])}]
set row_height $::row_height

# The hook is sourced inside a procedure, so what the procedures below read
# goes in the global namespace
set ::group_width $group_width
set ::blocked $blocked

# Place a group with its lower left corner near x y, or return 0 where rows
# or macros don't allow it
proc group_fits {x y nearby} {
  global group_width row_height
  set x1 [expr {$x + $group_width}]
  set y1 [expr {$y + 2 * $row_height}]
  if {[overlaps $x $y $x1 $y1 $nearby]} {
    return 0
  }
  foreach line {0 1} {
    set yy [expr {$y + $line * $row_height}]
    set first [row_at $x $yy]
    set last [row_at [expr {$x1 - 1}] $yy]
    if {$first eq "NULL" || $first ne $last} {
      return 0
    }
  }
  return 1
}

proc snap {x y} {
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    return {}
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set sx [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  return [list $sx [$box yMin]]
}

# Rows that a placed group takes, so that no later group lands on them
proc take_place {x y} {
  global group_width row_height
  lappend ::blocked [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
}

# A point over a macro, a tap or another group moves sideways to the nearest
# place that fits
proc find_place {cx cy limit} {
  global group_width row_height
  set x0 [expr {$cx - $limit - $group_width}]
  set x1 [expr {$cx + $limit + $group_width}]
  set y0 [expr {$cy - 2 * $row_height}]
  set y1 [expr {$cy + 2 * $row_height}]
  set nearby {}
  foreach box $::blocked {
    if {[overlaps $x0 $y0 $x1 $y1 [list $box]]} {
      lappend nearby $box
    }
  }
  for {set shift 0} {$shift <= $limit} {incr shift [um 0.054]} {
    foreach dx [list $shift [expr {-$shift}]] {
      set corner [snap [expr {round($cx + $dx - $group_width / 2)}] [expr {round($cy - $row_height)}]]
      if {$corner ne {} && [group_fits {*}$corner $nearby]} {
        return $corner
      }
    }
  }
  return {}
}

# Grid points
set core [$block getCoreArea]
set x_low [expr {[$core xMin] + [um $edge_keep]}]
set x_high [expr {[$core xMax] - [um 1.0]}]
set y_low [expr {$sram_top + [um $band_keep]}]
set y_high [expr {[$core yMax] - [um $edge_keep]}]
set columns [expr {max(1, round(double($x_high - $x_low) / [um $pitch]))}]
set grid_rows [expr {max(1, round(double($y_high - $y_low) / [um $pitch]))}]
set step_x [expr {double($x_high - $x_low) / $columns}]
set step_y [expr {double($y_high - $y_low) / $grid_rows}]
set points {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set cx [expr {round($x_low + ($i + 0.5) * $step_x)}]
    set cy [expr {round($y_low + ($j + 0.5) * $step_y)}]
    set placed [find_place $cx $cy [expr {$step_x / 2}]]
    if {$placed eq ""} {
      utl::warn FLW 901 "Spares: no room for a group near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
      continue
    }
    lappend points [list [format g%02d [llength $points]] {*}$placed north]
    take_place {*}$placed
  }
}

# Channel groups, half way up each way pair's channel
proc macro_of {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return NULL
}

foreach way {0 1 2 3} {
  set tag [macro_of "u_core/g_way\[$way\].u_tag_ram/u_macro"]
  set data [macro_of "u_core/g_way\[$way\].u_data_ram/u_macro"]
  if {$tag eq "NULL" || $data eq "NULL"} {
    error "Spares: no SRAM pair for way $way"
  }
  set left [expr {min([[$tag getBBox] xMax], [[$data getBBox] xMax])}]
  set right [expr {max([[$tag getBBox] xMin], [[$data getBBox] xMin])}]
  set cx [expr {($left + $right) / 2}]
  set cy [expr {([[$tag getBBox] yMin] + [[$tag getBBox] yMax]) / 2}]
  set corner [find_place $cx $cy [expr {($right - $left) / 4}]]
  if {$corner eq {}} {
    error "Spares: no room in way $way's channel"
  }
  lappend points [list c$way {*}$corner channel]
  take_place {*}$corner
}

# Clock domain and place of every register
set domain_of [dict create]
foreach clock [lsort -command {apply {{a b} {expr {[$a is_generated] - [$b is_generated]}}}} [all_clocks]] {
  foreach cell [all_registers -cells -clock [get_name $clock]] {
    dict set domain_of [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}
set root_count [dict create]
set registers {}
dict for {inst domain} $domain_of {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $domain]
  dict incr root_count "$domain [[$clock_pin getNet] getName]"
}

# The ungated net of each domain is the one that clocks most of its registers
set root_net [dict create]
set root_size [dict create]
dict for {key count} $root_count {
  lassign $key domain net
  if {![dict exists $root_size $domain] || $count > [dict get $root_size $domain]} {
    dict set root_size $domain $count
    dict set root_net $domain [$block findNet $net]
  }
}
foreach domain {clk_core clk_dev clk_sec} {
  if {![dict exists $root_net $domain]} {
    error "Spares: no registers on $domain"
  }
  utl::report "Spares: $domain root net [[dict get $root_net $domain] getName] ([dict get $root_size $domain] registers)"
}

set ::registers $registers
set ::reach $reach

# Clocks of a group's flops: the most common domain among the registers in
# reach, and the second where it holds a tenth of them. Channel groups are
# clk_core.
proc group_clocks {x y kind} {
  global registers reach
  if {$kind eq "channel"} {
    return {clk_core clk_core}
  }
  set counts [dict create]
  set total 0
  foreach register $registers {
    lassign $register rx ry domain
    if {abs($rx - $x) + abs($ry - $y) <= $reach} {
      dict incr counts $domain
      incr total
    }
  }
  if {$total == 0} {
    return {clk_core clk_core}
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set first [lindex $ranked 0]
  set second $first
  if {[llength $ranked] > 2 && [lindex $ranked 3] * 10 >= $total} {
    set second [lindex $ranked 2]
  }
  return [list $first $second]
}

set clocks_of [dict create]
foreach point $points {
  lassign $point group x y kind
  dict set clocks_of $group [group_clocks $x $y $kind]
}

# The security port's clk_sec registers sit on the SRAM band's north edge,
# out of the grid's reach, so a group of its own goes beside the one nearest
# their middle, with one clk_sec flop.
set sx 0
set sy 0
set n 0
foreach register $registers {
  lassign $register rx ry domain
  if {$domain eq "clk_sec"} {
    incr sx $rx
    incr sy $ry
    incr n
  }
}
set best ""
foreach register $registers {
  lassign $register rx ry domain
  set distance [expr {abs($rx - $sx / $n) + abs($ry - $sy / $n)}]
  if {$domain eq "clk_sec" && ($best eq "" || $distance < $best)} {
    set best $distance
    set sec_x $rx
    set sec_y $ry
  }
}
set corner {}
for {set rise 0} {$rise <= [um $pitch] && $corner eq {}} {incr rise [expr {2 * $row_height}]} {
  foreach dy [list $rise [expr {-$rise}]] {
    set corner [find_place $sec_x [expr {$sec_y + $dy}] [um $pitch]]
    if {$corner ne {}} {
      break
    }
  }
}
if {$corner eq {}} {
  error "Spares: no room near the clk_sec register at ([expr {$sec_x / $dbu}], [expr {$sec_y / $dbu}])"
}
set group [format g%02d [llength [lsearch -all -index 3 $points north]]]
lappend points [list $group {*}$corner security]
set clocks [group_clocks {*}$corner security]
if {"clk_sec" ni $clocks} {
  set clocks [list clk_sec [lindex $clocks 0]]
}
dict set clocks_of $group $clocks

# Create the groups
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells 0
set spare_area 0
set clock_tally [dict create]
foreach point $points {
  lassign $point group x0 y0 kind
  set nets [dict create hi [new_net "spare_${group}_hi"] lo [new_net "spare_${group}_lo"]]
  set flop_index 0
  foreach line {0 1} {
    set x $x0
    set y [expr {$y0 + $line * $row_height}]
    set row [row_at $x $y]
    foreach cell [lindex $lines $line] {
      lassign $cell suffix master tie
      set inst [odb::dbInst_create $block $master "spare_${group}_$suffix"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      if {$suffix eq "tiehi" || $suffix eq "tielo"} {
        [$inst findITerm [expr {$suffix eq "tiehi" ? "H" : "L"}]] connect \
          [dict get $nets [expr {$suffix eq "tiehi" ? "hi" : "lo"}]]
        $inst setDoNotTouch 1
        continue
      }
      if {[$master isSequential]} {
        [$inst findITerm D] connect [dict get $nets $tie]
        [$inst findITerm SE] connect $scan_enable
        set domain [lindex [dict get $clocks_of $group] $flop_index]
        [$inst findITerm CLK] connect [dict get $root_net $domain]
        dict incr clock_tally $domain
        incr flop_index
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  dict for {value net} $nets {
    $net setDoNotTouch 1
  }
}
global_connect

set north [llength [lsearch -all -index 3 $points north]]
set channels [llength [lsearch -all -index 3 $points channel]]
utl::report "Spares: [llength $points] groups ($north on the grid at [format %.2f [expr {$step_x / $dbu}]] x\
  [format %.2f [expr {$step_y / $dbu}]] um, $channels in channels, one beside the security port),\
  $spare_cells cells, [format %.2f [expr {$spare_area / double($dbu * $dbu)}]] um2"
dict for {domain count} $clock_tally {
  utl::report "Spares: $count flops on $domain"
}
