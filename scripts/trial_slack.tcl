# Slack at the loads of the nets that a metal-only round rewired, at one
# corner, on a layout with its sign-off extraction

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
read_spef $::env(TRIAL_SPEF)

# The nets named in the edit list, other than new ones and tie nets
set nets {}
set edits [open $::env(TRIAL_EDITS)]
while {[gets $edits line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set net [lindex $line 1]
  if {$net ne "-" && ![string match trial_* $net] && ![string match spare_* $net] && $net ni $nets} {
    lappend nets $net
  }
}
close $edits

set block [ord::get_db_block]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in [file tail $::env(TRIAL_ODB)]"
  }
  set worst_setup 1e9
  set worst_hold 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "INF" && $slack < [set worst_$kind]} {
        set worst_$kind $slack
      }
    }
  }
  puts [format "trial slack %-12s %-4s setup %8.1f ps  hold %8.1f ps" $name $::env(TRIAL_CORNER) $worst_setup $worst_hold]
}
