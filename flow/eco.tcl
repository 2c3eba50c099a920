source $::env(PROJECT_DIR)/flow/open.tcl
open_stage $::env(FROM)
set block [ord::get_db_block]
set mode $eco_mode

# A level routed only for its first figures passes on unchanged. The
# session ends here: a script that openroad runs cannot return at its top
# (top-21's round stopped on that error after saving).
if {$mode eq "none"} {
  save_stage $::env(TO)
  exit
}
set ::clock_tree_built 1
read_sdc $project/constraints/$design.$mode.sdc
# As in the repair after the tree, scan_en is left free in shift so that the
# gated registers are timed and its own tree is seen.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {[info exists forwarded_data]} {
  set_false_path -to [get_ports $forwarded_data]
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
foreach corner $corners {
  read_spef -corner [string tolower $corner] $build/$::env(FROM).spef
}
report_worst_slack -min
report_tns -min

# REPAIR
# The lane groups keep the do-not-touch mark that they got after the tree.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
# Only new and resized cells may move, so that the routing of the rest stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [lrange [dict get $placed $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, $rewired nets to reroute"

# ROUTE
utl::teeFileBegin $build/reports/eco_global_route.rpt
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -verbose
utl::teeFileEnd
source $project/flow/eco_route.tcl
