# After the clock tree: buffers behind clock gates taken out, then release
# 2.0's macro leaves, divider clocks, landing and timing repair

# Gated leaves
# The tree builder put a buffer behind 474 of the 655 clock gates of the first
# gated layout, though most gates drive six registers or so. Where a gate
# drives one buffer and that buffer drives no more than GATED_LEAF_MAX_SINKS
# register clock pins, the registers go on the gate's own net and the buffer
# goes, unless a register lies more than GATED_LEAF_MAX_DISTANCE um from the
# gate. Placement leaves some gates far from their registers, next to the
# buffer's input: taken out regardless, 27 register clock pins behind five
# such gates read up to 66.5 ps of slew at TT in sign-off (limit 60), 20 to
# 27 um from their gate (runs record r47). Moving the gate to the buffer's
# place, one drive up, cost 628 hold buffers more and raised SLVT to 19.0%
# (runs record r48).
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set removed 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
    continue
  }
  set leaf [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  set sinks [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] > $::env(GATED_LEAF_MAX_SINKS) || [llength [$leaf getBTerms]]} {
    continue
  }
  set registers 1
  lassign [$inst getLocation] gate_x gate_y
  set reach [expr {$::env(GATED_LEAF_MAX_DISTANCE) * [$block getDbUnitsPerMicron]}]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {![get_property [sta::db_to_sta_pin $iterm] is_register_clock]
        || abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      set registers 0
    }
  }
  if {!$registers} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  [lindex $loads 0] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
  incr removed
}
utl::report "Clock tree: $removed buffers behind clock gates taken out"

source [file join [file dirname [info script]] post_cts.tcl]
