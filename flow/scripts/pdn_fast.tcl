# Power grid of the speed grade

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The chip's M8 straps cross the M7 straps, which carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand 10.8 um apart, against 5.4 um in release 1.0. With the
# grade's denser repair, the last global-route overflow lay where a strap
# column's via stacks cross the miss table's register block, and half the
# columns take that away. Static drop was 1.18 to 1.84% in the grade's
# runs, against 1.06% in release 1.0 (limit 3%).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Each M5 strap stacks vias down to the M2 rail of every row. Off the tracks
# and at full width, the stacks' M3 and M4 pads blocked more tracks than they
# need, and the horizontal layers overflowed along the straps in the request
# table's logic (runs record of global-route overflow). The pads sit on the
# tracks at minimum width.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4} -min_width_layers {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the kit's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM and register file grid
# M5 straps cross each macro's M4 supply pins and meet the core grid's M6.
# The grid's halo stays inside the rows' halo, so that the core straps still
# reach the first rail beside each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
