# The placed block with known floorplan faults, its rows cut to a core of
# 64.8 x 34.993 um, so that its two SRAMs alone fill more than 60% of it
s/ DO 3700 BY 1 / DO 1200 BY 1 /
s/^ROW ROW_1 asap7sc7p5t 1080 50040 /ROW ROW_1 asap7sc7p5t 1080 18576 /
s/^ROW ROW_2 asap7sc7p5t 1080 100810 /ROW ROW_2 asap7sc7p5t 1080 36072 /
