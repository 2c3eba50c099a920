source $::env(PROJECT_DIR)/flow/open.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $stage
read_sdc $project/constraints/$design.$mode.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set report $build/reports/timing.$mode

# SLACK BY CLOCK
proc group_slack {clock side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format "%.1f %.1f %d" [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

set summary [open $report.txt w]
puts $summary "stage $stage, mode $mode, corner SS"
puts $summary [format "%-10s %-28s %-28s" clock "setup WNS TNS failing (ps)" "hold WNS TNS failing (ps)"]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  puts $summary [format "%-10s %-28s %-28s" $name [group_slack $name max] [group_slack $name min]]
}

# CELLS
set cells 0
set slvt 0
set flops 0
set scan 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match SDFH* $name]} {
    incr scan
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary [format "cells %d, flops %d (scan %d), SLVT %.1f%%, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $flops $scan [expr {100.0 * $slvt / $cells}] $area $core_area [expr {100 * $area / $core_area}]]
close $summary

# DETAIL
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report.hold.rpt
check_setup -verbose > $report.check.rpt
report_cell_usage -file $report.cells.rpt
