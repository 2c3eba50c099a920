source $::env(PROJECT_DIR)/flow/open.tcl
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A register belongs to the tree whose root its clock reaches through
# buffers, inverters and clock gates. A root is a port or the output of any
# other cell, such as a test clock mux.
# The search runs in the database, since a clock net has thousands of loads.
proc net_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The reset synchronizers' registers keep their asynchronous clear and have
# no scan twin, so they join the chains through a mux in front of D.
proc muxed {inst} {
  return [string match DFFASRHQN* [[$inst getMaster] getName]]
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [muxed $inst]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# ORDER BY LOCATION
# Domains follow each other from west to east by their mean x, so that a
# chain passes between neighbouring trees only. Within a domain the flops
# behind one clock gate stay together, because neighbours behind different
# gates end up on different subtrees, and the skew between those would cost
# a hold buffer on nearly every scan hop. Each group is taken in bands, west
# to east and back, of the height that makes the sum of hops shortest for
# its density (sqrt(3 / density)).
proc mean_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [centre $inst] 0]
  }
  return [expr {$sum / [llength $insts]}]
}

proc serpentine {insts} {
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  foreach inst $insts {
    lassign [centre $inst] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set area [expr {max(($x1 - $x0) * ($y1 - $y0), 1.0)}]
  set band [expr {max(270, int(sqrt(3.0 * $area / [llength $insts])))}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

set order {}
foreach root [lsort -command {apply {{a b} {
    expr {[mean_x [dict get $::domains $a]] - [mean_x [dict get $::domains $b]]}}}} [dict keys $domains]] {
  set groups {}
  foreach inst [dict get $domains $root] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  foreach group [lsort -command {apply {{a b} {
      expr {[mean_x $a] - [mean_x $b]}}}} [dict values $groups]] {
    lappend order {*}[serpentine $group]
  }
  puts "scan: domain $root, [llength [dict get $domains $root]] flops in [dict size $groups] groups"
}

# SYNCHRONIZERS
# A synchronizer's first stage must feed its second stage and nothing else,
# so on the chain the second stage follows it directly and no chain ends on it.
# A reset synchronizer's second stage is its release register.
proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match {*sync.stage*} $name] || ([muxed $inst] && [string match {*.stage$*} $name])}]
}

proc second_stage {inst} {
  if {[muxed $inst]} {
    return [string map {.stage$ .release_n$} [$inst getName]]
  }
  return [string map {.stage .q} [$inst getName]]
}

foreach inst $order {
  if {![first_stage $inst]} {
    continue
  }
  set partner [$block findInst [second_stage $inst]]
  if {$partner eq "NULL"} {
    error "scan: no second stage for [$inst getName]"
  }
  set order [lsearch -all -inline -exact -not $order $partner]
  set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $partner]
}

