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

# REPAIR
# Setup at SS, hold at SS and FF, each with a margin. In shift only hold is
# repaired, for the paths that cross between trees.
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# Function holds scan_en at 0, so only shift sees its slew. Its tree is
# repaired here, with a margin for the routed wires.
if {$mode eq "shift"} {
  repair_design -slew_margin $slew_margin
}

# The delay cells, barred elsewhere for their weak drive, take a third of
# the hold buffers' count on the scan hops.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $::env(TO)
