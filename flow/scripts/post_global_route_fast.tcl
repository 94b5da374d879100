# Port buffers, slew and overflow at the end of global route

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]
}

# Port buffers
# Timing repair rebuilds logic next to the ports and can take a port's buffer
# out with it (axil_awvalid in the grade's first layout). Each signal port
# that meets logic directly gets a buffer back, and every port buffer is then
# held, so that the ECO round after routing can't remove one either. An
# inverter or a tie cell at the port counts as its buffer, and the ports that
# both modes hold by case analysis are left as they are.
set port_buffer BUFx2_ASAP7_75t_R
set restored {}
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set logic [lmap iterm [$net getITerms] { expr {[is_buffer [$iterm getInst]] ? [continue] : $iterm} }]
    if {![llength $logic]} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_input
  } else {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {![llength $drivers] || [is_buffer [lindex $drivers 0]]} {
      continue
    }
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer -buffer_name port_output
  }
  lappend restored [$bterm getName]
}
utl::report "Port buffers put back: [llength $restored] [join $restored { }]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      set_dont_touch [sta::db_to_sta_inst [$iterm getInst]]
    }
  }
}

# Slew and capacitance
# Repair after the clock tree strings weak inverters on wide fan-outs (an
# INVx1 driving eight INVx4 reached 342 ps at SS in the first layout), which
# global route's own design repair, run before it, can't see.
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_repair.rpt
set report $::env(REPORTS_DIR)/congestion_post_port_repair.rpt

estimate_parasitics -global_routing

# Detailed routing starts only from a global route with no overflow beyond
# one track of the reserve that the layer adjustments keep back for detailed
# routing, on at most three edges. In release 2.3's layouts the repairs after
# global route left one edge a single track into that reserve, with free
# tracks left on it, and 16 further incremental updates did not clear it.
proc reserve_report {report} {
  set edges 0
  set nets {}
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lmap source [split [string trim $sources]] { string range $source 4 end }]
    }
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      if {$usage > $capacity + 1} {
        error "global route ends with an edge over its tracks (congestion_post_port_repair.rpt)"
      }
      incr edges
      lappend nets {*}$names
    }
  }
  close $stream
  return [list $edges [lsort -unique $nets]]
}

# The nets through edges in the reserve are routed again, the update after
# the last repair being one of a few rounds only. In r111 the south SRAM row's
# strip ended with four such edges, crossed by some 25 nets that run from one
# way's channel to the next.
lassign [reserve_report $report] reserve_edges reserve_nets
for {set round 1} {$round <= 4 && $reserve_edges > 3} {incr round} {
  global_route -start_incremental
  foreach name $reserve_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # A load taken off the net and put back marks the net for the update.
    # The dont_touch marks of repair are lifted for that alone.
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $marks 0]
        $net setDoNotTouch [lindex $marks 1]
        break
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report
  utl::report "Global route: [llength $reserve_nets] nets through $reserve_edges edges in the reserve routed again"
  lassign [reserve_report $report] reserve_edges reserve_nets
}
estimate_parasitics -global_routing
if {$reserve_edges > 3} {
  error "global route ends with $reserve_edges edges in the reserve (congestion_post_port_repair.rpt)"
}
utl::report "Global route: $reserve_edges edges a track into the reserve"
