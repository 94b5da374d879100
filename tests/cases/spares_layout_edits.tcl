# Spare flop faults made in a copy of the final database: spare_c2_sdf_1 taken
# out of its chain, which is joined again around it, and spare_c1_sdf_0
# clocked from a clk_dev leaf

foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set block [ord::get_db_block]

# Chain bypass
# Repair leaves its hold buffers dont_touch, and one of them may be the next
# stop of the chain.
set flop [$block findInst spare_c2_sdf_1]
set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]
foreach iterm [$scan_out getITerms] {
  if {[$iterm getInst] ne $flop} {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $scan_in
  }
}
[$flop findITerm SI] disconnect

# Divided clock
set dev_pin [lindex [all_registers -clock clk_dev -clock_pins] 0]
set dev_inst [sta::sta_to_db_inst [get_cells -of_objects $dev_pin]]
set dev_net [[$dev_inst findITerm [get_property $dev_pin lib_pin_name]] getNet]
set flop [$block findInst spare_c1_sdf_0]
$flop setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $dev_net

write_db $::env(SPARE_EDITED_ODB)
write_def $::env(SPARE_EDITED_DEF)
