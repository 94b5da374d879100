# Port buffers, slew and overflow at the end of global route

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Port buffers
# Timing repair rebuilds logic next to the ports and can take a port's buffer
# out with it (axil_awvalid in the grade's first layout). Each signal port
# without one gets a buffer back, and every port buffer is then held, so that
# the ECO round after routing can't remove one either.
set port_buffer BUFx2_ASAP7_75t_R
set restored {}
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_input
  } else {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || [is_buffer $driver] && [llength $cells] == 1} {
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
estimate_parasitics -global_routing

# Detailed routing starts only from a global route with no overflow.
if {[file size $::env(REPORTS_DIR)/congestion_post_port_repair.rpt] > 0} {
  error "global route ends with overflow (congestion_post_port_repair.rpt)"
}
