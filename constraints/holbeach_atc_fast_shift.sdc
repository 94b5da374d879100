# Holbeach-ATC scan shift mode (ps, fF) at the 1.2 GHz speed grade
# The speed grade of release 1.1: only the periods, the setup uncertainties
# (3% of each period) and the one-core-period bounds differ from the release
# 1.0 constraints. The neighbours' delays keep their values in ps.

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_core
# In this mode clk_core clocks only the divider registers, which take it
# ahead of the root mux. The bypass muxes leave them out of every clock tree.
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 24.99 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The root mux takes scan_clk and both bypass muxes pass the root clock, so
# every flop shifts on scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Scan flops load the chain, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register file views are typical only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan ports
# The tester drives and strobes the chains a fifth of the period from the edge.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports
# These stay on the tester's scan_clk timing during shift, with the same
# fifth of the period.
set functional_inputs [get_ports {tlp_* lkp0_* lkp1_* axil_* sec_req_*} -filter "direction == input"]
set functional_outputs [get_ports {tlp_* lkp0_* lkp1_* axil_* sec_* dev_phase} -filter "direction == output"]
set_input_delay {*}$scan_outside -max 1000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 1000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Resets
# Dividers against the shift clock
# clk_core and scan_clk are unrelated here. The divider outputs reach core
# flops only as data, which scan_en keeps from being captured, and the
# divider reset comes from scan_clk registers. Both ways are bounded to one
# core period with no hold check, as for an asynchronous crossing.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]

set reset_inputs [get_ports {rst_core_n rst_dev_n rst_sec_n}]
# The reset inputs are asynchronous and reach only the synchronizers. Assertion
# is bounded to one core period to keep the wires short, and hold does not
# apply to an asynchronous input.
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
