# A line cut short
/^spare_c1_buf_0,/s/,[^,]*,[^,]*$//
