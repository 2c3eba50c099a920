set check flat_timing
set mode $::env(MODE)
source [file dirname [info script]]/flat_design.tcl
set out $root/build/own/flat_timing
file mkdir $out
set name $mode.$corner

# CONSTRAINTS
# The top's SDC of the mode, as after the tree. A dry run without parasitics
# keeps ideal clocks, since its netlists may have no tree.
if {!$dry_run} {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/bursa_map.$mode.sdc

# The partitions' inner constraints.
source $root/scripts/signoff/flat_lanes.tcl

# SLACK
proc slack_of {side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack >= 0} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    set worst [worst_slack -$side]
  }
  return [list $worst $total $failing]
}

lassign [slack_of max] setup setup_total setup_failing
lassign [slack_of min] hold hold_total hold_failing
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
check_setup -verbose > $out/$name.check.rpt

set figures [format "%s %s: setup %.1f ps (%d failing, TNS %.1f), hold %.1f ps (%d failing, TNS %.1f)%s" \
  $mode $corner $setup $setup_failing $setup_total $hold $hold_failing $hold_total \
  [expr {$dry_run ? ", dry run without parasitics" : ""}]]
set verdict [expr {$setup_failing || $hold_failing || $dry_run ? "FAIL" : "PASS"}]
set stream [open $out/$name.txt w]
puts $stream "$verdict $check: $figures"
close $stream
puts "$verdict $check: $figures"
exit [expr {$verdict ne "PASS"}]
