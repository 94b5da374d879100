# Scan chain stitching
# The scan flops are ordered by clock domain, then along a serpentine of
# horizontal bands over their global placement, and the order is cut into
# equal chains. Where a chain passes from one clock tree to another, a lockup
# latch on the launching flop's clock holds the data for half a cycle. Each
# chain runs from scan_in[i] to scan_out[i], whose tie cell is replaced by a
# buffer from the last flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {int($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]

# Clock domain of each register, from the loaded constraints
# A register of a generated clock is listed under its master too, so clocks
# are taken masters first and a later, generated clock overrides.
set domain_of [dict create]
set domain_rank [dict create]
set rank 0
foreach clock [lsort -command {apply {{a b} {expr {[$a is_generated] - [$b is_generated]}}}} [all_clocks]] {
  set clock_name [get_name $clock]
  dict set domain_rank $clock_name [incr rank]
  foreach cell [all_registers -cells -clock $clock_name] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

# Scan flops in stitch order
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}]
  set edge [string index [[$inst getMaster] getName] 3]
  set rank [expr {[dict exists $domain_rank $domain] ? [dict get $domain_rank $domain] : 0}]
  lassign [$inst getLocation] x y
  set row_band [expr {$y / $band}]
  set along [expr {$row_band % 2 ? -$x : $x}]
  # Divided-clock domains go first, so that a chain only ever passes from a
  # slower tree into a faster one. The lockup latch then has half the slower
  # period, at least one core period, before the next flop captures.
  lappend flops [list "[expr {9 - $rank}]$edge" $row_band $along $inst "$domain/$edge"]
}
set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch
set start 0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set previous ""
  foreach member $members {
    lassign $member group row_band along inst domain
    if {$previous eq ""} {
      set source [port_net "scan_in\[$chain\]"]
    } else {
      lassign $previous previous_inst previous_domain
      set source [output_net $previous_inst]
      if {$previous_domain ne $domain} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set source [new_net "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $source
        place_beside $latch $inst
        incr latches
      }
    }
    [$inst findITerm SI] connect $source
    set previous [list $inst $domain]
  }

  # Chain output
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [lmap other [$tie getITerms] { expr {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND} ? [continue] : $other }}]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last [lindex $previous 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $last]
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer $last
  utl::report "Scan: chain $chain has $length flops"
}
global_connect
utl::report "Scan: $total flops in $chain_count chains, $latches lockup latches"
