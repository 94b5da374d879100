# Placed database checks: endpoints, macros and supplies, then the DEF and
# netlist that later checks read

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "Check failed: $message"
}

# Endpoints
# Every register and output must be timed in functional mode. Shift mode is
# left to sign-off, because the timer passes no edge through a clock gate
# whose SE is held at 1.
if {$::env(CHECK_MODE) eq "func"} {
  set report "check_setup_$::env(CHECK_MODE).txt"
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set text [string trim [read [set channel [open $report]]]]
  close $channel

  # check_setup counts an endpoint reached only from an asynchronous input as
  # unconstrained, even where a set_max_delay bounds it, as the reset inputs
  # into the synchronizers' first stages are. An endpoint that a timed path
  # reaches is left out of the report; every other line stays.
  set kept {}
  set bounded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^\s+\S+$} $line] && [llength [get_pins -quiet $name]] == 1
        && [llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0} {
      incr bounded
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
      continue
    }
    lappend kept $line
  }
  set text [string trim [join $kept "\n"]]
  if {$bounded > 0} {
    puts "Check: $bounded endpoints bounded only by a maximum delay"
  }
  if {$text ne ""} {
    fail "the timer's setup check is not clean:\n$text"
  }
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Macros
# Each is fixed, N or FN, inside the core, on the manufacturing grid and clear
# of the others.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
puts "Check: [llength $macros] macros"

# Supplies
# Every supply pin of every instance is on a net of its kind, and each supply
# net's grid is connected. The grid is checked as at the floorplan, because
# globally placed cells are not on their rows yet.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are open"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -floorplanning -net [$net getName]} message]} {
    fail "grid of [$net getName]: $message"
  }
}

if {$failures} {
  error "$failures placed checks failed"
}

if {$::env(CHECK_MODE) eq "func"} {
  write_def $::env(CHECK_DEF)
  write_verilog -remove_cells {TAPCELL*} $::env(CHECK_NETLIST)
}
puts "Check: placed database passes ($::env(CHECK_MODE))"
