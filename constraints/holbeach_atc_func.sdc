# Holbeach-ATC functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.23 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_dev
# Defined on the bypass mux after the divider, not on the divider register,
# because the tree builder fails on a clock rooted at a register output.
create_generated_clock -name clk_dev -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_reset/u_dev_mux/u_mux/Y]
set_clock_uncertainty -setup 56.46 [get_clocks clk_dev]
set_clock_uncertainty -hold 8 [get_clocks clk_dev]

# clk_sec
# Defined on its bypass mux for the same reason as clk_dev.
create_generated_clock -name clk_sec -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clock_reset/u_sec_mux/u_mux/Y]
set_clock_uncertainty -setup 112.92 [get_clocks clk_sec]
set_clock_uncertainty -hold 8 [get_clocks clk_sec]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The root mux takes clk_core and both bypass muxes take their dividers.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops load functional data, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# TLP streams
set core_outside [at_mean_arrival clk_core]
set tlp_inputs [get_ports {tlp_tx_ready tlp_tx_np_credit tlp_rx_valid tlp_rx_data* tlp_rx_ide_stream* \
  tlp_rx_substream* tlp_rx_t tlp_rx_integrity_ok}]
set tlp_outputs [get_ports {tlp_tx_valid tlp_tx_data* tlp_tx_ide_stream* tlp_tx_substream* tlp_tx_t \
  tlp_rx_ready}]
set_input_delay {*}$core_outside -max 380 $tlp_inputs
set_input_delay {*}$core_outside -min 0 $tlp_inputs
set_output_delay {*}$core_outside -max 380 $tlp_outputs
set_output_delay {*}$core_outside -min 0 $tlp_outputs

# Divided-clock phase outputs
set_output_delay {*}$core_outside -max 380 [get_ports {dev_phase sec_phase}]
set_output_delay {*}$core_outside -min 0 [get_ports {dev_phase sec_phase}]

# Scan ports
# The chains are idle in this mode. They are timed on clk_core at the TLP budget
# so that the chain ends are not left unconstrained.
set_input_delay {*}$core_outside -max 380 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 380 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Lookup ports
set dev_outside [at_mean_arrival clk_dev]
set lookup_inputs [get_ports {lkp0_req_valid lkp0_req_id* lkp0_req_pasid* lkp0_req_func* lkp0_req_page* \
  lkp0_req_access* lkp0_inv_done lkp1_req_valid lkp1_req_id* lkp1_req_pasid* lkp1_req_func* \
  lkp1_req_page* lkp1_req_access* lkp1_inv_done}]
set lookup_outputs [get_ports {lkp0_req_ready lkp0_rsp_* lkp0_inv_req lkp1_req_ready lkp1_rsp_* \
  lkp1_inv_req}]
set_input_delay {*}$dev_outside -max 850 $lookup_inputs
set_input_delay {*}$dev_outside -min 0 $lookup_inputs
set_output_delay {*}$dev_outside -max 850 $lookup_outputs
set_output_delay {*}$dev_outside -min 0 $lookup_outputs

# AXI4-Lite
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready \
  axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid \
  axil_rdata* axil_rresp*}]
set_input_delay {*}$dev_outside -max 1035 $axil_inputs
set_input_delay {*}$dev_outside -min 0 $axil_inputs
set_output_delay {*}$dev_outside -max 1035 $axil_outputs
set_output_delay {*}$dev_outside -min 0 $axil_outputs

# Security port
set sec_outside [at_mean_arrival clk_sec]
set security_inputs [get_ports {sec_req_valid sec_req_op* sec_req_tdi*}]
set security_outputs [get_ports {sec_ack sec_ack_epoch*}]
set_input_delay {*}$sec_outside -max 2070 $security_inputs
set_input_delay {*}$sec_outside -min 0 $security_inputs
set_output_delay {*}$sec_outside -max 2070 $security_outputs
set_output_delay {*}$sec_outside -min 0 $security_outputs

# Resets
set reset_inputs [get_ports {rst_core_n rst_dev_n rst_sec_n}]
# The reset inputs are asynchronous and reach only the D pins of the
# synchronizers' first stages. Each synchronized reset is a register output
# on its domain's clock, timed to every register that reads it like any other
# path, so the whole domain takes it at one edge. The raw input is bounded to
# one core period to keep its wires short, and hold does not apply to an
# asynchronous input.
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
