# Delay of one spare gate put into a live path, by spare grid pitch

# SPARE_SLICE "INDEX COUNT" measures every COUNT-th sample from INDEX, so that
# slices can run side by side on one thread each; "summary" only summarizes
# the slices' tables in SPARE_DIR.
set slice [expr {[info exists ::env(SPARE_SLICE)] ? $::env(SPARE_SLICE) : "0 1"}]
set out_dir $::env(SPARE_DIR)
file mkdir $out_dir
if {$slice ne "summary"} {

set_thread_count [expr {[lindex $slice 1] > 1 ? 1 : 4}]
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Floorplan regions
# The way pairs' channels are the gaps wider than 10 um between the macros of
# the SRAM band on south. The north band is the top 30 um of the core, and the
# centre lies between it and the SRAM band, clear of the register files on west.
set band_top 0
set band {}
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
    [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  if {[$box yMin] - [$core yMin] < 5 * $dbu} {
    lappend band [list [$box xMin] [$box xMax]]
    set band_top [expr {max($band_top, [$box yMax])}]
  }
}
set channels {}
set previous_right {}
foreach span [lsort -integer -index 0 $band] {
  if {$previous_right ne "" && [lindex $span 0] - $previous_right > 10 * $dbu} {
    lappend channels [list [expr {$previous_right + 2 * $dbu}] [expr {[lindex $span 0] - 2 * $dbu}]]
  }
  set previous_right [lindex $span 1]
}
set north_bottom [expr {[$core yMax] - 30 * $dbu}]
set centre_left [expr {[$core xMin] + 35 * $dbu}]
puts "channels (um): [lmap c $channels {list [expr {[lindex $c 0] / double($dbu)}] [expr {[lindex $c 1] / double($dbu)}]}]"

proc region_of {x y} {
  if {$y >= $::north_bottom} {
    return north
  }
  if {$y < $::band_top} {
    foreach channel $::channels {
      if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
        return channel
      }
    }
    return ""
  }
  if {$y > $::band_top + 8 * $::dbu && $y < $::north_bottom - 8 * $::dbu && $x > $::centre_left} {
    return centre
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Candidate nets
# A signal net of one standard-cell driver and one to three standard-cell
# loads, whose chosen load is on a timed path in func mode. Nets held by case
# analysis (scan_en, scan_mode) and clock nets have no finite slack there.
set candidates [dict create north {} centre {} channel {}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match TIE* [$master getName]]} {
      set loads {}
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != [llength $iterms] - 1} {
    continue
  }
  set load [lindex $loads 0]
  set slack [get_property [get_pins [pin_name $load]] slack_max]
  if {![string is double -strict $slack] || $slack > 400} {
    continue
  }
  lassign [$load getAvgXY] -> x y
  set region [region_of $x $y]
  if {$region ne ""} {
    dict lappend candidates $region [list $net $driver $load]
  }
}

# Sample
# A fixed seed keeps the sample the same from run to run.
set samples_per_region 16
expr {srand(21)}
set samples {}
dict for {region nets} $candidates {
  puts "$region: [llength $nets] candidate nets"
  set shuffled [lsort -real -index 0 [lmap entry $nets {list [expr {rand()}] $entry}]]
  foreach entry [lrange $shuffled 0 [expr {$samples_per_region - 1}]] {
    lappend samples [list $region {*}[lindex $entry 1]]
  }
}
lassign $slice slice_index slice_count
set samples [lmap sample $samples {
  expr {[incr position] % $slice_count == $slice_index ? $sample : [continue]}
}]

# Spare gates
# Each gate takes the live net on its first input and holds its others by the
# group's own tie cells: NAND2 B high makes an inverter, AO22 A2 high with B1
# and B2 low makes a buffer.
set gates {
  NAND2x1_ASAP7_75t_L {A {B high}}
  INVx1_ASAP7_75t_L {A {}}
  AO22x1_ASAP7_75t_L {A1 {A2 high B1 low B2 low}}
}
set pitches {10.8 13.5 16.2 18.9}
set directions {{1 1} {1 -1} {-1 1} {-1 -1}}

