source $::env(PROJECT_DIR)/flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_stage $stage

# The views are written without the SDC's port drivers, which would count a
# driver's delay into every arc of the model.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::timing_model 1
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $project/constraints/$design.$mode.sdc

# Each forwarded clock leaves the model as an output timed from tx_clk, so
# that the level above can create its forwarded clock through this one.
set forwarded [get_ports -quiet tx_fclk*]
if {$mode eq "func"} {
  delete_generated_clock [get_clocks tx_fclk*]
} else {
  # OpenSTA passes no edge through a clock gate whose SE is held at 1, which
  # would leave the gated registers' ports without arcs. scan_en is left free,
  # so the shift model holds the arcs through both inputs of the scan flops.
  unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# The routed lane takes the SPEF that its final stage extracted, a placed one
# is estimated. Extracted again in this session, the lane's clock arrivals
# came out up to 60 ps earlier than the SPEF and the sign-off give (review
# J8), and the views carried that early latency to the top.
if {$stage eq "final"} {
  set spef $build/final.spef
  if {![file exists $spef]} {
    error "abstract: $spef is missing; the final stage's extraction writes it"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The LEF and the pin order are written once, with the slow function view.
# Each mode's model goes to a file of its own, and view_modes.tcl joins the
# two into the view.
set view ${design}_[string tolower $corner]
file mkdir $build/views
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  source $project/flow/pin_order.tcl
}
write_timing_model -library_name $view -cell_name $design $build/views/$view.$mode.lib

# FORWARDED CLOCK ARCS
# The model gives tx_fclk both output transitions on both edges of its clock
# (tx_clk in function, core_clk in shift). The inverter makes only the
# opposite one, and the two others carry delays that no path has (-943 ps on
# the routed lane), which the top's capture path then takes. Each edge arc
# keeps only its real transition.
proc keep_real_arcs {file pin} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set inside 0
  set edge ""
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp "^    pin\\(\"$pin\"\\)" $line]} {
      set inside 1
    } elseif {$inside && $line eq "    \}"} {
      set inside 0
    }
    if {$inside && [regexp {timing_type : (rising|falling)_edge;} $line -> edge]} {
      lappend kept $line
      continue
    }
    if {$skip} {
      if {[string trim $line] eq "\}"} {
        set skip 0
      }
      continue
    }
    if {$inside && (($edge eq "rising" && [regexp {^\s+(cell_rise|rise_transition)\(} $line]) ||
                    ($edge eq "falling" && [regexp {^\s+(cell_fall|fall_transition)\(} $line]))} {
      set skip 1
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 4} {
    error "abstract: $dropped tables dropped from $pin in $file, 4 expected"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "abstract: $pin keeps the falling output on the rising clock edge and the rising one on the falling edge"
}

foreach port $forwarded {
  keep_real_arcs $build/views/$view.$mode.lib [get_full_name $port]
}

