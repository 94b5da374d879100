# An inventory that no longer matches the layout
/^spare_g00_buf_0,/s/^\(\([^,]*,\)\{4\}\)[^,]*,/\10.000,/
/^spare_c0_inv4_0,/d
