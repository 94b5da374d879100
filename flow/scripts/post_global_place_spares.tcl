# After global placement: spare groups, then the scan chains through them

source [file join [file dirname [info script]] spares.tcl]

# The groups land on cells that the placer had already spread, and
# legalizing pushed those cells into the rows beside the groups, where global
# route then came a track short (release 2.3's first layouts, beside three
# groups). The placer spreads them again around the groups, which are firm,
# with timing in view as in its first pass.
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
