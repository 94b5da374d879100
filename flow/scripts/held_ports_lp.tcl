# Design repair with the case-analysis constants lifted

# The timer gives a net behind a set_case_analysis constant no transition, so
# repair_design passes the scan_en and scan_mode trees in either mode, while
# sign-off checks their slew against Liberty's limit like any other (an INVx1
# on eight inverters of the scan_en tree read 42 ps here and 360.6 ps at SS
# in sign-off, limit 320 ps). The constants on the input ports are lifted
# while body runs and set again after it, also when body fails.
proc with_held_ports_timed {body} {
  set held {}
  foreach port [get_ports *] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {[get_property $port direction] eq "input" && $value in {0 1}} {
      dict set held [get_full_name $port] $value
    }
  }
  dict for {name value} $held {
    unset_case_analysis [get_ports $name]
  }
  utl::report "Case analysis lifted for design repair: [dict keys $held]"

  catch {uplevel 1 $body} message options

  dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  return -options $options $message
}
