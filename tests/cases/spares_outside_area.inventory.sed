/^spare_g[0-9][0-9]_/d
