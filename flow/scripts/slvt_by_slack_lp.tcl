# SLVT and drive strength by slack
# Timing repair swaps cells to SLVT and up in size along the paths it works
# on, and never takes that back once a path has slack to spare. Here a cell
# outside the clock network whose output has more than a margin of setup
# slack goes to LVT of the same footprint, or to the next smaller drive of
# its own Vt. Cells go in batches from the most slack down. After a batch,
# each changed cell whose output fell under the keep value of setup slack,
# or under that of hold slack, goes back, and a batch that still brings the
# worst setup slack under the margin, or under the worst slack before the
# changes if that is lower, is taken back and split. A smaller cell can be
# faster into a light load, and it takes load off its driver, so hold counts
# too. Hold buffers keep their size.

# Next smaller drive of the same cell and Vt that the flow may use, and
# narrower (XOR2x1 is wider than XOR2x2)
proc smaller_master {db name} {
  set width [[$db findMaster $name] getWidth]
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> stem drive suffix vt]} {
    return NULL
  }
  for {set smaller [expr {$drive - 1}]} {$smaller >= 1} {incr smaller -1} {
    foreach candidate [list "${stem}x${smaller}${suffix}_ASAP7_75t_$vt" "${stem}x${smaller}_ASAP7_75t_$vt"] {
      set master [$db findMaster $candidate]
      if {$master ne "NULL"} {
        return [expr {[$master getWidth] < $width ? $master : "NULL"}]
      }
    }
  }
  return NULL
}

proc lvt_master {db name} {
  if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem]} {
    return NULL
  }
  return [$db findMaster "${stem}_ASAP7_75t_L"]
}

proc output_slack {inst {check max}} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter "direction==output"] {
    set slack [get_property $pin slack_$check]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# swap_by_slack lvt|smaller MARGIN KEEP HOLD_KEEP
proc swap_by_slack {kind margin keep hold_keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE|FILLER|DECAP|TAPCELL)} $name]
        || [string match hold* [$inst getName]]} {
      continue
    }
    set target [expr {$kind eq "lvt" ? [lvt_master $db $name] : [smaller_master $db $name]}]
    if {$target eq "NULL"} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack > $margin && [output_slack $inst min] > $hold_keep} {
      lappend candidates [list $slack $inst $target]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set floor [expr {min($margin, [sta::worst_slack -max])}]
  utl::report "By slack ($kind): [llength $candidates] cells with more than $margin ps, worst slack [sta::worst_slack -max]"

  set changed 0
  set batches [list $candidates]
  while {[llength $batches]} {
    set batch [lindex $batches 0]
    set batches [lrange $batches 1 end]
    set previous {}
    foreach entry $batch {
      lassign $entry slack inst target
      lappend previous [list $inst [$inst getMaster]]
      $inst swapMaster $target
    }
    set kept {}
    foreach entry $previous {
      lassign $entry inst master
      if {[output_slack $inst] < $keep || [output_slack $inst min] < $hold_keep} {
        $inst swapMaster $master
      } else {
        lappend kept $entry
      }
    }
    if {[sta::worst_slack -max] >= $floor} {
      incr changed [llength $kept]
      continue
    }
    foreach entry $kept {
      lassign $entry inst master
      $inst swapMaster $master
    }
    if {[llength $batch] > 1} {
      set half [expr {[llength $batch] / 2}]
      set batches [linsert $batches 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
    }
  }
  utl::report "By slack ($kind): $changed cells changed, worst slack [sta::worst_slack -max]"
}
