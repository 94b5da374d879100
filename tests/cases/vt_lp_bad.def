VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_lp_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u2 NAND2xp5_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - u4 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u5 SDFHx1_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
    - u6 AO32x1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - u7 BUFx4_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - u8 BUFx12_ASAP7_75t_SL + PLACED ( 0 2160 ) N ;
    - u9 INVx2_ASAP7_75t_SL + PLACED ( 0 2430 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - TAPCELL_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 2970 ) N ;
END COMPONENTS
END DESIGN
