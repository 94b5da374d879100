# Placed block with known floorplan faults, for the floorplan check's own test.
# Faults: the tag SRAM is turned (E), a row runs through the SRAM's halo,
# tlp_rx_data[0] lies west of tlp_tx_valid, tlp_tx_data[1] lies west of
# tlp_tx_data[0], axil_awvalid sits on the north edge, there are no soft
# blockages, only one scan chain is stitched, and a plain flop is left over.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holbeach_atc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202160 102160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 50040 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 100810 FS DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_core/u_tag fakeram_256x64 + FIXED ( 1080 1080 ) E ;
    - u_core/u_data fakeram_256x64 + FIXED ( 40000 1080 ) N ;
    - u_core/q_reg SDFHx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - u_core/r_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 60000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 61000 60000 ) N ;
END COMPONENTS
PINS 8 ;
    - tlp_tx_valid + NET tlp_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 102118 ) N ;
    - tlp_tx_data[0] + NET tlp_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 21000 102125 ) N ;
    - tlp_tx_data[1] + NET tlp_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20500 102118 ) N ;
    - tlp_rx_data[0] + NET tlp_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 102118 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 102118 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 49000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -272 ) ( 272 272 )
        + FIXED ( 5000 5000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core/q_reg SI ) + USE SIGNAL ;
    - q ( u_core/q_reg QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
