# Synthesis of holbeach_atc with clock gating, for release 2.1 (gatesyn)

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Libraries
# Slow corner, flop and clock buffer Vt first. The macro views come last,
# because the first library sets the time unit.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Register naming
# Flat names keep the hierarchy with a slash, as the constraints and the
# layout scripts name leaf pins (u_clock_reset/u_dev_mux/u_mux/Y).
set_flatten_separator /

# Registers stay one for one with the RTL, so that sign-off's register
# matching and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gating
# Enables of SYNTH_CLOCK_GATE_MIN_BITS bits and more become clock gates. Late
# enables keep their multiplexers. The gates come with their test enable tied
# low, which the layout joins to scan_en.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/$::env(DESIGN_NAME).v
