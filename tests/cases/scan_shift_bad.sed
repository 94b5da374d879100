# Tie the scan input of the first scan flop in the netlist low, which cuts
# its chain in two
0,/\.SI([^)]*)/s//.SI(1'b0)/
