source $::env(PROJECT_DIR)/flow/open.tcl
open_stage scan
read_sdc $project/constraints/$design.func.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# NETS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# TEST CLOCK MUXES
# A test clock mux takes its test input from a clock port that also has a
# tree of its own. Left on that tree, the builder delays the mux input to the
# mean arrival of the port's registers, and in shift the tree behind the mux
# then comes a whole tree late. The test inputs are taken off before the tree
# is built and hang on the port itself afterwards.
set test_inputs {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] ||
        [[$load getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[llength [net_loads $net]] > 1} {
      lappend test_inputs [list $load $net]
      $load disconnect
    }
  }
}
puts "clock: [llength $test_inputs] test clock mux inputs off the tree"

# TREE
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# carries the trunks (19 ohm/um), and makes the builder stack buffers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
foreach entry $test_inputs {
  lassign $entry load net
  $load connect $net
}
detailed_placement

set ::clock_tree_built 1
read_sdc $project/constraints/$design.func.sdc
estimate_parasitics -placement

# PIN WINDOWS
# Both lane groups are timed at the pins against a window. The same delay
# cells go in front of every load of the group, so that the window is
# centred and the pins keep their spread. Each step takes the largest cell
# that does not overshoot the centre by more than the tolerance, placed at
# its load and legalized before the window is read again.
proc window {paths} {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths {*}$paths -path_delay $side] 0]
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}

# Delay before each load pin until setup and hold slack agree. A positive
# sign moves the loads' arrival later (a forwarded clock), a negative one the
# data (a captured input).
proc centre_window {name paths loads sign} {
  global forward_delay_cells forward_tolerance
  lassign [window $paths] setup hold
  puts [format "window: %s before, setup %.1f ps, hold %.1f ps" $name $setup $hold]
  set count 0
  while {$sign * ($hold - $setup) / 2 > $forward_tolerance} {
    set gap [expr {$sign * ($hold - $setup) / 2}]
    set placed {}
    foreach cell $forward_delay_cells {
      if {![llength $placed]} {
        foreach load $loads {
          set index [llength $placed]
          set origin [[[[ord::get_db_block] findITerm $load] getInst] getLocation]
          insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
            -location [lmap value $origin {expr {$value / 1000.0}}] \
            -buffer_name ${name}_delay_${count}_$index -net_name ${name}_delay_${count}_${index}_y
          lappend placed [[net_driver [[[ord::get_db_block] findITerm $load] getNet]] getInst]
        }
      } else {
        foreach inst $placed {
          $inst swapMaster [[ord::get_db] findMaster $cell]
        }
      }
      detailed_placement
      estimate_parasitics -placement
      lassign [window $paths] setup hold
      if {$sign * ($hold - $setup) / 2 > -$forward_tolerance} {
        break
      }
    }
    if {$sign * ($hold - $setup) / 2 < -$gap} {
      foreach inst $placed {
        remove_cell $inst
      }
      estimate_parasitics -placement
      lassign [window $paths] setup hold
      break
    }
    puts "window: $name gets [[[lindex $placed 0] getMaster] getName]"
    incr count
  }
  puts [format "window: %s after %d delay cells, setup %.1f ps, hold %.1f ps" $name $count $setup $hold]
}

proc remove_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The forwarded clock leaves through an inverter and the port buffer that
# every data pin of its group has, while the data adds the launch flop's
# clock-to-output and an inverter. Its delay cells stand between the inverter
# and the port buffer.
set port_buffer [[net_driver [[$block findBTerm $forwarded_clock] getNet]] getInst]
centre_window $forwarded_clock [list -to [get_ports $forwarded_data]] \
  [list [$port_buffer getName]/A] 1

# Each captured input gets its delay cells between its port buffer and its
# capture register, matched to the tree in front of the register.
set capture_pins {}
foreach port [get_ports $captured_data] {
  set buffer [[lindex [net_loads [[$block findBTerm [get_full_name $port]] getNet]] 0] getInst]
  foreach load [net_loads [[$buffer findITerm Y] getNet]] {
    lappend capture_pins [$load getName /]
  }
}
centre_window [string trimright [lindex $captured_data 0] *] [list -from [get_ports $captured_data]] $capture_pins -1

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect

save_stage clock_tree
