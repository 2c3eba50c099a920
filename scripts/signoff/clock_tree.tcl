set root [file normalize [file dirname [info script]]/../..]
set ::env(PROJECT_DIR) $root
set ::env(BUILD_DIR) $root/build/$::env(DESIGN)
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "clock_tree"}]
set ideal [expr {[info exists ::env(IDEAL)] && $::env(IDEAL)}]
set out $root/build/own/clock_tree
file mkdir $out
set table $out/$::env(DESIGN).$::env(CORNER).tsv
file delete -force $table
if {![file exists $::env(BUILD_DIR)/$stage.odb]} {
  puts "FAIL clock_tree: no database $::env(BUILD_DIR)/$stage.odb"
  exit 1
}

source $root/flow/open.tcl
open_stage $stage

# OpenSTA passes no edge through a clock gate whose enable is tied high, and
# leaves its registers without a clock arrival. Such ties are cut in this
# session only, which changes no delay of the tree.
set untied 0
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm ENA]
  if {![string match ICG* [[$inst getMaster] getName]] || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      $enable disconnect
      incr untied
      break
    }
  }
}

# A dry run before the tree keeps the SDC's ideal clocks. Otherwise the SDC
# is read as after the tree, which propagates every clock.
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/$design.func.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

# Insertion and skew are properties of the tree at the corner, so the
# on-chip variation derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Each line: kind, clock, pin, rising arrival in ps. Kinds are register
# (flops and latches), macro (SRAM clock pins), partition (a hardened block's
# clock pin, whose own sinks are added from its level) and launch (the lane's
# transmit launch registers, listed again).
set stream [open $table.part w]
puts $stream "# $design $corner $stage, $untied clock gate enables untied, [expr {$ideal ? "ideal" : "propagated"}]"

proc arrival {pin} {
  global ideal
  if {$ideal} {
    return 0.0
  }
  return [get_property $pin arrival_max_rise]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name $clocks]
}

set unclocked 0
set unreached 0
proc record {kind pin} {
  global stream unclocked unreached
  set clock [clock_of $pin]
  if {$clock eq ""} {
    incr unclocked
    return
  }
  set arrival [arrival $pin]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unreached
    return
  }
  puts $stream [format "%s\t%s\t%s\t%.2f" $kind $clock [get_full_name $pin] $arrival]
}

# CLOCK SOURCES
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $stream [format "source\t%s\t%s\t0" [get_full_name $clock] [get_full_name $source]]
  }
}

# SINKS
set hard {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard [get_cells [$inst getName]]
  }
}
set hard_names [lmap inst $hard {get_full_name $inst}]
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $hard_names} {
    record register $pin
  }
}
foreach inst $hard {
  set kind [expr {[get_property $inst ref_name] in $block_views ? "partition" : "macro"}]
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      record $kind $pin
    }
  }
}

# The lane's launch registers start the paths to its transmit data pins.
if {[llength [get_ports -quiet tx_data*]] && ![llength $hard]} {
  set launch {}
  foreach end [find_timing_paths -to [get_ports tx_data*] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]]] {
      if {[get_property $pin is_register_clock]} {
        dict set launch [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $launch]} {
    puts "FAIL clock_tree: no register launches the transmit data of $design"
    exit 1
  }
  dict for {name pin} $launch {
    record launch $pin
  }
}
close $stream
if {$unclocked || $unreached} {
  puts "FAIL clock_tree: of the sink pins of $design, $unclocked have no clock or more than one, and $unreached no arrival"
  exit 1
}
file rename -force $table.part $table
puts "clock_tree: $design $corner written to $table"
