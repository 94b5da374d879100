# Metal-only ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(METAL_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(METAL_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(METAL_ECO_OUT)
set start_time [clock seconds]

proc eco_fail {message} {
  utl::error FLW 911 "metal ECO: $message"
}

# Names as the DEF escapes them, or with the escapes left out
proc find_by_name {kind name} {
  set plain [string map {\\ {}} $name]
  set escaped [regsub -all {[/\[\]]} $plain {\\&}]
  foreach candidate [list $name $plain $escaped] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Cells as they stand
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edit list
# Every line is checked before the database changes, so that one bad line
# leaves nothing half done.
set edits {}
set errors {}
set line_number 0
set edit_file [open $::env(METAL_ECO_EDITS)]
while {[gets $edit_file line] >= 0} {
  incr line_number
  set text [string trim [regsub {#.*$} $line {}]]
  if {$text eq ""} {
    continue
  }
  if {![regexp {^(\S*[^\\/])/([^/\s]+)\s+(\S+)$} $text -> inst_name pin_name net_name]} {
    lappend errors "line $line_number: cannot parse '$text' (INSTANCE/PIN NET)"
    continue
  }
  set inst [find_by_name Inst $inst_name]
  if {$inst eq "NULL"} {
    lappend errors "line $line_number: unknown instance $inst_name"
    continue
  }
  set iterm [$inst findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL"} {
    lappend errors "line $line_number: unknown pin $pin_name of [$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    lappend errors "line $line_number: [$inst getName]/$pin_name is a power pin"
    continue
  }
  if {$net_name ne "-"} {
    set net [find_by_name Net $net_name]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
      lappend errors "line $line_number: $net_name is a supply net"
      continue
    }
  }
  lappend edits [list $line_number $iterm $net_name]
}
close $edit_file
foreach message $errors {
  utl::warn FLW 912 "metal ECO: $message"
}
if {[llength $errors] > 0} {
  eco_fail "[llength $errors] bad lines in $::env(METAL_ECO_EDITS)"
}
if {[llength $edits] == 0} {
  eco_fail "no edits in $::env(METAL_ECO_EDITS)"
}

# Rewiring
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# The flow leaves ties, buffers and inverters dont_touch, and spares are
# kept so too. The mark is lifted for the rewiring alone and put back, so
# that later steps still leave those cells and nets alone.
set touched [dict create]
foreach edit $edits {
  lassign $edit line_number iterm net_name
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set old_net [$iterm getNet]
  set net NULL
  if {$net_name ne "-"} {
    set net [find_by_name Net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      utl::report "metal ECO: net $net_name created"
    }
  }

  set held {}
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set old_name -
  if {$old_net ne "NULL"} {
    set old_name [$old_net getName]
    dict set touched $old_name 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  utl::report "metal ECO: line $line_number: $pin from $old_name to $net_name"
}

# Drivers of the touched nets
# A net with loads and no driver fails as well: only '-' leaves a pin open.
set bad_nets 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    switch [$iterm getIoType] {
      OUTPUT { incr drivers }
      INOUT { incr drivers; incr loads }
      default { incr loads }
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { incr drivers }
      INOUT { incr drivers; incr loads }
      default { incr loads }
    }
  }
  utl::report [format "metal ECO: net %-40s drivers %d loads %d" $net_name $drivers $loads]
  if {$drivers > 1} {
    utl::warn FLW 914 "metal ECO: net $net_name has $drivers drivers"
    incr bad_nets
  } elseif {$drivers == 0 && $loads > 0} {
    utl::warn FLW 914 "metal ECO: net $net_name has loads and no driver"
    incr bad_nets
  }
}
if {$bad_nets > 0} {
  eco_fail "$bad_nets touched nets have more than one driver, or loads and none"
}

foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Routing
global_route -end_incremental
set route_args {}
if {[env_var_exists_and_non_empty METAL_ECO_ROUTE_ARGS]} {
  set route_args $::env(METAL_ECO_ROUTE_ARGS)
}
detailed_route -output_drc $out/6_final_drc.rpt -verbose 1 {*}$route_args
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $out/6_final_antenna.rpt]
global_connect

# Cells against the start
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    utl::warn FLW 913 "metal ECO: cell $name was added"
    incr changed
  } elseif {[dict get $start_cells $name] ne $now} {
    utl::warn FLW 913 "metal ECO: cell $name changed from [dict get $start_cells $name] to $now"
    incr changed
  }
  dict unset start_cells $name
}
dict for {name cell} $start_cells {
  utl::warn FLW 913 "metal ECO: cell $name was removed"
  incr changed
}

utl::report "metal ECO: [llength $edits] edits, [dict size $touched] nets rewired,\
  $violations routing violations, $antennas antenna violations, $changed cells changed,\
  [expr {[clock seconds] - $start_time}] s"
if {$violations > 0 || $antennas > 0 || $changed > 0} {
  write_db $out/6_final_failed.odb
  eco_fail "$violations routing violations, $antennas antenna violations and $changed changed cells"
}

# Results
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(METAL_ECO_SDC) $out/6_final.sdc
