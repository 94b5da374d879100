# Clock arrivals at the flops that cross between clk_core and a divided clock

source [file join [file dirname [info script]] read_layout.tcl]
if {$mode ne "func"} {
  error "$scene: the crossings are timed in functional mode only"
}

set pairs {{clk_core clk_dev} {clk_core clk_sec}}
set limit 80
set failures {}

# Clock and arrival of each register
set owner [dict create]
dict for {clock pins} [clock_arrivals] {
  dict for {pin arrival} $pins {
    dict set owner [file dirname $pin] [list $clock $arrival]
  }
}

proc clock_of {inst} {
  if {[dict exists $::owner $inst]} {
    return [lindex [dict get $::owner $inst] 0]
  }
  return ""
}

# Partners along each data path between the two clocks
# Scan chains pass between the trees through lockup latches, which the
# functional mode never times, so the scan pins are left out.
proc scan_pin {pin} {
  expr {[get_property $pin lib_pin_name] in {SI SE}}
}

set partners [dict create]
foreach pair $pairs {
  lassign $pair master divided
  set found 0
  dict for {inst entry} $owner {
    if {[lindex $entry 0] ne $divided} {
      continue
    }
    set cell [get_cells $inst]
    set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
      expr {[get_property $pin is_clock] || [scan_pin $pin] ? [continue] : $pin}
    }]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set others {}
    if {[llength $inputs]} {
      foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        lappend others [file dirname [get_full_name $pin]]
      }
    }
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      if {![scan_pin $pin]} {
        lappend others [file dirname [get_full_name $pin]]
      }
    }
    foreach other [lsort -unique $others] {
      if {[clock_of $other] eq $master} {
        dict lappend partners $inst $other
        dict lappend partners $other $inst
        incr found
      }
    }
  }
  if {$found == 0} {
    lappend failures "no path found between $master and $divided"
  }
}

# Worst difference at each crossing flop
set rows {}
dict for {inst others} $partners {
  lassign [dict get $owner $inst] clock arrival
  set worst ""
  set worst_difference -1.0
  foreach other [lsort -unique $others] {
    set difference [expr {abs($arrival - [lindex [dict get $owner $other] 1])}]
    if {$difference > $worst_difference} {
      set worst $other
      set worst_difference $difference
    }
  }
  lassign [dict get $owner $worst] other_clock other_arrival
  lappend rows [list $inst $clock $arrival [llength [lsort -unique $others]] $worst $other_clock $other_arrival $worst_difference]
  if {$worst_difference > $limit} {
    lappend failures [format "%s (%s) and %s (%s) arrive %.1f ps apart" $inst $clock $worst $other_clock $worst_difference]
  }
}
set rows [lsort -real -decreasing -index 7 $rows]

set width [tcl::mathfunc::max 13 {*}[lmap row $rows { string length [lindex $row 0] }] {*}[lmap row $rows { string length [lindex $row 4] }]]
set channel [open $::env(CHECK_REPORT) w]
puts $channel "Crossing skew of [file tail $::env(CHECK_DEF)] at the $corner corner, $mode mode"
puts $channel "Parasitics from $spef"
puts $channel "Late clock arrivals in ps, derates included. Each crossing flop is compared with every flop of"
puts $channel "the other clock that it launches a path to or captures a path from, and the worst is listed."
puts $channel ""
set format "%-${width}s  %-8s  %7s  %8s  %-${width}s  %-8s  %7s  %10s"
puts $channel [format $format flop clock arrival partners "worst partner" clock arrival difference]
foreach row $rows {
  lassign $row inst clock arrival count worst other_clock other_arrival difference
  puts $channel [format $format $inst $clock [format %.1f $arrival] $count $worst $other_clock \
    [format %.1f $other_arrival] [format %.1f $difference]]
}
close $channel

puts [format "%s: %d crossing flops, worst difference %.1f ps (limit %d ps); table in %s" $scene [llength $rows] \
  [expr {[llength $rows] ? [lindex $rows 0 7] : 0}] $limit $::env(CHECK_REPORT)]
foreach failure [lrange $failures 0 19] {
  puts "FAIL: $scene: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL: $scene: [expr {[llength $failures] - 20}] more crossings over the limit"
}
if {[llength $failures]} {
  error "$scene: crossing skew check failed"
}
puts "$scene: crossing skew check passed"
