source $::env(PROJECT_DIR)/flow/open.tcl
set stage $::env(STAGE)
open_stage $stage
set block [ord::get_db_block]
set failures 0
set report [open $build/reports/floorplan_check.txt w]

# TARGETS
set target_utilization 0.56
set utilization_slack 0.015
set placed_utilization_limit 0.65
set slvt_limit 0.32
set channel_limit 10.0
set region_width 30.0
set queue_rows {u_rx.u_queue 0.30 u_tx.u_queue 0.58}   ;# path and height as a share of the die

proc fail {text} {
  global failures report
  incr failures
  puts $report "FAIL $text"
}

proc pass {text} {
  global report
  puts $report "ok   $text"
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# FLOW SETTINGS
set limits [read [open $project/signoff/$design.limits.toml]]
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer]} {
  fail "the routing layers are missing from the limits"
} else {
  if {$max_layer ne $top_layer} {
    fail "signals route up to $max_layer, the limits say $top_layer"
  }
  if {$supply_pin_layer ne $top_supply_layer} {
    fail "supply pins on $supply_pin_layer, the limits say $top_supply_layer"
  }
}
if {$design eq "bursa_lane" && $utilization != $target_utilization} {
  fail "the partition is sized at $utilization, not $target_utilization"
}
set config [read [open $project/flow/$design/config.mk]]
if {![regexp {DONT_USE_CELLS\s*=[^\n]*DFFHQx4} $config]} {
  fail "synthesis may map flops to DFFHQx4, which has no scan twin"
}
if {![regexp {CORNER\s*=\s*WC} $config]} {
  fail "synthesis does not map at the slow corner"
}
pass "flow settings: routing to $max_layer, supply pins on $supply_pin_layer"

# UTILIZATION
# The synthesized cells, each plain flop counted as its scan twin, fill the
# planned share of the partition. Repair may add some, within a bound.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set scan_area 0.0
set cells 0
set slvt 0
set plain_flops {}
set scan_flops {}
set reset_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set scan_area [expr {$scan_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    lappend plain_flops $inst
  } elseif {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $name]} {
    lappend reset_flops $inst
  } elseif {[string match DFF* $name]} {
    fail "flop [$inst getName] is a $name, which has no scan twin"
  }
}
# The sizing is judged on the floorplan's netlist, before placement adds or
# resizes cells. Only the partition is sized to a target.
if {$design eq "bursa_lane"} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $build/floorplan.odb
  set synthesized 0.0
  foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
      set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set sized [expr {$synthesized / $core_area}]
  if {abs($sized - $target_utilization) > $utilization_slack} {
    fail [format "the scan netlist fills %.1f%% of the core, not %.0f%%" [expr {100 * $sized}] \
      [expr {100 * $target_utilization}]]
  } else {
    pass [format "the scan netlist fills %.1f%% of the core" [expr {100 * $sized}]]
  }
}
if {$cell_area / $core_area > $placed_utilization_limit} {
  fail [format "placed cells fill %.1f%% of the core" [expr {100 * $cell_area / $core_area}]]
}
if {$cells && double($slvt) / $cells > $slvt_limit} {
  fail [format "SLVT is %.1f%% of the cells" [expr {100.0 * $slvt / $cells}]]
} else {
  pass [format "SLVT is %.1f%% of %d cells" [expr {100.0 * $slvt / max($cells, 1)}] $cells]
}

# SCAN
# Before the swap every plain flop must have a scan twin; after it none is
# left, and every scan enable reaches scan_en through buffers only.
proc reaches_port {iterm port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

if {[llength $scan_flops]} {
  if {[llength $plain_flops]} {
    fail "[llength $plain_flops] plain flops are left beside the scan flops"
  }
  set loose 0
  foreach inst $scan_flops {
    if {![reaches_port [$inst findITerm SE] scan_en]} {
      incr loose
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![reaches_port [$inst findITerm SE] scan_en]} {
      incr loose
    }
  }
  if {$loose} {
    fail "$loose scan or clock gate enables do not reach scan_en"
  } else {
    pass "[llength $scan_flops] scan flops and every clock gate on scan_en"
  }
} else {
  pass "[llength $plain_flops] plain flops, each with a scan twin; not yet swapped"
}

# CHAINS
# Each chain is traced back from its scan_out through buffers, the scan_out
# gate, lockup latches and the reset flops' scan muxes to its own scan_in.
# Every scan and reset flop lies on exactly one chain, the chains differ in
# length by at most one flop, a lockup latch stands wherever a chain passes
# to another clock tree, and no chain ends on a synchronizer's first stage.
# The ports past the level's own chains carry the partitions' chains, each
# through one partition and no flop of this level.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

proc source_of {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Until the chains are stitched each SI takes its own flop's output, which
# repair may have buffered.
set stitched 0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SI] getNet]] ne $inst} {
    set stitched 1
    break
  }
}
set partition_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[string match {scan_out\[*} [$mterm getName]]} {
        incr partition_chains
      }
    }
  }
}

