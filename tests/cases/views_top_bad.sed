# A model written before tlp_rx_valid was renamed
s/pin("tlp_rx_valid")/pin("tlp_rx_valid_in")/
