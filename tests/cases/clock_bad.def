VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
- u_root BUFx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- u_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- u_delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- u_delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_delay_4 HB4xp67_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- u_delay_5 HB4xp67_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
- u_core_early DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 2160 ) N ;
- u_core_late DFFHQNx1_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
- u_clock_reset/u_dev_divider/u_divider_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 3240 ) N ;
- u_clock_reset/u_sec_divider/u_divider_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 4320 ) N ;
- u_dev_buf BUFx4_ASAP7_75t_SL + PLACED ( 4000 3240 ) N ;
- u_sec_buf BUFx4_ASAP7_75t_SL + PLACED ( 4000 4320 ) N ;
- u_dev_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 6000 3240 ) N ;
- u_sec_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 6000 4320 ) N ;
- u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 9000 4320 ) N ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1080 ) E ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2160 ) E ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 4320 ) W ;
END PINS
NETS 18 ;
- clk_core ( PIN clk_core ) ( u_root A ) ;
- clk_root ( u_root Y ) ( u_delay_0 A ) ( u_core_early CLK ) ( u_clock_reset/u_dev_divider/u_divider_reg CLK ) ( u_clock_reset/u_sec_divider/u_divider_reg CLK ) ;
- delay_0 ( u_delay_0 Y ) ( u_delay_1 A ) ;
- delay_1 ( u_delay_1 Y ) ( u_delay_2 A ) ;
- delay_2 ( u_delay_2 Y ) ( u_delay_3 A ) ;
- delay_3 ( u_delay_3 Y ) ( u_delay_4 A ) ;
- delay_4 ( u_delay_4 Y ) ( u_delay_5 A ) ;
- clk_late ( u_delay_5 Y ) ( u_core_late CLK ) ;
- data_in ( PIN data_in ) ( u_core_early D ) ;
- core_early_q ( u_core_early QN ) ( u_dev_flop D ) ;
- dev_divided ( u_clock_reset/u_dev_divider/u_divider_reg QN ) ( u_clock_reset/u_dev_divider/u_divider_reg D ) ( u_dev_buf A ) ;
- sec_divided ( u_clock_reset/u_sec_divider/u_divider_reg QN ) ( u_clock_reset/u_sec_divider/u_divider_reg D ) ( u_sec_buf A ) ;
- clk_dev ( u_dev_buf Y ) ( u_dev_flop CLK ) ;
- clk_sec ( u_sec_buf Y ) ( u_sec_flop CLK ) ;
- dev_q ( u_dev_flop QN ) ( u_core_late D ) ;
- core_late_q ( u_core_late QN ) ( u_sec_flop D ) ;
- sec_q ( u_sec_flop QN ) ( u_out_buf A ) ;
- data_out ( u_out_buf Y ) ( PIN data_out ) ;
END NETS
END DESIGN
