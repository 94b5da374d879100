# A high-tie input moved to its group's low tie, one to another group's tie
# and one to a live net
s/ ( spare_g00_nand2_0 A )//
s/^\( *- spare_g00_lo \)/\1( spare_g00_nand2_0 A ) /
s/ ( spare_c1_xor2_0 B )//
s/^\( *- spare_g01_lo \)/\1( spare_c1_xor2_0 B ) /
s/ ( spare_g02_inv1_0 A )//
s/^\( *- scan_en ( PIN scan_en )\)/\1 ( spare_g02_inv1_0 A )/