# The scan stage stitches the chains, so every later database must hold them.
set before $failures
if {!$stitched && $stage ni {floorplan pdn global_place place}} {
  fail "no chain is stitched at the $stage stage"
}
set chained {}
set lengths {}
set shared 0
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set own [expr {$chain < $scan_chains}]
  if {$own && !$stitched} {
    incr chain
    continue
  }
  set net [$port getNet]
  set flops {}
  set lockup 0
  set gated 0
  set crossed 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is broken at an unconnected pin"
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] && [string match "scan_in*" [[lindex $ports 0] getName]]} {
      if {[[lindex $ports 0] getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at [[lindex $ports 0] getName]"
      }
      if {!$own && !$crossed} {
        fail "chain $chain passes through no partition"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain is broken at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$own && [regexp {^(SDFH|DFFASRHQN)} $master]} {
      if {$last ne "" && [tree_root $inst] ne [tree_root $last] && !$lockup} {
        fail "chain $chain passes from [$inst getName] to [$last getName] without a lockup latch"
      }
      if {![llength $flops] && [string match {*sync.stage*} [$inst getName]]} {
        fail "chain $chain ends on the synchronizer stage [$inst getName]"
      }
      if {[dict exists $chained $inst]} {
        incr shared
      }
      dict set chained $inst $chain
      lappend flops $inst
      set last $inst
      set lockup 0
      if {[string match SDFH* $master]} {
        set net [[$inst findITerm SI] getNet]
      } else {
        set mux [source_of [[$inst findITerm D] getNet]]
        if {$mux eq "" || ![string match AO22* [[$mux getMaster] getName]]} {
          fail "chain $chain reaches the reset flop [$inst getName] without a scan mux"
          break
        }
        set net [[$mux findITerm B1] getNet]
      }
    } elseif {$own && [string match DLL* $master]} {
      set lockup 1
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master] && !$gated && !$crossed && ![llength $flops]} {
      if {![reaches_port [$inst findITerm B] test_mode]} {
        fail "the gate [$inst getName] on scan_out\[$chain\] is not held by test_mode"
      }
      set gated 1
      set net [[$inst findITerm A] getNet]
    } elseif {!$own && !$crossed && [[$inst getMaster] isBlock] &&
              [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> bit]} {
      set crossed 1
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } else {
      fail "chain $chain runs through $master [$inst getName]"
      break
    }
  }
  if {$own} {
    lappend lengths [llength $flops]
  }
  incr chain
}
if {$chain != $scan_chains + $partition_chains} {
  fail "$chain chains, the settings ask for $scan_chains and the partitions carry $partition_chains"
}
if {$stitched} {
  if {$shared} {
    fail "$shared scan flops are on two chains"
  }
  set flop_count [expr {[llength $scan_flops] + [llength $reset_flops]}]
  if {[dict size $chained] != $flop_count} {
    fail "[expr {$flop_count - [dict size $chained]}] scan and reset flops are on no chain"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths differ: $lengths"
  }
}
if {$failures == $before} {
  set text [expr {$stitched ? "$scan_chains chains of $lengths flops" : "chains not yet stitched"}]
  if {$partition_chains} {
    append text ", $partition_chains partition chains each through one partition"
  }
  pass $text
}

