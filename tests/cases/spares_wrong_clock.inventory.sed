# Channel flops on divided clocks
/^spare_c0_sdf_0,/s/,clk_core,/,clk_dev,/
/^spare_c3_sdf_1,/s/,clk_core,/,clk_sec,/
