source $::env(PROJECT_DIR)/flow/open.tcl
open_stage pdn
read_sdc $project/constraints/$design.func.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# The placer's routing estimate, where a level takes it from the global
# router, sees the same derated layers as global routing.
if {![info exists routability_options]} {
  set routability_options {}
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# At the top's size timing-driven placement repairs for an hour, so there the
# repair is left to placement proper.
if {$timing_driven} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density -routability_driven {*}$routability_options
}

# Timing-driven placement adds buffers, which need their supplies.
global_connect

save_stage global_place
