# A channel flop left off the scan chains
/^spare_c2_sdf_1,/s/^\(\([^,]*,\)\{8\}\)[^,]*,[^,]*,/\1,,/
