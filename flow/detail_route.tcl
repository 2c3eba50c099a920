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

# The database is saved before it is judged: top-10's first pass ran 1 h 51 min
# and was lost to this check. A level routed with overflow for its first
# figures (route_with_overflow) keeps its unrouted nets, named in a report;
# any other level stops on them.
save_stage route
if {![info exists route_with_overflow]} {
  set route_with_overflow 0
}
if {![design_is_routed -verbose]} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set channel [open $build/reports/route_unrouted.rpt w]
  puts $channel "[llength $unrouted] nets with two or more pins and no wire"
  puts $channel [join $unrouted \n]
  close $channel
  if {!$route_with_overflow} {
    file delete $build/route.odb
    error "detailed route: nets are left unrouted ($build/reports/route_unrouted.rpt)"
  }
  puts "detailed route: [llength $unrouted] nets without a wire, kept for the first figures"
}
