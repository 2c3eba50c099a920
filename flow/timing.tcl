source $::env(PROJECT_DIR)/flow/open.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $stage
set tree [expr {$stage ni {global_place place scan}}]
set ::clock_tree_built $tree
read_sdc $project/constraints/$design.$mode.sdc
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift scan_en is left free and the gated registers are timed too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]
set report $build/reports/[expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "timing.$mode"}]

# PARASITICS
# Routed stages read the SPEF that their extraction wrote (the extract and
# final stages), as the ECO round and the sign-off do. Extracted in this
# session instead, lane-10's clock arrivals read up to 28 ps apart from the
# SPEF's and its FF hold 21.6 ps worse (review J8). The others are
# estimated from placement with the clock wires on their own layer.
if {$stage in {route final}} {
  set spef $build/$stage.spef
  if {![file exists $spef]} {
    error "timing: $spef is missing; the $stage stage's extraction writes it"
  }
  read_spef $spef
} else {
  if {$tree} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}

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
puts $summary "stage $stage, mode $mode, corner $corner"
puts $summary [format "%-10s %-28s %-28s" clock "setup WNS TNS failing (ps)" "hold WNS TNS failing (ps)"]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  puts $summary [format "%-10s %-28s %-28s" $name [group_slack $name max] [group_slack $name min]]
}

# PIN WINDOWS
# Worst setup and hold slack of the lane groups at their pins.
proc pin_window {paths} {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths {*}$paths -path_delay $side] 0]
    lappend slacks [expr {$path eq "" ? "-" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
  }
  return $slacks
}

if {$mode eq "func" && [info exists captured_data]} {
  lassign [pin_window [list -from [get_ports $captured_data]]] setup hold
  puts $summary [format "%-10s setup %s, hold %s (ps)" receive $setup $hold]
  lassign [pin_window [list -to [get_ports $forwarded_data]]] setup hold
  puts $summary [format "%-10s setup %s, hold %s (ps)" transmit $setup $hold]
}

# CLOCK TREES
# Insertion from the clock port to every register clock pin, rising edge.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return "-"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [format "%.1f %.1f %.1f %d" $low $high [expr {$high - $low}] [llength $arrivals]]
}

if {$tree} {
  sta::find_timing_cmd 0
  puts $summary [format "%-10s %-34s" clock "insertion min max skew sinks (ps)"]
  foreach clock [get_clocks *] {
    if {[get_property $clock is_generated]} {
      continue
    }
    puts $summary [format "%-10s %-34s" [get_full_name $clock] \
      [spread [all_registers -clock $clock -clock_pins]]]
  }
  if {$mode eq "func" && [info exists forwarded_data]} {
    set launch {}
    foreach port [get_ports $forwarded_data] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      # At the top the groups leave the partitions, which time them.
      if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
        lappend launch [get_pins [$driver getName]/CLK]
      }
    }
    puts $summary [format "%-10s %-34s" launch [spread $launch]]
  }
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
