# Outline 30 um too wide, no obstruction on M3, two north bits swapped, a west pin on M2, VDD on M8
s/^  SIZE \([0-9]*\)\.\([0-9]*\) BY/  SIZE 291.\2 BY/
/^    LAYER M3 ;$/,/^     RECT/d
s/tlp_tx_data\[0\]/tlp_tx_data[swap]/g
s/tlp_tx_data\[1\]/tlp_tx_data[0]/g
s/tlp_tx_data\[swap\]/tlp_tx_data[1]/g
/PIN axil_awvalid$/,/END axil_awvalid$/s/LAYER M[0-9]/LAYER M2/
/PIN VDD$/,/END VDD$/s/LAYER M7/LAYER M8/
