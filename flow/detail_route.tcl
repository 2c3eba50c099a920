source $::env(PROJECT_DIR)/flow/open.tcl
open_stage global_route
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# ROUTE
if {![info exists route_iterations]} {
  set route_iterations 64
}
# The guides of global routing are kept in the database.
if {![grt::have_routes]} {
  error "detailed route: the database has no global route"
}
detailed_route \
  -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/antennas.rpt
if {![design_is_routed]} {
  error "detailed route: nets are left unrouted"
}

save_stage route
