source $::env(PROJECT_DIR)/flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_stage $stage

# The views are written without the SDC's port drivers, which would count a
# driver's delay into every arc of the model.
set ::timing_model 1
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $project/constraints/$design.func.sdc

# tx_fclk leaves the model as an output timed from tx_clk, so that the top can
# create its forwarded clock through the partition.
delete_generated_clock [get_clocks tx_fclk]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# The routed lane is extracted, a placed one estimated.
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The LEF is written once, with the slow view.
set view ${design}_[string tolower $corner]
file mkdir $build/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
write_timing_model -library_name $view -cell_name $design $build/views/$view.lib
