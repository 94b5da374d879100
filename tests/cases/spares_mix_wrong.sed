# A NAND2 of the wrong drive, a high tie cut from its net and channel group
# c3 under another name
/^ *- spare_g02_nand2_1 /s/NAND2x1_ASAP7_75t_L/NAND2x2_ASAP7_75t_L/
s/ ( spare_g04_tiehi H )//
s/spare_c3_/eco_c3_/g