# PINS
# Each port lies on its edge and layer. The south edge runs west to east in
# the required group order, each bus from bit 0, with each forwarded clock at
# the centre of its group.
if {$design eq "bursa_lane"} {
  set groups {{rx_data* rx_fclk} {tx_data* tx_fclk}}
} else {
  set groups {}
  foreach lane {0 1 2 3} {
    lappend groups [list rx_data$lane* rx_fclk$lane] [list tx_data$lane* tx_fclk$lane]
  }
  lappend groups {map_data* map_path* map_valid map_ready} {demap_data* demap_path* demap_valid demap_ready}
}
set die [$block getDieArea]
set south {}
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      fail "supply port $name is on $layer"
    }
    continue
  }
  set group -1
  for {set g 0} {$g < [llength $groups]} {incr g} {
    foreach pattern [lindex $groups $g] {
      if {[string match $pattern $name]} {
        set group $g
      }
    }
  }
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  if {($group >= 0 && !$on_south) || ($group < 0 && !$on_north)} {
    incr wrong_side
    if {$wrong_side <= 10} {
      fail "port $name is on the wrong edge"
    }
  }
  if {$layer ne $pin_layer} {
    incr wrong_layer
  }
  if {$group >= 0} {
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend south [list [$box xMin] $group $index $name]
  }
}
if {$wrong_layer} {
  fail "$wrong_layer signal ports are not on $pin_layer"
}
set previous {-1 -1}
set members {}
foreach entry [lsort -integer -index 0 $south] {
  lassign $entry x group index name
  dict lappend members $group $name
  if {$group < [lindex $previous 0]} {
    fail "port $name lies east of a later group"
    break
  }
  set previous [list $group $index]
}
dict for {group names} $members {
  foreach name $names {
    if {[regexp {_fclk\d*$} $name]} {
      set place [lsearch -exact $names $name]
      if {abs($place - [llength $names] / 2) > 1} {
        fail "forwarded clock $name is pin $place of [llength $names] in its group"
      }
    }
  }
}
if {!$wrong_side} {
  pass "[llength $south] ports on the south edge in order, the others on the north edge"
}

# The north edge keeps its groups apart, so that no clock pin stands between
# the pins of another group.
if {$design eq "bursa_map"} {
  set north_groups {
    {tx_clk tx_rst_n rx_rst_n*}
    {scan_in* core_clk core_rst_n test_mode scan_en scan_out*}
    {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}
  }
  set spans {}
  foreach patterns $north_groups {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set matched 1
        }
      }
      if {!$matched || ![llength [$bterm getBPins]]} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    if {$low eq ""} {
      fail "no north port matches [lindex $patterns 0]"
      continue
    }
    lappend spans [list $low $high [lindex $patterns 0]]
  }
  set overlaps 0
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] low high name
    lassign [lindex $spans $i] next_low next_high next_name
    if {$next_low <= $high} {
      incr overlaps
      fail [format "north groups of %s (to %.3f um) and %s (from %.3f um) overlap" $name [expr {$high / 1000.0}] $next_name [expr {$next_low / 1000.0}]]
    }
  }
  if {!$overlaps} {
    pass "[llength $spans] north pin groups apart"
  }
}

# MACROS, CHANNELS AND KEEP-OUTS
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}

# The edge that carries a macro's pins: west as drawn, east when mirrored.
proc pin_edge {inst} {
  if {[string match fake* [[$inst getMaster] getName]]} {
    return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
  }
  return none
}

set channels 0
foreach a $hard {
  set box_a [$a getBBox]
  set master_a [[$a getMaster] getName]
  if {$master_a eq "fakeram7_64x256" && [$a getOrient] ni {R0 MY}} {
    fail "[$a getName] is turned [$a getOrient]"
  }
  foreach b $hard {
    set box_b [$b getBBox]
    if {$a eq $b || [$box_b xMin] < [$box_a xMax]} {
      continue
    }
    if {[$box_b yMin] >= [$box_a yMax] || [$box_a yMin] >= [$box_b yMax]} {
      continue
    }
    set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
    set between 0
    foreach c $hard {
      set box_c [$c getBBox]
      if {[$box_c xMin] >= [$box_a xMax] && [$box_c xMax] <= [$box_b xMin] &&
          [$box_c yMin] < min([$box_a yMax], [$box_b yMax]) &&
          [$box_c yMax] > max([$box_a yMin], [$box_b yMin])} {
        set between 1
      }
    }
    if {$between || $gap >= $region_width} {
      continue
    }
    set master_b [[$b getMaster] getName]
    # The gaps in a queue row are abutting pairs or strips, which are held
    # to the floorplan's own widths below.
    if {$master_a eq "fakeregfile_64x64" && $master_b eq "fakeregfile_64x64"} {
      if {$gap == 0 && ([pin_edge $a] ne "west" || [pin_edge $b] ne "east")} {
        fail "[$a getName] and [$b getName] abut but are not back to back"
      }
      continue
    }
    if {$gap > $channel_limit} {
      fail [format "the channel between %s and %s is %.2f um wide" [$a getName] [$b getName] $gap]
    }
    incr channels
    if {$master_a eq "fakeram7_64x256" && $master_b eq "fakeram7_64x256" &&
        [pin_edge $a] eq "east" && [pin_edge $b] eq "west"} {
      fail "[$a getName] and [$b getName] face their pins into one channel"
    }
  }
}
if {[llength $hard]} {
  pass "[llength $hard] macros and blocks, $channels channels of at most $channel_limit um"
}