proc inside_keep_out {x y} {
  if {$x < [$::core xMin] + $::dbu || $x > [$::core xMax] - 2 * $::dbu
      || $y < [$::core yMin] + $::dbu || $y > [$::core yMax] - $::dbu} {
    return 1
  }
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The sink is cut from the live net, which then drives the spare's input, and
# the spare drives the sink on a new net. The routed design is dont_touch, so
# the sink cell and the net are released for the edit and held again after.
proc insert_spare {net load gate x y} {
  lassign [dict get $::gates $gate] input ties
  set spare [place_cell $gate spare_probe $x $y]
  set made [list $spare]
  set output [odb::dbNet_create $::block spare_probe_out]
  $load disconnect
  $load connect $output
  [$spare findITerm $input] connect $net
  [$spare findITerm Y] connect $output
  set tie_x [expr {$x + [[$spare getMaster] getWidth]}]
  foreach {pin level} $ties {
    set tie_master [expr {$level eq "high" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set tie [place_cell $tie_master spare_probe_tie_$pin $tie_x $y]
    set tie_net [odb::dbNet_create $::block spare_probe_tie_$pin]
    [$tie findITerm [expr {$level eq "high" ? "H" : "L"}]] connect $tie_net
    [$spare findITerm $pin] connect $tie_net
    lappend made $tie
    set tie_x [expr {$tie_x + [[$tie getMaster] getWidth]}]
  }
  return [list $made $output]
}

proc remove_spare {net load edit} {
  lassign $edit made output
  $load disconnect
  $load connect $net
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      set tie_net [$iterm getNet]
      if {$tie_net ne "NULL" && [string match spare_probe_tie_* [$tie_net getName]]} {
        odb::dbNet_destroy $tie_net
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $output
}

proc sink_timing {load} {
  set pin [get_pins [pin_name $load]]
  return [list [get_property $pin slack_max] \
    [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}

# Measure
# For each sample, gate and pitch the cost is the worst over the four
# diagonal places at half the pitch in x and in y from the sink, the farthest
# a point can lie from the nearest group of a square grid. Places inside the
# core margin or a macro's halo are skipped.
proc measure {method} {
  set rows {}
  foreach sample $::samples {
    lassign $sample region net driver load
    set inst [$load getInst]
    set inst_touch [$inst isDoNotTouch]
    set net_touch [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0

    # A sink moved off its net and back makes the timer estimate that net
    # afresh, so with sign-off's parasitics read the edited nets are estimated
    # before and after alike.
    $load disconnect
    $load connect $net
    lassign [sink_timing $load] slack_before arrival_before
    lassign [$load getAvgXY] -> sink_x sink_y
    foreach {gate setting} $::gates {
      foreach pitch $::pitches {
        set half [expr {round($pitch * $::dbu / 2.0)}]
        foreach direction $::directions {
          set x [expr {$sink_x + [lindex $direction 0] * $half}]
          set y [expr {$sink_y + [lindex $direction 1] * $half}]
          if {[inside_keep_out $x $y]} {
            continue
          }
          set edit [insert_spare $net $load $gate $x $y]
          lassign [sink_timing $load] slack_after arrival_after
          remove_spare $net $load $edit
          lappend rows [list $method $region [$net getName] [pin_name $driver] \
            [[[$driver getInst] getMaster] getName] [pin_name $load] [[$inst getMaster] getName] \
            [expr {[llength [$net getITerms]] - 1}] $gate $pitch $direction \
            $slack_before $slack_after [expr {$slack_before - $slack_after}] \
            $arrival_before $arrival_after [expr {$arrival_after - $arrival_before}]]
        }
      }
    }

    # Restored timing must match the timing before the edits.
    lassign [sink_timing $load] slack_check
    if {abs($slack_check - $slack_before) > 0.01} {
      error "[pin_name $load]: slack $slack_check after the edits, $slack_before before"
    }
    $inst setDoNotTouch $inst_touch
    $net setDoNotTouch $net_touch
  }
  return $rows
}

set rows [measure estimate]

# Sign-off's extraction for every other net
# read_spef leaves a net that the file lacks as it was, and a net that an edit
# touches is estimated again, so only the edited nets carry the estimate.
read_spef $::env(SPARE_SPEF)
report_worst_slack -max
lappend rows {*}[measure spef]

set csv [open $out_dir/samples_$slice_index.csv w]
puts $csv "method,region,net,driver,driver_cell,sink,sink_cell,fanout,gate,pitch_um,dx,dy,slack_before_ps,slack_after_ps,slack_cost_ps,arrival_before_ps,arrival_after_ps,arrival_cost_ps"
foreach row $rows {
  puts $csv [join [lmap field $row {string map {" " ,} $field}] ,]
}
close $csv
}

# Summary
# Worst place per sample, then mean, 90th percentile (nearest rank) and
# maximum over the samples.
proc statistics {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    error "no samples to summarize"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set rank [expr {int(ceil(0.9 * $count)) - 1}]
  return [list $count [expr {$sum / $count}] [lindex $values $rank] [lindex $values end]]
}

set gates {NAND2x1_ASAP7_75t_L {} INVx1_ASAP7_75t_L {} AO22x1_ASAP7_75t_L {}}
set pitches {10.8 13.5 16.2 18.9}
set worst [dict create]
foreach file [glob $out_dir/samples_*.csv] {
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set row [split $line ,]
    lassign $row method region net
    set key [list $method [lindex $row 8] [lindex $row 9] $net]
    foreach {column index} {slack 14 arrival 17} {
      set cost [lindex $row $index]
      if {![dict exists $worst $column $key] || $cost > [dict get $worst $column $key]} {
        dict set worst $column $key $cost
      }
    }
  }
  close $channel
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-10s %-8s %-20s %6s %4s %7s %7s %7s" parasitics cost gate pitch n mean p90 max]
foreach column {slack arrival} {
  foreach method {estimate spef} {
    foreach {gate setting} $gates {
      foreach pitch $pitches {
        set values {}
        dict for {key cost} [dict get $worst $column] {
          if {[lrange $key 0 2] eq [list $method $gate $pitch]} {
            lappend values $cost
          }
        }
        lassign [statistics $values] count mean p90 max
        puts $summary [format "%-10s %-8s %-20s %6.1f %4d %7.1f %7.1f %7.1f" $method $column $gate $pitch $count $mean $p90 $max]
      }
    }
  }
}
close $summary
puts [exec cat $out_dir/summary.txt]
