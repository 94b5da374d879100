# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# Sign-off's own extraction when it is there, one file a corner; else the
# flow's rules, with the same extraction read for both corners.
define_process_corner -ext_model_index 0 X
set spef_dir $::env(ECO_SPEF_DIR)
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUT)]_start.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Port budgets count from the mean clock arrival at the port registers, which
# the constraints find when they are read. Read before the parasitics, they
# took it from wires estimated by placement, and release 2.3's input path
# from tlp_rx_valid read +30 ps here and 1.0 ps short in sign-off.
read_sdc $::env(ECO_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]} }]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  source $::env(ECO_PRE_REPAIR_TCL)
}
repair_timing_helper

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, removed, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
}
set rewired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]]
utl::report "ECO: $added cells added, $rewired nets rewired"

# Fill, then route the touched nets
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1
global_connect

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)

# Timing after the round, on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max
report_worst_slack -min
report_tns
