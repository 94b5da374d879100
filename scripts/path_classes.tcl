# Worst slack, failing endpoints and endpoints of each path class, at one
# corner in one mode (tab-separated: corner, mode, check, class, worst slack
# in ps, failing endpoints, endpoints)
# The classes are the plan's budget lines. Each endpoint's worst path counts
# once, in the first class that it matches.

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

proc object_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc is_port {object} {
  return [expr {[llength [get_ports -quiet [get_full_name $object]]] > 0}]
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

set lookup_ram {*/g_way*.u_tag_ram/* */g_way*.u_data_ram/* */u_lookup_pipe/s2_* */u_lookup_pipe/s3_*}

proc path_class {start end start_clock end_clock} {
  foreach object [list $start $end] {
    if {[is_port $object]} {
      set name [object_name $object]
      foreach {pattern interface} {tlp_* "TLP streams" lkp* "lookup ports" axil_* AXI4-Lite sec_req* "security port"
                                   sec_ack* "security port"} {
        if {[string match $pattern $name]} {
          return "ports: $interface"
        }
      }
      return "ports: other"
    }
  }
  set from [object_name $start]
  set to [object_name $end]
  if {$::mode eq "shift"} {
    return [expr {$start_clock eq "clk_core" || $end_clock eq "clk_core" ? "dividers (shift)" : "scan_clk paths"}]
  }
  if {[string match *u_lookup_port* $from] && $end_clock eq "clk_core"} {
    return "lookup port into S1"
  }
  if {$start_clock ne $end_clock} {
    return crossings
  }
  if {[string match *u_lookup_pipe/* $to]} {
    foreach pattern $::lookup_ram {
      if {[string match $pattern $from]} {
        return "SRAM read, compare, select"
      }
    }
  }
  if {[string match */u_macro/* $to]} {
    return "SRAM inputs (index, fill)"
  }
  if {[string match *u_completion_parser* $from] || [string match *u_miss_table* $from]} {
    return "fill and miss logic"
  }
  return "other $start_clock paths"
}

# Slacks in ps, whatever the libraries' time unit
set ps [expr {1e-12 / [sta::unit_scale time]}]

set out [open $::env(CHECK_REPORT) w]
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set failing [dict create]
  set endpoints [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
                      -sort_by_slack] {
    set slack [expr {[get_property $path_end slack] / $ps}]
    set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    dict incr endpoints $class
    if {$slack < 0} {
      dict incr failing $class
    }
    incr count
  }
  puts $out "# $corner $mode $check: $count endpoints"
  foreach class [lsort [dict keys $worst]] {
    set misses [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%d\t%d" $corner $mode $check $class [dict get $worst $class] $misses \
      [dict get $endpoints $class]]
  }
}
close $out
puts "$corner $mode: classes in [file tail $::env(CHECK_REPORT)]"
