# Clock leaves of the SRAMs and register files (release 2.2's ECO round)
#
# With the 303 spare clk_core flops among its sinks, clk_core's tree lands
# about 26 ps later than release 2.1's, and on r63's layout its latest sink,
# way 3's tag RAM clock pin on a BUFx12 leaf with 31 sinks, arrived at
# 350.3 ps at SS with late derates, over the specification's 350 ps. The
# macro clock pins are the latest sinks: they hang on the nearest leaf after
# the tree is built (post_cts.tcl), and their pins load it more than a flop.
#
# Here each leaf buffer that drives a macro clock pin becomes at least
# MACRO_LEAF_CELL, and a macro clock pin more than MACRO_LEAF_MAX_DISTANCE um
# from its leaf buffer gets a leaf of its own: a copy of that buffer on the
# same input net, at the same depth of the tree, placed beside the pin and
# driving the pin alone. On r63 with sign-off's SS parasitics, the larger
# leaves alone took way 3's tag RAM to 342.0 ps and left way 2's data RAM,
# 20.5 um from its leaf, latest at 348.2 ps; larger buffers further up the
# tree made it later, since their inputs load the level above (runs record
# r68). The SRAMs' clocks come earlier: the least setup slack into a tag RAM
# on r63 was 35.6 ps at SS, into a data RAM 135.4 ps, and hold into them
# gains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(MACRO_LEAF_CELL)]
if {$leaf_master eq "NULL"} {
  error "no cell $::env(MACRO_LEAF_CELL)"
}
set reach [expr {$::env(MACRO_LEAF_MAX_DISTANCE) * $dbu}]

proc drive_strength {master} {
  if {![regexp {^BUFx(\d+)} [$master getName] -> strength]} {
    return 0
  }
  return $strength
}

proc with_touch_lifted {inst body} {
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $body
  $inst setDoNotTouch $dont_touch
}

# Macro clock pins and their leaf buffers
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName]: its clock net [$net getName] has no leaf buffer"
    }
    lappend pins [list $iterm $driver]
  }
}
if {![llength $pins]} {
  error "no macro clock pin found"
}

# Larger leaves
set upsized {}
foreach entry $pins {
  set driver [lindex $entry 1]
  if {$driver in $upsized || [drive_strength [$driver getMaster]] >= [drive_strength $leaf_master]} {
    continue
  }
  set from [[$driver getMaster] getName]
  with_touch_lifted $driver {
    if {![$driver swapMaster $leaf_master]} {
      error "could not make [$driver getName] a [$leaf_master getName]"
    }
  }
  lappend upsized $driver
  utl::report "Macro clock leaf: [$driver getName] from $from to [$leaf_master getName]"
}

# Leaves of their own for distant pins
set copies 0
foreach entry $pins {
  lassign $entry iterm driver
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance <= $reach} {
    continue
  }
  set input ""
  foreach driver_iterm [$driver getITerms] {
    if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
      set input [$driver_iterm getNet]
      set input_pin [[$driver_iterm getMTerm] getName]
    }
  }
  if {$input eq ""} {
    error "[$driver getName] has no input net"
  }
  incr copies
  set name "macro_clock_leaf_$copies"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm $input_pin] connect $input
  foreach copy_iterm [$copy getITerms] {
    if {[$copy_iterm isOutputSignal]} {
      $copy_iterm connect $net
    }
  }
  set macro [$iterm getInst]
  with_touch_lifted $macro {
    $iterm disconnect
    $iterm connect $net
  }
  # Beside the pin, outside the macro: the legalizer takes it to the nearest
  # free site.
  set bbox [$macro getBBox]
  set place_x [expr {$pin_x <= ([$bbox xMin] + [$bbox xMax]) / 2 ? [$bbox xMin] - 2 * $dbu : [$bbox xMax] + $dbu}]
  $copy setLocation $place_x $pin_y
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch 1
  utl::report [format "Macro clock leaf: %s/%s was %.1f um from %s, now on %s of its own" \
    [$macro getName] [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}] [$driver getName] $name]
}
utl::report "Macro clock leaves: [llength $pins] pins, [llength $upsized] leaves made larger, $copies leaves added"