# LAUNCH FLOPS
# The flops that launch a forwarded group drive the chain through a buffer
# of their own, so that each sees the same load as its neighbours and the
# group keeps one clock-to-output.
set launch {}
foreach port [expr {[info exists forwarded_data] ? [get_ports $forwarded_data] : {}}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict set launch $inst 1
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "scan: [dict size $launch] launch flops with a scan buffer"

# CHAIN ENDS
# Every chain starts and ends on an ungated flop of the scan clock's own
# tree, the one nearest its scan_in or scan_out pin. scan_out then leaves
# from the clock that times it in function, and scan_in meets a flop that is
# clocked near the mean arrival its input delay counts from. A chain that
# runs on another tree reaches these ends through lockup latches.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {candidates point} {
  lassign $point px py
  set best ""
  set best_distance 1e18
  foreach inst $candidates {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set candidates {}
set previous_inst ""
foreach inst $order {
  if {[clock_root [[$inst findITerm CLK] getNet]] eq $scan_clock && ![gated $inst] && ![muxed $inst] &&
      ![first_stage $inst] && !($previous_inst ne "" && [first_stage $previous_inst]) &&
      ![dict exists $launch $inst]} {
    lappend candidates $inst
  }
  set previous_inst $inst
}
if {[llength $candidates] < 2 * $scan_chains} {
  error "scan: [llength $candidates] ungated $scan_clock flops for [expr {2 * $scan_chains}] chain ends"
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach {side port} {heads scan_in tails scan_out} {
    set inst [nearest $candidates [pin_centre "$port\[$chain\]"]]
    set candidates [lsearch -all -inline -exact -not $candidates $inst]
    set order [lsearch -all -inline -exact -not $order $inst]
    lappend $side $inst
  }
}

# CHAINS
# The remaining flops are cut into chains of equal length. A cut that would
# end a chain's run on a first stage moves down by one.
set total [llength $order]
set cuts {0}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set cut [expr {($total * $chain + $scan_chains - 1) / $scan_chains}]
  if {[first_stage [lindex $order [expr {$cut - 1}]]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set input_buffer [$db findMaster $port_buffer]
set mux_gate [$db findMaster $scan_mux]
set mux_inverter [$db findMaster $scan_mux_inverter]
set lockup [$db findMaster $lockup_latch]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-7s %-8s %-40s %s" chain flops lockups first last]
set lockups 0
set buffers 0
set muxes 0
proc chain_members {chain} {
  global order cuts heads tails
  return [concat [lindex $heads $chain] \
    [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] \
    [lindex $tails $chain]]
}

# SCAN MUXES
# D = scan_en ? chain : D, as an AO22 with an inverter on scan_en. Each takes
# the scan enable leaf of the nearest scan register.
set enable_leaves {}
foreach inst $order {
  if {![muxed $inst]} {
    lappend enable_leaves $inst
  }
}

proc scan_mux {inst} {
  global block mux_gate mux_inverter enable_leaves muxes
  set enable [[[nearest $enable_leaves [centre $inst]] findITerm SE] getNet]
  set inverter [odb::dbInst_create $block $mux_inverter scan_mux_inverter_$muxes]
  set gate [odb::dbInst_create $block $mux_gate scan_mux_$muxes]
  foreach cell [list $inverter $gate] {
    $cell setLocation {*}[$inst getOrigin]
    $cell setPlacementStatus PLACED
  }
  [$inverter findITerm A] connect $enable
  set enable_n [new_net scan_mux_${muxes}_enable_n]
  [$inverter findITerm Y] connect $enable_n

  set data [$inst findITerm D]
  set function [$data getNet]
  $data disconnect
  [$gate findITerm A1] connect $function
  [$gate findITerm A2] connect $enable_n
  [$gate findITerm B2] connect $enable
  set output [new_net scan_mux_${muxes}_y]
  [$gate findITerm Y] connect $output
  $data connect $output
  incr muxes
  return [$gate findITerm B1]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_members $chain]

  # Port buffer on scan_in, as on every other input.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $input_buffer scan_input_$chain]
  set bbox [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$bbox xMin] [expr {[$bbox yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set previous [new_net scan_input_${chain}_y]
  [$buffer findITerm Y] connect $previous
  set previous_root ""
  set previous_clock ""
  set chain_lockups 0

  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root $clock]
    # A latch open while the launching clock is low holds the data across
    # the other tree's skew. It takes the clock of the flop before it.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_$lockups]
      lassign [centre [[net_driver $previous] getInst]] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [new_net scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous
      incr lockups
      incr chain_lockups
    }
    if {[muxed $inst]} {
      set scan_input [scan_mux $inst]
    } else {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {[dict exists $launch $inst]} {
      set isolation [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_buffer_$buffers]
      $isolation setLocation {*}[$inst getOrigin]
      $isolation setPlacementStatus PLACED
      [$isolation findITerm A] connect $previous
      set previous [new_net scan_buffer_${buffers}_y]
      [$isolation findITerm Y] connect $previous
      incr buffers
    }
    set previous_root $root
    set previous_clock $clock
  }

  # scan_out: its buffer leaves the tie and takes the chain's end.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[net_driver [$port getNet]] getInst]
  set output [$driver findITerm A]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  $driver swapMaster $input_buffer
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  puts $report [format "%-6d %-7d %-8d %-40s %s" $chain [llength $members] $chain_lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan: [expr {$total + 2 * $scan_chains}] flops on $scan_chains chains, $lockups lockup latches, $muxes scan muxes"

# The chain order, one flop a line, for the shift simulation.
set listing [open $build/reports/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst [chain_members $chain] {
    puts $listing "$chain [$inst getName]"
  }
}
close $listing

# SCAN OUTPUT GATES
# The chain ends hold no reset, so in function scan_out would show unknown
# data after reset. Each scan_out port takes its chain's end through an AND
# with test_mode, and stays low in function.
if {[info exists scan_out_gate]} {
  set gate_master [$db findMaster $scan_out_gate]
  set test_mode [[$block findBTerm test_mode] getNet]
  foreach iterm [$test_mode getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set test_mode [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  set gates 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*} [$bterm getName]]} {
      continue
    }
    set driver [[net_driver [$bterm getNet]] getInst]
    set input [$driver findITerm A]
    set chain_end [$input getNet]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$gates]
    $gate setOrigin {*}[$driver getOrigin]
    $gate setPlacementStatus PLACED
    $input disconnect
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $test_mode
    set gated [new_net scan_out_gate_${gates}_y]
    [$gate findITerm Y] connect $gated
    $input connect $gated
    incr gates
  }
  puts "scan: $gates scan outputs gated by test_mode"
}

# LEGAL PLACEMENT
global_connect
detailed_placement
check_placement

save_stage scan
