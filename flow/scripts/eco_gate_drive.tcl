# Clock gates one size up where their registers lie far (release 2.3's ECO round)
#
# The buffer behind a clock gate goes where its registers lie within
# GATED_LEAF_MAX_DISTANCE um of the gate (post_cts_lp.tcl), 20 um since
# release 2.3. On r88's layout an ICGx1 driving seven registers up to 19.6 um
# away gave 66.0 ps of clock slew at TT in sign-off (limit 60), at 21 pins
# behind three gates. Every gate that drives registers alone, one of them
# over GATE_DRIVE_MIN_DISTANCE um away, becomes GATE_DRIVE_CELL: with ICGx2
# on r88's layout (114 gates) no gate's registers read over 55 ps at TT.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(GATE_DRIVE_CELL)]
if {$gate_master eq "NULL"} {
  error "no cell $::env(GATE_DRIVE_CELL)"
}
set reach [expr {$::env(GATE_DRIVE_MIN_DISTANCE) * $dbu}]

set resized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set far 0
  set registers 1
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      set registers 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      set far 1
    }
  }
  if {!$registers || !$far} {
    continue
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $gate_master
  $inst setDoNotTouch $dont_touch
  incr resized
}
utl::report "ECO: $resized clock gates to [$gate_master getName]"
