set root [file normalize [file dirname [info script]]/../..]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
set out $root/build/own
file mkdir $out
file delete -force $out/slvt_share.txt

proc finish {verdict text} {
  global out
  set line "$verdict slvt_share: $text"
  puts $line
  set result [open $out/slvt_share.txt a]
  puts $result $line
  close $result
  exit [expr {$verdict ne "PASS"}]
}

# CELL COUNTS
# Only logic cells count. Well taps, fillers and decaps (CORE_SPACER) are left
# out, and so are the partitions and macros, which count at their own level.
proc count_cells {level} {
  global root stage
  set path $root/build/$level/$stage.odb
  if {![file exists $path]} {
    finish FAIL "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  set blocks {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $slvt $blocks]
}

lassign [count_cells bursa_lane] lane_cells lane_slvt
lassign [count_cells bursa_map] top_cells top_slvt top_blocks
if {![dict exists $top_blocks bursa_lane]} {
  finish FAIL "the top holds no bursa_lane partition"
}
set lanes [dict get $top_blocks bursa_lane]
set all_cells [expr {$top_cells + $lanes * $lane_cells}]
set all_slvt [expr {$top_slvt + $lanes * $lane_slvt}]

# SHARES
set result [open $out/slvt_share.txt w]
puts $result "stage $stage, limit $limit%"
puts $result [format "%-10s %8s %8s %7s" level cells slvt share]
set failed {}
foreach {name cells slvt} [list bursa_lane $lane_cells $lane_slvt bursa_map $top_cells $top_slvt \
    hierarchy $all_cells $all_slvt] {
  if {$cells == 0} {
    close $result
    finish FAIL "$name has no cells in $stage.odb"
  }
  set share [expr {100.0 * $slvt / $cells}]
  dict set shares $name $share
  puts $result [format "%-10s %8d %8d %6.1f%%" $name $cells $slvt $share]
  if {$share > $limit} {
    lappend failed $name
  }
}
close $result

set figures [format "bursa_lane %.1f%% of %d, bursa_map %.1f%% of %d, hierarchy %.1f%% of %d cells (%d partitions), limit %.1f%%" \
  [dict get $shares bursa_lane] $lane_cells [dict get $shares bursa_map] $top_cells \
  [dict get $shares hierarchy] $all_cells $lanes $limit]
if {[llength $failed]} {
  finish FAIL "over the limit: [join $failed {, }]; $figures"
}
finish PASS $figures
