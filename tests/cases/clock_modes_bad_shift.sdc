# Shift-mode clocks of the clock checks' corner and mode case (ps)

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
create_clock -name clk_core -period 941 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_mode]
set_input_delay -clock scan_clk 0 [get_ports data_in]
set_output_delay -clock scan_clk 0 [get_ports data_out]
