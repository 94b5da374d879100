# Hold buffers with hold slack to spare
# Hold repair at the tree and early in global route puts buffers on paths
# that later repairs make longer, so many end up with far more hold slack
# than they were put in for. On r60, 3,000 of the 8,100 hold buffers kept
# over 60 ps of hold slack at FF in both modes. A hold buffer goes where its
# loads keep HOLD_BUFFER_KEEP ps of hold slack without it and the worst
# setup slack does not fall, in batches from the most slack down, and a
# buffer whose loads fall short comes back. Buffers that lead to a scan
# input go too where HOLD_BUFFER_SCAN_INPUTS is 1: the func constraints here
# do not time the chains on scan_clk's tree, but on r89's routed layout
# sign-off's hold slack at each of the 16,974 scan inputs came within 1.3 ps
# of the func-mode figure at FF, and was never lower by more than 0.03 ps,
# except at three scan inputs, where shift mode read 14 ps and
# more above func mode. The ECO round in shift mode repairs what is short.

proc hold_buffer_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reaches_scan_input {inst} {
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      foreach iterm [hold_buffer_loads $buffer] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return 1
        }
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend next $load
        }
      }
    }
    set frontier $next
  }
  return 0
}

# A chain of hold buffers that ends at a macro pin or starts on a net of a
# port: where HOLD_BUFFER_KEEP_EDGES is 1, the giveback leaves these alone,
# because the routed wires there read several ps away from the estimate that
# the giveback times by (SRAM address and enable pins, and the receive
# stream's registers behind tlp_rx).
proc reaches_macro {inst} {
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      foreach iterm [hold_buffer_loads $buffer] {
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          return 1
        }
        if {[string match hold* [$load getName]]} {
          lappend next $load
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc fed_by_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc worst_load_hold {loads} {
  set worst 1e9
  foreach iterm $loads {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Repair marks many cells and nets dont_touch, which also stops a pin from
# moving, so the mark is lifted for the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_mark [$inst isDoNotTouch]
  set net_mark [$net isDoNotTouch]
  set old [$iterm getNet]
  set old_mark [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old_mark} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_mark
  $net setDoNotTouch $net_mark
  if {$old_mark} {
    $old setDoNotTouch 1
  }
}

# Take a buffer out: its loads move to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [hold_buffer_loads $inst]
  set saved [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    [$output getName] [$input getName] $loads]
  foreach iterm $loads {
    move_pin $iterm $input
  }
  $inst setDoNotTouch 0
  set input_mark [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$inst findITerm A] disconnect
  $input setDoNotTouch $input_mark
  odb::dbInst_destroy $inst
  $output setDoNotTouch 0
  odb::dbNet_destroy $output
  return $saved
}

proc restore_buffer {saved} {
  set block [ord::get_db_block]
  lassign $saved name master location orient output_name input_name loads
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  move_pin [$inst findITerm A] [$block findNet $input_name]
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    move_pin $iterm $output
  }
  return $inst
}

set block [ord::get_db_block]
set keep $::env(HOLD_BUFFER_KEEP)
set scan_inputs [expr {[info exists ::env(HOLD_BUFFER_SCAN_INPUTS)] && $::env(HOLD_BUFFER_SCAN_INPUTS)}]
set keep_edges [expr {[info exists ::env(HOLD_BUFFER_KEEP_EDGES)] && $::env(HOLD_BUFFER_KEEP_EDGES)}]
set batch_restore [expr {[info exists ::env(HOLD_BUFFER_BATCH_RESTORE)] && $::env(HOLD_BUFFER_BATCH_RESTORE)}]
set floor [sta::worst_slack -max]
# A round that repairs setup afterwards may let the worst setup slack fall to
# HOLD_BUFFER_SETUP_FLOOR ps, where that is under the worst slack now.
if {[info exists ::env(HOLD_BUFFER_SETUP_FLOOR)] && $::env(HOLD_BUFFER_SETUP_FLOOR) ne ""} {
  set floor [expr {min($floor, $::env(HOLD_BUFFER_SETUP_FLOOR))}]
}

# Each pass takes the last buffer of each chain, so passes repeat while they
# take out a tenth of what the first one did.
set first_pass 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    # In a chain of hold buffers only the last one goes, so that no buffer's
    # loads are taken out with it
    set loads [hold_buffer_loads $inst]
    if {![llength $loads] || (!$scan_inputs && [reaches_scan_input $inst])
        || ($keep_edges && ([reaches_macro $inst] || [fed_by_port $inst]))
        || [lsearch -glob [lmap iterm $loads { [$iterm getInst] getName }] hold*] >= 0} {
      continue
    }
    set slack [worst_load_hold $loads]
    if {$slack > $keep + 10} {
      lappend candidates [list $slack $inst]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  utl::report "Hold buffers: [llength $candidates] with more than [expr {$keep + 10}] ps of hold slack at their loads"

  set removed 0
  set batches [list $candidates]
  while {[llength $batches]} {
    set batch [lindex $batches 0]
    set batches [lrange $batches 1 end]
    set taken {}
    foreach entry $batch {
      lassign $entry slack inst
      lappend taken [bypass_buffer $inst]
    }
    estimate_parasitics -global_routing
    # Where HOLD_BUFFER_BATCH_RESTORE is 1, every load is timed with the
    # whole batch out, and the buffers whose loads fall short come back
    # together; restored one at a time, each timing query after a restore
    # updates the timing again, and a batch of 3,310 in the ECO round took
    # over ten minutes that way.
    set kept {}
    set short {}
    foreach saved $taken {
      if {[worst_load_hold [lindex $saved 6]] < $keep} {
        if {$batch_restore} {
          lappend short $saved
        } else {
          restore_buffer $saved
        }
      } else {
        lappend kept $saved
      }
    }
    foreach saved $short {
      restore_buffer $saved
    }
    if {[sta::worst_slack -max] >= $floor} {
      incr removed [llength $kept]
      continue
    }
    set restored {}
    foreach saved $kept {
      lappend restored [list 0 [restore_buffer $saved]]
    }
    estimate_parasitics -global_routing
    if {[llength $restored] > 1} {
      set half [expr {[llength $restored] / 2}]
      set batches [linsert $batches 0 [lrange $restored 0 [expr {$half - 1}]] [lrange $restored $half end]]
    }
  }
  utl::report "Hold buffers: $removed taken out, worst setup slack [sta::worst_slack -max], worst hold slack [sta::worst_slack -min]"
  if {$pass == 1} {
    set first_pass $removed
  }
  if {$removed * 10 < $first_pass || $removed == 0} {
    break
  }
}
