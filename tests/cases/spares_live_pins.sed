# A spare gate output on a live net, a flop's data on the high tie and a
# flop's scan enable on the low tie
s/ ( spare_g03_nor2_1 Y )//
s/^\( *- scan_en ( PIN scan_en )\)/\1 ( spare_g03_nor2_1 Y )/
s/ ( spare_c2_sdf_0 D )//
s/^\( *- spare_c2_hi \)/\1( spare_c2_sdf_0 D ) /
s/ ( spare_c1_sdf_0 SE )//
s/^\( *- spare_c1_lo \)/\1( spare_c1_sdf_0 SE ) /
