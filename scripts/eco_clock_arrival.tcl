# Clock arrival of the registers that an ECO added, against the rest of
# their clock

source [file join [file dirname [info script]] read_layout.tcl]

proc is_added {pin} {
  foreach pattern $::env(CHECK_REGISTERS) {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}

set arrivals [clock_arrivals]
set found 0
puts [format "%-44s %-8s %8s %8s %8s %8s %9s" register clock arrival first mean last "from mean"]
dict for {clock pins} $arrivals {
  set others {}
  set added {}
  dict for {pin arrival} $pins {
    if {[is_added $pin]} {
      lappend added $pin $arrival
    } elseif {![is_divider [file dirname $pin]]} {
      lappend others $arrival
    }
  }
  if {![llength $added]} {
    continue
  }
  set others [lsort -real $others]
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  foreach {pin arrival} $added {
    puts [format "%-44s %-8s %8.1f %8.1f %8.1f %8.1f %+9.1f" [file dirname $pin] $clock $arrival \
      [lindex $others 0] $mean [lindex $others end] [expr {$arrival - $mean}]]
    incr found
  }
}
puts "Times in ps, late arrivals with derates; first, mean and last are the clock's other registers."
if {$found != [llength $::env(CHECK_REGISTERS)]} {
  error "$::scene: $found registers found for the [llength $::env(CHECK_REGISTERS)] patterns $::env(CHECK_REGISTERS)"
}
