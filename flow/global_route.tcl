source $::env(PROJECT_DIR)/flow/open.tcl
open_stage cts
set ::clock_tree_built 1
read_sdc $project/constraints/$design.func.sdc
set block [ord::get_db_block]

# A level whose placement is known to overflow can still be routed for its
# figures, and can leave timing repair to the tree stage.
foreach {name value} {route_with_overflow 0 global_route_repair 1 global_route_hold_repair 1 global_route_rounds 50 clock_rules 1} {
  if {![info exists $name]} {
    set $name $value
  }
}

# LAYERS
# Signals use M2 to the top layer, clock trunks M4 and above.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DIE MARGINS
# A side of the die with no pins keeps signal wires out of its margin, so
# that a partition's abstract ends at its core. The top's grid cannot repair
# the rails above a row of partitions whose obstructions reach into the
# margins between them. The blockages are taken off again in the final stage.
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_sides {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {dict set pin_sides west 1}
      if {[$box xMax] >= [$die xMax]} {dict set pin_sides east 1}
      if {[$box yMin] <= [$die yMin]} {dict set pin_sides south 1}
      if {[$box yMax] >= [$die yMax]} {dict set pin_sides north 1}
    }
  }
}
set margins [dict create \
  west [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
  east [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
  south [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
  north [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]]]
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_layer] getRoutingLevel]
set highest [[$tech findLayer $max_layer] getRoutingLevel]
dict for {side box} $margins {
  if {[dict exists $pin_sides $side]} {
    continue
  }
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
  puts "global route: no signal wires in the $side margin"
}

# CLOCK RULES
# Where the tree's wide spacing rule meets overflow, the router drops it net
# by net and routes again, one set of rounds each time. A level that
# overflows anyway has the rules taken off first.
if {!$clock_rules} {
  set plain 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "global route: $plain clock nets without their spacing rule"
}

# ROUTE
# Overflow is reported, not stopped on, so that the congestion map and the
# database stay for reading. The stage fails on it at the end unless the
# level is routed with overflow.
file mkdir $build/reports
file delete $build/reports/congestion.rpt
utl::teeFileBegin $build/reports/global_route.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $global_route_rounds
utl::teeFileEnd
estimate_parasitics -global_routing

# REPAIR
# The forwarded group is left out as in the repair after the tree: with two
# corners loaded its window reads wrong.
if {[info exists forwarded_data]} {
  set_false_path -to [get_ports $forwarded_data]
}
if {$global_route_repair} {
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {$global_route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
  }
  global_route -start_incremental
  detailed_placement
  utl::teeFileAppendBegin $build/reports/global_route.rpt
  global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt -allow_congestion \
    -verbose
  utl::teeFileEnd
  estimate_parasitics -global_routing
}
check_placement
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# OVERFLOW
# The router writes its congestion markers only where a layer overflows.
set overflow 0
if {[file exists $build/reports/congestion.rpt]} {
  set overflow [llength [regexp -all -inline {violation} [read [open $build/reports/congestion.rpt]]]]
}
if {$overflow && !$route_with_overflow} {
  save_stage global_route_overflow
  error "global route: $overflow congested places, see reports/congestion.rpt"
}
if {$overflow} {
  puts "global route: $overflow congested places kept for detailed routing, see reports/congestion.rpt"
}
save_stage global_route
