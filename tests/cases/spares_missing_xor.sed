# Group g01's XOR2 placed under a name outside the convention
s/spare_g01_xor2_0/g01_xor2/g
