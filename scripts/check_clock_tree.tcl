# Clock insertion delay and skew in each domain

source [file join [file dirname [info script]] read_layout.tcl]

# Limits by mode
# Shift mode has a skew limit only. Its dividers take clk_core, which clocks
# nothing else there.
switch $mode {
  func {
    set insertion_limits {clk_core 350 clk_dev 420 clk_sec 420}
  }
  shift {
    set insertion_limits {scan_clk {}}
  }
  default {
    error "unknown mode $mode"
  }
}
set skew_limit 80
set failures {}

set arrivals [clock_arrivals]
puts [format "%-10s %6s %8s %8s %8s %8s" clock sinks first mean last skew]
dict for {clock limit} $insertion_limits {
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set insertion 0.0
  set tree {}
  dict for {pin arrival} [dict get $arrivals $clock] {
    set insertion [expr {max($insertion, $arrival)}]
    if {![is_divider [file dirname $pin]]} {
      lappend tree $arrival
    }
  }
  if {![llength $tree]} {
    lappend failures "$clock reaches no register outside the dividers"
    continue
  }
  set tree [lsort -real $tree]
  set skew [expr {[lindex $tree end] - [lindex $tree 0]}]
  set mean [expr {[tcl::mathop::+ {*}$tree] / [llength $tree]}]
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $tree] [lindex $tree 0] $mean $insertion $skew]
  if {$limit ne "" && $insertion > $limit} {
    lappend failures [format "%s insertion delay %.1f ps is over %d ps" $clock $insertion $limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps is over %d ps" $clock $skew $skew_limit]
  }
}
puts "Times in ps, late arrivals with derates. Skew leaves out the divider registers."
puts "Register clock pins left out: $no_clock without a clock, $several_clocks with several."

foreach failure $failures {
  puts "FAIL: $scene: $failure"
}
if {[llength $failures]} {
  error "$scene: clock tree check failed"
}
puts "$scene: clock tree check passed"
