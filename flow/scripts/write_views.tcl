# Hand-off views of the signed-off layout at one corner

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Port timing rests on sign-off's extraction of this corner, so a missing
# file must stop the session rather than leave the flow's own parasitics.
if {![file exists $::env(VIEW_SPEF)]} {
  error "no parasitics at $::env(VIEW_SPEF)"
}
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
