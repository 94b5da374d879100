/^spare_g02_nand2_1,/s/NAND2x1_ASAP7_75t_L/NAND2x2_ASAP7_75t_L/
/^spare_c3_/d
