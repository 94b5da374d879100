# Functional-mode clocks of the clock checks' corner and mode case (ps)

create_clock -name clk_core -period 941 [get_ports clk_core]
create_generated_clock -name clk_dev -source [get_ports clk_core] -divide_by 2 [get_pins u_dev_mux/Y]
create_generated_clock -name clk_sec -source [get_ports clk_core] -divide_by 4 [get_pins u_sec_mux/Y]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay -clock clk_core 0 [get_ports data_in]
set_output_delay -clock clk_sec 0 [get_ports data_out]
