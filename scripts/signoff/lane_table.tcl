set check lane_table
set mode func
set root [file normalize [file dirname [info script]]/../..]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "flat"}]
set out $root/build/own/lane_table
file mkdir $out
set table $out/$::env(CORNER).tsv
file delete -force $table

# DESIGN
# At sign-off the flat hierarchy: the routed netlists with their parasitics.
# Before routing (SOURCE=top, in openroad) the top's stage database stands in,
# with the partitions as their timing views and parasitics from placement.
if {$source eq "flat"} {
  source $root/scripts/signoff/flat_design.tcl
  if {!$dry_run} {
    set ::clock_tree_built 1
  }
  read_sdc $root/constraints/bursa_map.func.sdc
  source $root/scripts/signoff/flat_lanes.tcl
  set lane_names $lanes
} else {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
  set ::env(DESIGN) bursa_map
  set ::env(PROJECT_DIR) $root
  set ::env(BUILD_DIR) $root/build/bursa_map
  if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }
  if {![file exists $::env(BUILD_DIR)/$stage.odb]} {
    puts "FAIL $check: cannot run, no $::env(BUILD_DIR)/$stage.odb"
    exit 1
  }
  source $root/flow/open.tcl
  open_stage $stage
  read_sdc $root/constraints/bursa_map.func.sdc
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
  estimate_parasitics -placement
  set lane_names {}
  foreach inst [get_cells u_lane*] {
    lappend lane_names [get_full_name $inst]
  }
}

# WINDOWS
# The worst path of each lane's receive pins (setup and hold against the
# window of the input delays) and of its transmit pins (against falling
# tx_fclk and the output delays), in ps.
proc worst {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

set stream [open $table.part w]
# A flat run without parasitics is marked as a dry run.
if {$source eq "flat" && $dry_run} {
  set source dry
}
puts $stream "# $source $::env(CORNER)"
foreach lane_name $lane_names {
  if {![regexp {(\d+)$} $lane_name -> lane]} {
    continue
  }
  set receive [get_ports rx_data$lane\[*\]]
  set transmit [get_ports tx_data$lane\[*\]]
  set figures [list $lane [llength $receive] \
    [worst max -from $receive] [worst min -from $receive] \
    [llength $transmit] [worst max -to $transmit] [worst min -to $transmit]]
  if {"" in $figures} {
    puts "FAIL $check: lane $lane has a pin group without a timed path at $::env(CORNER)"
    exit 1
  }
  puts $stream [join $figures "\t"]
}
close $stream
file rename -force $table.part $table
puts "$check: $::env(CORNER) written to $table"
