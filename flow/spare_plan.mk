# Spare cell plan of release 2.2, read by the layout settings and the checks

# Group mix: kind:cell:count:tie. The kit has no 2:1 mux, so a fix that needs
# one takes the AO22 and an inverter.
export SPARE_GROUP_MIX = nand2:NAND2x1_ASAP7_75t_L:2:hi nor2:NOR2x1_ASAP7_75t_L:2:lo \
  aoi22:AOI22x1_ASAP7_75t_L:1:lo oai22:OAI22x1_ASAP7_75t_L:1:hi xor2:XOR2x2_ASAP7_75t_L:1:lo \
  ao22:AO22x1_ASAP7_75t_L:1:lo inv1:INVx1_ASAP7_75t_L:2:lo inv4:INVx4_ASAP7_75t_L:1:lo \
  buf:BUFx2_ASAP7_75t_L:1:lo sdf:SDFHx1_ASAP7_75t_R:2:lo
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L

# Grid
export SPARE_PITCH = 10.8
export SPARE_EDGE_KEEP = 5.0
export SPARE_BAND_KEEP = 2.0
export SPARE_CLOCK_REACH = 10.8
# A group's second clock needs one of its registers this much inside the
# reach once the cells are spread again (post_global_place_spares.tcl)
export SPARE_CLOCK_MARGIN = 2.0
# The macros' halos are 2 um
export SPARE_MACRO_KEEP = 2.0

# Figures of the own checks
# At least 1% of the layout's cells and of its cell area are spares. From
# any row, the nearest group lies within one pitch north of the SRAM band,
# and within 34 um in a channel, whose one group sits half way up. The cells
# outside the inventory stay within release 2.0's cell area (12,855.2 um2)
# grown by release 2.3's synthesized area over release 2.2's (17,292.0
# against 16,104.9 in synthesis's own figure, 1.0737).
export SPARE_MIN_SHARE = 0.01
export SPARE_MAX_DISTANCE = 34
export SPARE_AREA_OUTSIDE_MAX = 13802.7
