source $::env(PROJECT_DIR)/flow/open.tcl
open_stage global_place
read_sdc $project/constraints/$design.func.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets the same buffer, so that the pins of a lane group
# match each other.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size at the same place, with the same
# data, clock and output. SE joins scan_en. SI takes the flop's own output
# until the chains are stitched, so that no input floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrigin {*}$origin
  $scan setOrient $orient
  $scan setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped for SDFH"

# CONSTANT CLOCK GATES
# Synthesis leaves some gates with their enable tied high. OpenSTA passes no
# clock edge through such a gate, so its registers would go untimed in the
# flow. The gate is removed and its registers take its clock directly.
set constant_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  incr constant_gates
}
puts "clock: $constant_gates clock gates with a constant enable removed"

# Clock gates pass the clock while the chains shift.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    set tie [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    if {[llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, 38,000 pins at the top,
# which repair takes far too long to buffer as one net. It is split by
# location first: a buffer for the enables in each 8 um tile, then one for
# the tile buffers in each 64 um tile. Repair builds the rest. The timer
# holds scan_en constant in both modes and never sees the slew of these
# nets, so the tile buffer is sized for a full tile (0.44 ns at SS from a
# BUFx4, against the 0.32 ns limit).
proc split_by_tile {net tile master prefix} {
  set block [ord::get_db_block]
  set size [expr {round($tile * 1000)}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
  }
  set count 0
  dict for {key loads} $groups {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
    set output [odb::dbNet_create $block ${prefix}_${count}_y]
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr count
  }
  return $count
}
set leaves [split_by_tile $scan_enable 8.0 BUFx12f_ASAP7_75t_R scan_enable_leaf]
set branches [split_by_tile $scan_enable 64.0 BUFx12f_ASAP7_75t_R scan_enable_branch]
puts "scan: scan_en through $branches branch and $leaves leaf buffers"
global_connect

# RELAY REGISTERS
# A register that only passes a signal on to distant loads stands midway
# between the register that drives it, through buffers and inverters, and
# the mean of its loads, so that each of its two wires takes half the
# distance. The placer leaves it beside its loads. On top-17 the packer's
# first slice reset register stood at its slice, 640 um from the transmit
# reset leaf, and that one wire missed setup by 153.6 ps (review J20).
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set relays 0
if {[info exists relay_registers]} {
  foreach inst [$block getInsts] {
    if {![regexp $relay_registers [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    set source [driving_register [$inst findITerm D]]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      # Its own scan input hangs on its output until the chains are stitched.
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$source eq "" || !$loads} {
      error "place: relay register [$inst getName] has no driving register or no load"
    }
    lassign [centre $source] source_x source_y
    set x [expr {($source_x + $sum_x / $loads) / 2}]
    set y [expr {($source_y + $sum_y / $loads) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "place: relay %s at (%.1f, %.1f) um, between %s and %d loads" \
      [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$source getName] $loads]
    incr relays
  }
  if {!$relays} {
    error "place: no relay register matches $relay_registers"
  }
}

# ELECTRICAL AND TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage place
