source $::env(PROJECT_DIR)/flow/open.tcl
set mode $::env(MODE)
open_stage $::env(FROM)
set ::clock_tree_built 1
read_sdc $project/constraints/$design.$mode.sdc
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift the gated registers would go unrepaired. scan_en is left free here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# LANE GROUPS
# The launch flops, their output inverters, the port buffers and the
# forwarded clock's own cells were matched at the clock tree stage, as were
# the delay cells of the captured inputs. Repair must not resize them, since
# it would see the transmit window with the clock latencies of two corners
# mixed.
if {[info exists forwarded_clock]} {
  set kept 0
  foreach port [concat [get_ports $forwarded_clock] [get_ports $forwarded_data]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      $driver setDoNotTouch 1
      incr kept
      # The forwarded clock stops at its inverter, the data at its flop.
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] ||
          ([string match INV* $master] && [get_full_name $port] eq $forwarded_clock)} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  # The delay cells of both groups stay too.
  foreach inst [$block getInsts] {
    if {[string match *_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "repair: $kept cells of the lane groups kept as they are"
}
if {[info exists forwarded_data]} {
  set_false_path -to [get_ports $forwarded_data]
}

# SHIFT HOLD GUARD
# The shift repair sees the shift constraints alone, where every function
# path has nine periods of setup slack, and its hold buffers (up to three
# delay cells of 105 to 130 ps at SS on one framer input of top-20) took
# 371.7 ps from the function's setup after global routing (review J26).
# OpenSTA's modes could hold both at once, but it crashes on the port
# budgets' reference pins with two modes loaded. So the function repair
# lists what lies within shift_hold_guard of a function setup miss, and the
# shift repair leaves it alone:
# - the endpoints, whose hold this session does not check (the SDC and the
#   sign-off still do, and the timing reports show any shift hold left);
# - the nets whose every load is such a pin. Repair delays only the loads
#   that need it, but a net with one load, such as a framer input's port
#   net, delays everything behind it: on top-21 the endpoints alone were
#   guarded, and a buffer on that net for one endpoint outside the list
#   delayed the listed ones behind the same port.
proc guard_file {} {
  global build
  return $build/reports/shift_hold_guard.txt
}
set guarded_nets {}
if {$mode eq "shift" && [info exists shift_hold_guard]} {
  if {![file exists [guard_file]]} {
    error "repair: [guard_file] is missing; the function repair writes it"
  }
  set channel [open [guard_file]]
  set endpoints {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name
    if {$kind eq "endpoint"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "repair: guarded endpoint $name is not in the design"
      }
      lappend endpoints $pin
    } elseif {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "repair: guarded net $name is not in the design"
      }
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend guarded_nets $net
      }
    } else {
      error "repair: unreadable line in [guard_file]: $line"
    }
  }
  close $channel
  if {[llength $endpoints]} {
    set_false_path -hold -to $endpoints
  }
  puts "repair: shift hold left alone at [llength $endpoints] endpoints and [llength $guarded_nets] nets within $shift_hold_guard ps of a function setup miss"
}

# REPAIR
# Setup at SS, hold at SS and FF, each with a margin. In shift only hold is
# repaired, for the paths that cross between trees. The top splits the
# steps over sessions (STEPS), so that setup and each corner's hold are
# repaired alone before a last hold pass with both corners loaded. Top-24's
# single session of setup and hold at both corners took 14,664 hold buffers.
if {[info exists ::env(STEPS)]} {
  set steps $::env(STEPS)
} else {
  set steps {design setup hold guard}
}
if {$mode eq "func" && "design" in $steps} {
  repair_design
}
if {$mode eq "func" && "setup" in $steps} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# Function holds scan_en at 0, so only shift sees its slew. Its tree is
# repaired here, with a margin for the routed wires.
if {$mode eq "shift" && "design" in $steps} {
  repair_design -slew_margin $slew_margin
}

# The delay cells, barred elsewhere for their weak drive, take a third of
# the hold buffers' count on the scan hops.
if {"hold" in $steps} {
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin $hold_margin
}

# The guarded nets are free again for the stages after.
foreach net $guarded_nets {
  $net setDoNotTouch 0
}

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

if {$mode eq "func" && "guard" in $steps && [info exists shift_hold_guard]} {
  proc critical {pin_name} {
    global shift_hold_guard
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "repair: no timing pin for $pin_name"
    }
    set slack [get_property $pin slack_max]
    return [expr {$slack ne "INF" && $slack < $shift_hold_guard}]
  }
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $shift_hold_guard \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    lappend lines [list endpoint [get_full_name [[$path_end path] pin]]]
  }
  set lines [lsort -unique $lines]
  set endpoint_count [llength $lines]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    set all 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {![critical "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
          set all 0
          break
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {$all && [$bterm getIoType] eq "OUTPUT"} {
        incr loads
        set all [critical [$bterm getName]]
      }
    }
    if {$loads && $all} {
      lappend lines [list net [$net getName]]
    }
  }
  set channel [open [guard_file] w]
  puts $channel [join $lines \n]
  close $channel
  puts "repair: $endpoint_count endpoints and [expr {[llength $lines] - $endpoint_count}] nets within $shift_hold_guard ps of a function setup miss, listed for the shift repair"
}

save_stage $::env(TO)
