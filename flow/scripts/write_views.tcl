# Hand-off views of the signed-off layout: abstract LEF, and one timing
# model for the corner that the session's libraries give

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name holbeach_atc_$::env(VIEW_CORNER) $::env(VIEW_LIB)
