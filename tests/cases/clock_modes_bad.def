VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_modes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 22 ;
- u_mode_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- u_root_mux AO22x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_far_drv BUFx4_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- u_clock_reset/u_dev_divider/u_divider_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- u_clock_reset/u_sec_divider/u_divider_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_dev_mux AO22x2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- u_sec_mux AO22x2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
- u_core_near DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
- u_core_far DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 1080 ) N ;
- u_dev_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
- u_sec_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
- u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
- u_near_0 HB4xp67_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
- u_near_1 HB4xp67_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
- u_near_2 HB4xp67_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
- u_bypass_0 HB4xp67_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
- u_bypass_1 HB4xp67_ASAP7_75t_R + PLACED ( 17000 1080 ) N ;
- u_dev_tree_0 HB4xp67_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
- u_dev_tree_1 HB4xp67_ASAP7_75t_R + PLACED ( 19000 1080 ) N ;
- u_sec_tree_0 HB4xp67_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- u_sec_tree_1 HB4xp67_ASAP7_75t_R + PLACED ( 21000 1080 ) N ;
- u_sec_tree_2 BUFx2_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1080 ) E ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2160 ) E ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 3240 ) E ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 4320 ) E ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 5400 ) E ;
END PINS
NETS 25 ;
- clk_core ( PIN clk_core ) ( u_root_mux A1 ) ( u_clock_reset/u_dev_divider/u_divider_reg CLK ) ( u_clock_reset/u_sec_divider/u_divider_reg CLK ) ;
- scan_clk ( PIN scan_clk ) ( u_root_mux B1 ) ;
- scan_mode ( PIN scan_mode ) ( u_mode_inv A ) ( u_root_mux B2 ) ( u_dev_mux B2 ) ( u_sec_mux B2 ) ;
- scan_mode_n ( u_mode_inv Y ) ( u_root_mux A2 ) ( u_dev_mux A2 ) ( u_sec_mux A2 ) ;
- u_near_0_y ( u_near_0 Y ) ( u_near_1 A ) ;
- u_near_1_y ( u_near_1 Y ) ( u_near_2 A ) ;
- u_near_2_y ( u_near_2 Y ) ( u_core_near CLK ) ;
- u_bypass_0_y ( u_bypass_0 Y ) ( u_bypass_1 A ) ;
- u_bypass_1_y ( u_bypass_1 Y ) ( u_dev_mux B1 ) ;
- clk_root ( u_root_mux Y ) ( u_near_0 A ) ( u_far_drv A ) ( u_bypass_0 A ) ( u_sec_mux B1 ) ;
- far_wire ( u_far_drv Y ) ( u_core_far CLK ) ;
- dev_divided ( u_clock_reset/u_dev_divider/u_divider_reg QN ) ( u_clock_reset/u_dev_divider/u_divider_reg D ) ( u_dev_mux A1 ) ;
- sec_divided ( u_clock_reset/u_sec_divider/u_divider_reg QN ) ( u_clock_reset/u_sec_divider/u_divider_reg D ) ( u_sec_mux A1 ) ;
- u_dev_tree_0_y ( u_dev_tree_0 Y ) ( u_dev_tree_1 A ) ;
- u_dev_tree_1_y ( u_dev_tree_1 Y ) ( u_dev_flop CLK ) ;
- clk_dev ( u_dev_mux Y ) ( u_dev_tree_0 A ) ;
- u_sec_tree_0_y ( u_sec_tree_0 Y ) ( u_sec_tree_1 A ) ;
- u_sec_tree_1_y ( u_sec_tree_1 Y ) ( u_sec_tree_2 A ) ;
- u_sec_tree_2_y ( u_sec_tree_2 Y ) ( u_sec_flop CLK ) ;
- clk_sec ( u_sec_mux Y ) ( u_sec_tree_0 A ) ;
- data_in ( PIN data_in ) ( u_core_near D ) ;
- near_q ( u_core_near QN ) ( u_dev_flop D ) ( u_sec_flop D ) ;
- dev_q ( u_dev_flop QN ) ( u_core_far D ) ;
- sec_q ( u_sec_flop QN ) ( u_out_buf A ) ;
- data_out ( u_out_buf Y ) ( PIN data_out ) ;
END NETS
END DESIGN