# PATH QUEUES
# Each row is laid out again from the settings as the floorplan derives it.
# Macro m of bank 0 (mirrored) and of bank 1 face strip m, and the pairs
# between the strips abut, so the row runs (0,0) (1,0) (0,1) ... (1,m).
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc queue_macro_x {bank slice first strip} {
  global queue_width step_x
  if {$bank} {
    return [snap [expr {$first + $queue_width + $strip + $slice * (2 * $queue_width + $strip)}] $step_x]
  }
  if {$slice == 0} {
    return [snap $first $step_x]
  }
  return [expr {[queue_macro_x 1 [expr {$slice - 1}] $first $strip] + $queue_width}]
}

proc dbu {value} {
  return [expr {round($value * 1000)}]
}

if {[info exists queue_x]} {
  lassign $macro_grid step_x step_y
  set queue_width [um [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]]
  set row_span [expr {[um [$die dx]] - $core_margin - $queue_x}]
  set first [expr {$queue_x + $macro_halo}]
  foreach {path height} $queue_rows {
    set macros {}
    foreach inst $hard {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match $path.* $name] && [regexp {g_bank\[(\d)\]\.g_macro\[(\d+)\]} $name -> bank slice]} {
        dict set macros "$bank $slice" $inst
      }
    }
    set slices [expr {[dict size $macros] / 2}]
    set strip [expr {($row_span - 2 * $slices * $queue_width - 2 * $macro_halo) / $slices}]
    set y [snap [expr {$height * [um [$die dy]]}] $step_y]

    # Placement and order
    set before $failures
    set sequence {}
    dict for {key inst} $macros {
      lassign $key bank slice
      set x [queue_macro_x $bank $slice $first $strip]
      set box [$inst getBBox]
      if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        fail [format "%s is at (%.3f, %.3f) um, the floorplan places it at (%.3f, %.3f) um" \
          [$inst getName] [um [$box xMin]] [um [$box yMin]] $x $y]
      }
      set orient [expr {$bank ? "R0" : "MY"}]
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], bank $bank stands $orient"
      }
      lappend sequence [list [$box xMin] "($bank,$slice)"]
    }
    set found [lmap item [lsort -integer -index 0 $sequence] {lindex $item 1}]
    for {set index 0} {$index < [llength $found]} {incr index} {
      set wanted "([expr {$index % 2}],[expr {$index / 2}])"
      if {[lindex $found $index] ne $wanted} {
        fail "$path holds [lindex $found $index] where its row order puts $wanted"
        break
      }
    }
    if {$failures == $before} {
      pass [format "%s: %d register files from x = %.3f um at y = %.3f um, bank 0 mirrored" \
        $path [dict size $macros] [queue_macro_x 0 0 $first $strip] $y]
    }

    # Strip widths
    set before $failures
    set widths {}
    for {set slice 0} {$slice < $slices} {incr slice} {
      set west [[dict get $macros "0 $slice"] getBBox]
      set east [[dict get $macros "1 $slice"] getBBox]
      set width [um [expr {[$east xMin] - [$west xMax]}]]
      set derived [expr {[queue_macro_x 1 $slice $first $strip] - [queue_macro_x 0 $slice $first $strip] - $queue_width}]
      if {[dbu $width] != [dbu $derived]} {
        fail [format "strip %d of %s is %.3f um wide, the floorplan derives %.3f um" $slice $path $width $derived]
      }
      lappend widths $width
    }
    if {$failures == $before} {
      pass [format "%s: %d strips of %.3f to %.3f um between macro edges (%.3f um before snapping)" \
        $path $slices [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $strip]
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  # Cells are judged by their centres, since global placement leaves them off
  # their rows.
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr intruders
    if {$intruders <= 10} {
      fail "[$inst getName] lies outside the core"
    }
    continue
  }
  foreach macro $hard {
    set halo [$macro getHalo]
    set keep [$macro getBBox]
    set x0 [$keep xMin]
    set y0 [$keep yMin]
    set x1 [$keep xMax]
    set y1 [$keep yMax]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells in all lie outside the core or inside a keep-out"
} else {
  pass "every cell inside the core and outside the keep-outs"
}

puts $report "$failures failures"
close $report
if {$failures} {
  exit 1
}
