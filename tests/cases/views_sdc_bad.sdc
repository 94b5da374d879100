# Constraints that name ports, a pin and a register the block lacks

create_clock -name clk_core -period 941 [get_ports clk_core]
set_input_delay -max 380 -clock clk_core [get_ports {clk_core tlp_rx_parity}]
set_output_delay -max 850 -clock clk_core [get_ports {tlp_rx_ready lkp2_rsp_valid}]
set_clock_latency 20 [get_pins {u_clock_reset/u_root_mux/u_mux/Z}]
set_false_path -from [get_ports rst_core_n] -to [get_cells {u_core/u_debug_q_reg}]
