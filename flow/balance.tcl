source $::env(PROJECT_DIR)/flow/open.tcl
open_stage clock_tree
set ::clock_tree_built 1
read_sdc $project/constraints/$design.func.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# CLOCK NETWORK
# Every net of the balanced clock, from its port down, with the sinks that
# each one reaches. A net above a partition pin or a clock mux is never
# delayed, since the partitions' chains were matched when the tree was built.
proc is_clock_cell {master} {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc walk_tree {net} {
  global children sinks held
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_cell $master] && [[$iterm getMTerm] getName] ne "ENA"} {
      set output [clock_output $inst]
      if {$output ne "NULL"} {
        dict lappend children [$net getName] $output
        lappend below {*}[walk_tree $output]
        if {[dict exists $held [$output getName]]} {
          dict set held [$net getName] 1
        }
      }
    } elseif {([$master isSequential] || [$master isBlock]) &&
              [lsearch -exact $::block_views [$master getName]] < 0} {
      lappend below [$iterm getName /]
      if {[lsearch -exact $::macro_masters [$master getName]] >= 0} {
        dict set ::advanced [$iterm getName /] $::memory_clock_advance
      }
    } else {
      dict set held [$net getName] 1
    }
  }
  dict set sinks [$net getName] $below
  return $below
}

# Names with brackets are looked up whole, since get_pins reads them as
# patterns.
proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "balance: no pin $name"
  }
  return $pin
}

proc sink_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta_pin $pin] vertices] 0] rise max]
  return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}

proc measure {root} {
  global children sinks held arrivals
  set children {}
  set sinks {}
  set held {}
  walk_tree $root
  sta::find_timing_cmd 0
  set arrivals {}
  foreach pin [dict get $sinks [$root getName]] {
    set arrival [sink_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals $pin $arrival
    }
  }
}

proc spread {label} {
  global arrivals
  set values [lsort -real [dict values $arrivals]]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "balance: %s, %d sinks, %.1f to %.1f ps, mean %.1f, 1%% %.1f, 5%% %.1f, 50%% %.1f, 95%% %.1f, 99%% %.1f" \
    $label $count [lindex $values 0] [lindex $values end] $mean \
    [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 5 / 100}]] \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 95 / 100}]] \
    [lindex $values [expr {$count * 99 / 100}]]]
  return $values
}

# DELAY INSERTION
# Each net takes the delay that its earliest-to-target sink still lacks after
# the nets above it, as a chain of buffers between its driver and its loads.
# A sink later than the target is left as it is. A memory's clock pin aims
# memory_clock_advance before the target, as its feed did.
set advanced {}
proc lacking {net above} {
  global sinks held arrivals target advanced
  if {[dict exists $held [$net getName]]} {
    return 0.0
  }
  set least 1e9
  foreach pin [dict get $sinks [$net getName]] {
    if {[dict exists $arrivals $pin]} {
      set goal $target
      if {[dict exists $advanced $pin]} {
        set goal [expr {$target - [dict get $advanced $pin]}]
      }
      set least [expr {min($least, $goal - [dict get $arrivals $pin])}]
    }
  }
  return [expr {$least - $above}]
}

proc pad_net {net above} {
  global children balance_cell balance_step inserted
  set gap [lacking $net $above]
  set count [expr {$gap > 0 ? int(floor($gap / $balance_step)) : 0}]
  if {$count > 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta_pin [$iterm getName /]]
      }
    }
    set driver [$net getFirstOutput]
    set origin [lmap value [[$driver getInst] getLocation] {expr {$value / 1000.0}}]
    set name [string map {/ _ . _} [$net getName]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $balance_cell -load_pins $loads -location $origin \
        -buffer_name ${name}_balance_$index -net_name ${name}_balance_${index}_y
    }
    incr inserted $count
    puts $::balance_report [format "%-60s %3d buffers for %6.1f ps, %d sinks" [$net getName] $count $gap [llength [dict get $::sinks [$net getName]]]]
    set above [expr {$above + $count * $balance_step}]
  }
  if {[dict exists $children [$net getName]]} {
    foreach child [dict get $children [$net getName]] {
      pad_net $child $above
    }
  }
}

set balance_report [open $build/reports/balance.rpt w]
set root [[$block findBTerm $balance_clock] getNet]
measure $root
set values [spread before]
set mean_before [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set target [lindex $values [expr {int([llength $values] * $balance_quantile)}]]
puts [format "balance: target %.1f ps" $target]

for {set round 1} {$round <= $balance_rounds} {incr round} {
  set inserted 0
  pad_net $root 0.0
  detailed_placement
  estimate_parasitics -placement
  measure $root
  spread "round $round, $inserted buffers"
  if {!$inserted} {
    break
  }
}

# PARTITION PINS
# The partitions' clock pins were matched to the registers' mean arrival
# when the tree was built, and balancing moves that mean later. Each pin on
# this tree takes the same move as a chain of delay buffers. Left as built,
# top-18's lanes were clocked 46 ps before the top's registers, and every
# lane output into the deskew needed hold buffers.
set mean_after [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set count [expr {max(0, round(($mean_after - $mean_before) / $partition_delay_step))}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_views [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $sinks [$net getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 2.0}]]
    set name [string map {/ _} [$iterm getName /]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $partition_delay_cell -load_pins [sta_pin [$iterm getName /]] \
        -location $location -buffer_name ${name}_balance_$index -net_name ${name}_balance_${index}_y
    }
    puts [format "balance: %s gets %d delay buffers for the mean's move of %.1f ps" \
      [$iterm getName /] $count [expr {$mean_after - $mean_before}]]
  }
}

# TEST CLOCK MUXES
# In shift a test clock mux passes the clock from its port to a domain whose
# tree is far shallower than this one, so the domain shifts hundreds of ps
# early and every path between the two needs hold delay. Each mux input on
# the root gets a buffer chain that brings the domain to the target in
# shift. The chain is on the test input only, off the functional clock.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [sink_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set test_inputs {}
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![is_clock_cell $master] && ![$master isSequential] && ![$master isBlock]} {
    lappend test_inputs $iterm
  }
}
foreach iterm $test_inputs {
  set mux [$iterm getInst]
  set domain [walk_tree [clock_output $mux]]
  set functional ""
  foreach other [$mux getITerms] {
    if {[$other isInputSignal] && $other ne $iterm &&
        [llength [get_property [sta_pin [$other getName /]] clocks]]} {
      set functional [$other getName /]
    }
  }
  if {$functional eq "" || ![llength $domain]} {
    error "balance: [$mux getName] has no functional clock or no registers"
  }
  sta::find_timing_cmd 0
  set latency [expr {[mean_arrival $domain] - [sink_arrival $functional]}]
  set shift_arrival [expr {[sink_arrival [$iterm getName /]] + $latency}]
  set count [expr {max(0, int(floor(($target - $shift_arrival) / $balance_step)))}]
  set origin [lmap value [$mux getLocation] {expr {$value / 1000.0}}]
  set name [string map {/ _ . _} [$iterm getName /]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_cell -load_pins [sta_pin [$iterm getName /]] -location $origin \
      -buffer_name ${name}_shift_$index -net_name ${name}_shift_${index}_y
  }
  puts [format "balance: %s, %d registers %.1f ps behind it, %d buffers for %.1f ps in shift" \
    [$iterm getName /] [llength $domain] $latency $count [expr {$target - $shift_arrival}]]
}
detailed_placement

close $balance_report
check_placement
global_connect
save_stage clock_balanced
