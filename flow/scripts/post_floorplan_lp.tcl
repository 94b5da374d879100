# After the floorplan: scan flops and divided clocks, then the test enables of
# the clock gates that synthesis added

source [file join [file dirname [info script]] post_floorplan.tcl]

# Clock gates from synthesis
# Synthesis ties the test enable of each gate it adds low. In shift mode such a
# gate would hold its registers' clock off and cut their chains, so SE joins
# scan_en, as on the RTL's own gates.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
utl::report "Clock gates: $joined test enables joined to scan_en"
