source $::env(PROJECT_DIR)/flow/open.tcl
open_stage scan
read_sdc $project/constraints/$design.func.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# NETS
proc net_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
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
        [[$load getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[llength [net_loads $net]] > 1} {
      lappend test_inputs [list $load $net]
      $load disconnect
    }
  }
}
puts "clock: [llength $test_inputs] test clock mux inputs off the tree"

# CLOCK GATE CLONES
# A gate whose registers are spread over the die gets a subtree of its own,
# many levels deeper than the rest of the tree. Such a gate is cloned once
# for each tile that holds some of its registers, each clone placed among
# them, and every gate is sized up to drive its subtree's root.
if {[info exists gate_clone_tile]} {
  set size [expr {round($gate_clone_tile * 1000)}]
  set clones 0
  set cloned_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach load [net_loads $gated] {
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" [list $load $x $y]
    }
    # A tile with more registers than a clone should carry is split in four,
    # since the deepest subtree sets the arrival that every gate is matched to.
    if {[info exists gate_clone_registers]} {
      set split {}
      dict for {tile loads} $groups {
        if {[llength $loads] <= $gate_clone_registers} {
          dict set split $tile $loads
          continue
        }
        foreach load $loads {
          dict lappend split "$tile [expr {2 * [lindex $load 1] / $size % 2}] [expr {2 * [lindex $load 2] / $size % 2}]" $load
        }
      }
      set groups $split
    }
    if {[dict size $groups] < 2} {
      continue
    }
    set first 1
    dict for {tile loads} $groups {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      # The first tile keeps the gate itself.
      if {$first} {
        $inst setLocation {*}$location
        set first 0
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$clones]
      $clone setLocation {*}$location
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$inst getName]_clone_${clones}_gclk]
      [$clone findITerm GCLK] connect $output
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr clones
    }
    incr cloned_gates
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    }
  }
  detailed_placement
  puts "clock: $cloned_gates clock gates cloned into $clones more, one a ${gate_clone_tile} um tile"
}

# MEMORY CLOCKS
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers' tree and clocked well before it. Their clock
# pins are taken off here and, like the partition pins below, each is fed
# after the tree by a buffer of its own from the nearest tree net that
# reaches the registers' mean arrival in time. Hung on the nearest free leaf
# of the register tree instead, top-17's deskew and east-end register files
# came up to 100 ps after the registers' mean, and their inputs then took
# hold buffers by the thousand (review J21). Every memory input needs 50 ps
# of hold at every corner, so the feeds aim memory_clock_advance before the
# mean (review J37), and each memory pin's arrival is reported after the
# last round.
# Names with brackets are looked up whole, since get_pins reads them as
# patterns.
proc sta_pin {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no pin [$iterm getName /]"
  }
  return $pin
}

set fed_pins {}
set memory_pins 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set clock [get_full_name [get_property [sta_pin $iterm] clocks]]
        lappend fed_pins [list $iterm [$net getName] $clock $memory_clock_advance]
        $iterm disconnect
        incr memory_pins
      }
    }
  }
}
puts "clock: $memory_pins memory clock pins off the tree"

# PARTITION CLOCKS
# A partition pin on a clock that also clocks the top's registers would be
# put on the gate tree and reached as late as the gates, which is later than
# its own insertion allows. Such pins are taken off here and fed after the
# tree from a level early enough for a delay chain to finish the match.
proc view_insertions {file} {
  set channel [open $file]
  set insertions {}
  set pin ""
  set clock 0
  set values {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^    pin\("(\w+)"\)} $line -> name]} {
      set pin $name
      set clock 0
      set values {}
    } elseif {$pin ne "" && [string match "*clock : true;*" $line]} {
      set clock 1
    } elseif {$pin ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      lappend values $value
    } elseif {$pin ne "" && $line eq "    \}"} {
      if {$clock && [llength $values]} {
        dict set insertions $pin [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      set pin ""
    }
  }
  close $channel
  return $insertions
}

foreach view $block_views {
  dict set view_clocks $view [view_insertions $build/../$view/views/${view}_ss.lib]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $view} {
      continue
    }
    foreach name [dict keys [dict get $view_clocks $view]] {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [net_loads $net] {
        if {![[[$load getInst] getMaster] isBlock]} {
          incr registers
        }
      }
      if {$registers} {
        set clock [get_full_name [get_property [get_pins [$inst getName]/$name] clocks]]
        lappend fed_pins [list $iterm [$net getName] $clock [dict get $view_clocks $view $name]]
        $iterm disconnect
      }
    }
  }
}
puts "clock: [llength $fed_pins] partition clock pins off the tree"

