/^spare_g01_xor2_0,/d
