# Global routing resources
# M2 and M3 carry the cell pin escapes and the north pin fan-out, so they keep
# more in reserve than the upper layers. Set here rather than at the floorplan,
# because the placer would read them as cell inflation.

# Repair settings of the tools, where the make include names a file of them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
