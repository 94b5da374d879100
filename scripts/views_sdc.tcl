# One mode's constraints against the hand-off netlist

source [file join [file dirname [info script]] views_netlist.tcl]

# The budgets refer to the mean clock arrival of the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Generated clocks must reach their masters, and no loop may be cut
with_output_to_variable problems { check_setup -verbose -generated_clocks -loops }
if {[string trim $problems] ne ""} {
  puts $problems
  error "the timer's setup check of [file tail $::env(VIEW_SDC)] is not clean"
}

if {[info exists ::env(VIEW_SDC_OUT)] && $::env(VIEW_SDC_OUT) ne ""} {
  write_sdc -no_timestamp -digits 3 $::env(VIEW_SDC_OUT)
}
puts "[file tail $::env(VIEW_SDC)]: [llength [all_clocks]] clocks on $::env(VIEW_DESIGN)"
