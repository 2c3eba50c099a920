set root [file normalize [file dirname [info script]]/../..]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 56.0}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.5}] ;# points, as the CI floorplan check
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 10.0}]
set out $root/build/own
file mkdir $out
set report [open $out/floorplan_targets.txt w]
puts $report "stage $stage"

proc finish {verdict text} {
  global report
  set line "$verdict floorplan_targets: $text"
  puts $line
  puts $report $line
  close $report
  exit [expr {$verdict ne "PASS"}]
}

proc open_level {level name} {
  global root
  set path $root/build/$level/$name.odb
  if {![file exists $path]} {
    finish FAIL "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_logic {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

# PARTITION UTILIZATION
# The partition is judged as the floorplan sizes it, by the synthesized cells
# of the floorplan database over the core of the judged database, each DFFHQN
# counted as the SDFH that replaces it. The judged database's own cells are
# reported beside it and not judged, since the tree and repair add to them.
set db [open_level bursa_lane $stage]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[is_logic [$inst getMaster]]} {
    set placed_area [expr {$placed_area + [area_um2 [$inst getMaster]]}]
  }
}

set floorplan [open_level bursa_lane floorplan]
set floorplan_core [[[$floorplan getChip] getBlock] getCoreArea]
if {[$floorplan_core dx] != [$core dx] || [$floorplan_core dy] != [$core dy]} {
  finish FAIL "the core of $stage.odb differs from the floorplan's"
}
set sized_area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [$floorplan findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      finish FAIL "[$master getName] has no scan twin in the libraries"
    }
    set master $twin
  }
  set sized_area [expr {$sized_area + [area_um2 $master]}]
}
set sized [expr {100.0 * $sized_area / $core_area}]
set placed [expr {100.0 * $placed_area / $core_area}]
puts $report [format "partition core %.2f x %.2f um (%.1f um2)" [um [$core dx]] [um [$core dy]] $core_area]
puts $report [format "utilization as sized %.1f%% (target %.1f%%, within %.1f points)" $sized $target $tolerance]
puts $report [format "utilization of the %s cells %.1f%% (not judged)" $stage $placed]
set utilization_ok [expr {abs($sized - $target) <= $tolerance}]

# CHANNELS
# A channel is the gap between two facing hard objects (partitions and
# macros) with no other hard object between them somewhere along their common
# edge, and its width is their distance. Where the free space there is closed
# on both sides by objects nearer together than that distance, it is the end
# of a narrower channel that runs the other way, and is measured as that one.
# Gaps that the floorplan makes placement regions are not channels: the
# strips and bands among the path-queue macros, and the head of each deskew
# column, east of its tag macro pair up to the next column or the east region.
set db [open_level bursa_map $stage]
set hard {}
foreach inst [[[$db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
if {![llength $hard]} {
  finish FAIL "the top in $stage.odb holds no partition or macro"
}

proc lane_of {inst} {
  if {[regexp {g_lane\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane]} {
    return $lane
  }
  return ""
}

proc region_between {a b} {
  set master_a [[$a getMaster] getName]
  set master_b [[$b getMaster] getName]
  if {$master_a eq "fakeregfile_64x64" && $master_b eq "fakeregfile_64x64"} {
    return "path-queue strip"
  }
  set pair [lsort [list $master_a $master_b]]
  if {$pair eq {fakeram7_64x28 fakeram7_64x28} && [lane_of $a] ne [lane_of $b]} {
    return "column head"
  }
  if {$pair eq {fakeram7_64x28 fakeregfile_64x64}} {
    return "column head"
  }
  return ""
}

# The parts of the interval {low high} that no interval of the list covers.
proc uncovered {low high covers} {
  set open [list [list $low $high]]
  foreach cover $covers {
    lassign $cover from to
    set next {}
    foreach piece $open {
      lassign $piece start end
      if {$to <= $start || $from >= $end} {
        lappend next $piece
        continue
      }
      if {$from > $start} {
        lappend next [list $start $from]
      }
      if {$to < $end} {
        lappend next [list $to $end]
      }
    }
    set open $next
  }
  return $open
}

# Boxes as {along_low along_high across_low across_high}: across is the
# direction of the gap, along its length.
proc box_of {inst direction} {
  set box [$inst getBBox]
  if {$direction eq "x"} {
    return [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  return [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

# The free length along the edge around a piece of it, between the nearest
# objects on either side that reach into the gap; infinite where a side is open.
proc free_span {piece near far skip direction} {
  global hard
  lassign $piece start end
  set before ""
  set after ""
  foreach c $hard {
    if {$c in $skip} {
      continue
    }
    lassign [box_of $c $direction] c_low c_high c_near c_far
    if {$c_far <= $near || $c_near >= $far} {
      continue
    }
    if {$c_high <= $start && ($before eq "" || $c_high > $before)} {
      set before $c_high
    }
    if {$c_low >= $end && ($after eq "" || $c_low < $after)} {
      set after $c_low
    }
  }
  if {$before eq "" || $after eq ""} {
    return inf
  }
  return [expr {$after - $before}]
}

set channels {}
set regions {}
foreach direction {x y} {
  foreach a $hard {
    lassign [box_of $a $direction] a_low a_high a_near a_far
    foreach b $hard {
      lassign [box_of $b $direction] b_low b_high b_near b_far
      if {$a eq $b || $b_near < $a_far} {
        continue
      }
      set low [expr {max($a_low, $b_low)}]
      set high [expr {min($a_high, $b_high)}]
      if {$high <= $low || $b_near == $a_far} {
        continue
      }
      set covers {}
      foreach c $hard {
        lassign [box_of $c $direction] c_low c_high c_near c_far
        if {$c ne $a && $c ne $b && $c_near < $b_near && $c_far > $a_far} {
          lappend covers [list $c_low $c_high]
        }
      }
      set pieces [uncovered $low $high $covers]
      set open 0
      foreach piece $pieces {
        if {[free_span $piece $a_far $b_near [list $a $b] $direction] >= $b_near - $a_far} {
          set open 1
        }
      }
      if {!$open} {
        continue
      }
      set width [um [expr {$b_near - $a_far}]]
      set names "[string map {\\ ""} [$a getName]] | [string map {\\ ""} [$b getName]]"
      set region [region_between $a $b]
      if {$region ne ""} {
        lappend regions [list $width $direction $names $region]
      } else {
        lappend channels [list $width $direction $names]
      }
    }
  }
}

set widest 0.0
set over {}
puts $report "channels (width um, direction of the gap, objects):"
foreach channel [lsort -real -decreasing -index 0 $channels] {
  lassign $channel width direction names
  puts $report [format "  %7.3f %s %s" $width $direction $names]
  set widest [expr {max($widest, $width)}]
  if {$width > $channel_limit} {
    lappend over $channel
  }
}
puts $report "placement regions, not channels:"
foreach region [lsort -real -decreasing -index 0 $regions] {
  lassign $region width direction names kind
  puts $report [format "  %7.3f %s %s (%s)" $width $direction $names $kind]
}

# VERDICT
set figures [format "partition utilization %.1f%% (target %.1f%% within %.1f), %d channels at the top, widest %.2f um (limit %.1f)" \
  $sized $target $tolerance [llength $channels] $widest $channel_limit]
set misses {}
if {!$utilization_ok} {
  lappend misses "utilization off its target"
}
if {[llength $over]} {
  lappend misses "channels over the limit: [llength $over]"
}
if {![llength $channels]} {
  lappend misses "no channel found"
}
if {[llength $misses]} {
  finish FAIL "[join $misses {, }]; $figures"
}
finish PASS $figures