# TREE
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# carries the trunks (19 ohm/um), and makes the builder stack buffers.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# The builder balances the gated subtrees against the register tree by a
# chain of delay buffers at its root. A level that sets tree_insertion_delay
# to 0 builds without it and balances afterwards.
set insertion_option [expr {[info exists tree_insertion_delay] && !$tree_insertion_delay ? {-no_insertion_delay} : {}}]
# The builder clusters the gates as it would macros, four to a leaf and up
# to 177 um across by default. One such leaf reached a gate 280 um away, and
# the builder matched every other gate and the register root to that wire
# (review J25).
set gate_cluster_options {}
if {[info exists gate_cluster_size]} {
  set gate_cluster_options [list -macro_clustering_size $gate_cluster_size \
    -macro_clustering_max_diameter $gate_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$insertion_option {*}$gate_cluster_options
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
if {[info exists forwarded_clock]} {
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
}

# PARTITION CLOCK PINS
# A partition's registers are clocked its own insertion after its pin, which
# its slow view gives as the clock tree path of the pin. A pin on a clock
# that also clocks the top's registers gets a chain of delay buffers so that
# the pin plus that insertion meets the registers' mean arrival. Pins of a
# clock that only the partitions use are brought to the latest of them.
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}

# Every sixteenth register is enough for the mean.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[incr index] % 16} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Each pin taken off before the tree is fed by a new buffer from the tree
# net nearest to it whose driver reaches the pin's level in time: the
# registers' mean arrival, less the view's insertion and a feed allowance.
proc tree_path {net} {
  set names [list [$net getName]]
  while {[set driver [net_driver $net]] ne "" &&
         [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend names [$net getName]
  }
  return $names
}

proc feed_source {sources root x y latest} {
  global feed_window
  set best ""
  set best_distance 1e18
  foreach source $sources {
    lassign $source net path arrival source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {[lsearch -exact $path $root] < 0 || $arrival > $latest || $arrival < $latest - $feed_window} {
      continue
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $source_x
      set best_y $source_y
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_distance $best_x $best_y]
}

# A partition's feed longer than feed_segment gets repeaters of the tree's
# own kind evenly along the line from its source, since the wire's delay
# grows with the square of its length: on top-25, lane 0's pin fed over
# 264 um came 136 ps late. A feed taken again loses its old repeaters.
proc feed_repeaters {buffer source source_x source_y partition} {
  global block feed_segment clock_root_buffer repeaters
  set name [$buffer getName]
  if {[info exists repeaters($name)]} {
    foreach repeater $repeaters($name) {
      set output [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
    }
  }
  set repeaters($name) {}
  set box [$buffer getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
  set count [expr {$partition && [info exists feed_segment] ? int($distance / ($feed_segment * 1000.0)) : 0}]
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_r$index]
    $repeater setLocation [expr {round($source_x + ($x - $source_x) * $share)}] \
      [expr {round($source_y + ($y - $source_y) * $share)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_r${index}_y]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend repeaters($name) $repeater
  }
  [$buffer findITerm A] connect $net
  return $count
}

# The wire from a distant source is not known until it is estimated, so a
# pin that comes late is fed again from an earlier level, by its lateness.
if {[llength $fed_pins]} {
  sta::find_timing_cmd 0
  set sources {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [concat $clock_buffers $clock_root_buffer] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set arrival [pin_arrival [get_pins [$inst getName]/Y]]
    if {$output ne "NULL" && $arrival ne ""} {
      set box [$inst getBBox]
      lappend sources [list $output [tree_path $output] $arrival [$box xMin] [$box yMin]]
    }
  }
  set feeds {}
  foreach entry $fed_pins {
    lassign $entry iterm root clock insertion
    set need [expr {[mean_register_arrival [get_clocks $clock]] - $insertion}]
    set box [$iterm getBBox]
    regsub -all {[][\\./]+} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_feed _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_delay_cell] $name]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 2000}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lappend feeds [list $iterm $root $buffer $need [expr {$need - $feed_allowance}] $clock $insertion]
  }
  for {set round 1} {$round <= $feed_rounds} {incr round} {
    set next {}
    set moved 0
    foreach feed $feeds {
      lassign $feed iterm root buffer need latest clock insertion
      set input [$buffer findITerm A]
      if {$round > 1} {
        # The feeds move the mean that they aim at.
        set need [expr {[mean_register_arrival [get_clocks $clock]] - $insertion}]
        set late [expr {[pin_arrival [sta_pin $iterm]] - $need}]
        if {$late <= $feed_tolerance} {
          lappend next $feed
          continue
        }
        set latest [expr {$latest - $late}]
        $input disconnect
      }
      set box [$iterm getBBox]
      set found [feed_source $sources $root [$box xMin] [$box yMin] $latest]
      if {![llength $found]} {
        error "clock: no tree net of $root reaches [$iterm getName /] by $latest ps"
      }
      lassign $found source distance source_x source_y
      set count [feed_repeaters $buffer $source $source_x $source_y [[[$iterm getInst] getMaster] isBlock]]
      incr moved
      puts [format "clock: round %d, %s fed from %s, %.1f um away with %d repeaters, by %.1f ps" \
        $round [$iterm getName /] [$source getName] [expr {$distance / 1000.0}] $count $latest]
      lappend next [list $iterm $root $buffer $need $latest $clock $insertion]
    }
    set feeds $next
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing_cmd 0
  }
  set latest_memory -1e9
  foreach feed $feeds {
    lassign $feed iterm root buffer need latest clock insertion
    if {[[[$iterm getInst] getMaster] isBlock] && [lsearch -exact $macro_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      set arrival [pin_arrival [sta_pin $iterm]]
      if {$arrival eq ""} {
        error "clock: memory pin [$iterm getName /] has no arrival"
      }
      set need [expr {[mean_register_arrival [get_clocks $clock]] - $insertion}]
      set late [expr {$arrival - $need}]
      set latest_memory [expr {max($latest_memory, $late)}]
      puts [format "clock: memory pin %s at %.1f ps, %.1f ps after its aim" [$iterm getName /] $arrival $late]
    }
  }
  if {$latest_memory > -1e9} {
    puts [format "clock: the latest memory pin is %.1f ps after its aim" $latest_memory]
  }
}

if {[llength $block_views]} {
  sta::find_timing_cmd 0
  set partition_pins {}
  foreach view $block_views {
    set insertions [dict get $view_clocks $view]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $view} {
        continue
      }
      dict for {name insertion} $insertions {
        set net [[$inst findITerm $name] getNet]
        set pin [get_pins [$inst getName]/$name]
        if {$net ne "NULL" && [net_driver $net] ne "" && [pin_arrival $pin] ne ""} {
          lappend partition_pins [list $pin [get_full_name [get_property $pin clocks]] $insertion [$inst findITerm $name]]
        }
      }
    }
  }
  set targets {}
  foreach entry $partition_pins {
    lassign $entry pin clock insertion
    if {![dict exists $targets $clock]} {
      dict set targets $clock [mean_register_arrival [get_clocks $clock]]
    }
    if {[dict get $targets $clock] eq ""} {
      dict set targets $clock -1e9
      foreach other $partition_pins {
        if {[lindex $other 1] eq $clock} {
          dict set targets $clock [expr {max([dict get $targets $clock], [pin_arrival [lindex $other 0]] + [lindex $other 2])}]
        }
      }
    }
  }
  # Every chain is sized from the arrivals before any is inserted, so that
  # the timer is updated only once.
  set chains {}
  foreach entry $partition_pins {
    lassign $entry pin clock insertion iterm
    set count [expr {max(0, round(([dict get $targets $clock] - $insertion - [pin_arrival $pin]) / $partition_delay_step))}]
    lappend chains [list $pin $count [dict get $targets $clock] $iterm]
  }
  foreach chain $chains {
    lassign $chain pin count target iterm
    set name [string map {/ _} [get_full_name $pin]]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 2.0}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $partition_delay_cell -load_pins $pin -location $location \
        -buffer_name ${name}_delay_$index -net_name ${name}_delay_${index}_y
    }
    puts [format "clock: %s gets %d delay buffers, for %.1f ps at its registers" [get_full_name $pin] $count $target]
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  foreach entry $partition_pins {
    lassign $entry pin clock insertion iterm
    set arrival [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$arrival ne ""} {
      puts [format "clock: %s at %.1f ps, its registers at %.1f ps" [get_full_name $pin] $arrival [expr {$arrival + $insertion}]]
      set late [expr {$arrival + $insertion - [dict get $targets $clock]}]
      if {$late > $feed_tolerance} {
        error [format "clock: %s has its registers %.1f ps after the mean" [get_full_name $pin] $late]
      }
    }
  }
}

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect

save_stage clock_tree
