source $::env(PROJECT_DIR)/flow/open.tcl
source $project/flow/pins.tcl

read_verilog $build/synth.v
link_design $design
bar_cells
set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc masters_of {name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# The lower left corner goes to (x, y) whatever the orientation.
proc place_hard {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

# SIZES
# The die stacks the partition, its deskew macros with their channels, the
# 64x28 pair and the bus strip. Its width follows from the 4:1 outline.
lassign $macro_grid step_x step_y
set lane [$db findMaster bursa_lane]
set lane_width [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set payload [$db findMaster fakeram7_64x256]
set payload_width [um [$payload getWidth]]
set payload_height [um [$payload getHeight]]
set tags [$db findMaster fakeram7_64x28]
set tags_height [um [$tags getHeight]]
set queue [$db findMaster fakeregfile_64x64]
set queue_width [um [$queue getWidth]]
set queue_height [um [$queue getHeight]]

set payload_y [snap [expr {$lane_height + 2 * $macro_halo}] $step_y]
set tags_y [snap [expr {$payload_y + $payload_height + 2 * $macro_halo}] $step_y]
set column_top [expr {$tags_y + $tags_height}]
set die_height [snap [expr {$column_top + $bus_strip}] $step_y]
set die_width [snap [expr {4 * $die_height}] $step_x]
set channel [expr {($lane_width - 2 * $payload_width) / 2}]
puts [format "top: die %.3f x %.3f um, lane %.3f x %.3f um, deskew channels %.2f um" \
  $die_width $die_height $lane_width $lane_height $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Lanes 0 to 3 abut each other and the south edge, west to east.
set lanes [masters_of bursa_lane]
if {[llength $lanes] != 4} {
  error "found [llength $lanes] lane partitions"
}
for {set index 0} {$index < 4} {incr index} {
  place_hard [$block findInst u_lane$index] [expr {$index * $lane_width}] 0 R0
}

# DESKEW MACROS
# Above each partition stand its two payload macros with their pins to the
# west, each facing a channel of its own. The two tag macros stand together
# over the bank 0 payload macro, each facing a channel of its own as well,
# and leave the rest of the column head to the deskew logic.
set tags_width [um [$tags getWidth]]
foreach inst [concat [masters_of fakeram7_64x256] [masters_of fakeram7_64x28]] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_lane\[(\d)\].*g_bank\[(\d)\]} $name -> index bank]} {
    error "no lane and bank in [$inst getName]"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set x [expr {$index * $lane_width + $channel + $bank * ($payload_width + $channel)}]
    place_hard $inst [snap $x $step_x] $payload_y R0
  } else {
    set x [expr {$index * $lane_width + $channel + $bank * ($tags_width + $channel)}]
    place_hard $inst [snap $x $step_x] $tags_y R0
  }
}

# PATH QUEUES
# Each queue is a row from queue_x (the settings) to the east edge of the
# core. Macro m of both banks faces strip m, where its slice of the queue
# logic is placed, so the row runs
# (0,0) | strip 0 | (1,0) (0,1) | strip 1 | ... | strip 8 | (1,8), with bank 0
# mirrored to face east and bank 1 facing west, back to back. The die
# between the lanes and queue_x holds no macro.
set region_x [expr {4 * $lane_width}]
set region_width [expr {$die_width - $core_margin - $region_x}]
set row_span [expr {$die_width - $core_margin - $queue_x}]
set rows {u_rx.u_queue 0.30 u_tx.u_queue 0.58}
foreach {path height} $rows {
  set slices 0
  foreach inst [masters_of fakeregfile_64x64] {
    if {[string match $path.* [$inst getName]]} {
      incr slices
    }
  }
  set slices [expr {$slices / 2}]
  set strip [expr {($row_span - 2 * $slices * $queue_width - 2 * $macro_halo) / $slices}]
  set y [snap [expr {$height * $die_height}] $step_y]
  set first [expr {$queue_x + $macro_halo}]
  foreach inst [masters_of fakeregfile_64x64] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $path.* $name] ||
        ![regexp {g_bank\[(\d)\]\.g_macro\[(\d+)\]} $name -> bank slice]} {
      continue
    }
    # A back-to-back pair is (1,m) and (0,m+1), anchored on the grid and
    # abutting exactly. The two ends of the row stand alone.
    if {$bank} {
      set x [snap [expr {$first + $queue_width + $strip + $slice * (2 * $queue_width + $strip)}] $step_x]
      place_hard $inst $x $y R0
    } elseif {$slice == 0} {
      place_hard $inst [snap $first $step_x] $y MY
    } else {
      set pair [expr {$slice - 1}]
      set x [snap [expr {$first + $queue_width + $strip + $pair * (2 * $queue_width + $strip)}] $step_x]
      place_hard $inst [expr {$x + $queue_width}] $y MY
    }
  }
}

# KEEP-OUTS
# Every macro and partition keeps a halo free of cells, so that its pins stay
# reachable. The rows are cut there, and the halo is recorded on the instance.
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# PINS
# Each lane's ports sit exactly over the partition's own pins, so that they
# join by abutment and keep the partition's order. Their nets stay as they
# are, since the partition has its own port buffers.
foreach inst $lanes {
  regexp {(\d)$} [$inst getName] -> index
  set x0 [um [lindex [$inst getOrigin] 0]]
  foreach mterm [$lane getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(rx_data|tx_data|rx_fclk|tx_fclk)(.*)$} $name -> base bit]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$x0 + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
    place_pin -pin_name $base$index$bit -layer $pin_layer -location [list $x 0] \
      -pin_size $pin_size -force_to_die_boundary
    [[$block findBTerm $base$index$bit] getNet] setDoNotTouch 1
  }
}

# The framer buses follow lane 3 on the south edge, map before demap.
set framer [ports_in_order {map_data* map_path* map_valid map_ready
  demap_data* demap_path* demap_valid demap_ready}]
place_row $framer [expr {$region_x + $region_width / 2}] 0 $south_pitch

# North edge: tx_clk and the lane resets between lanes 1 and 2, core_clk,
# test and scan at the centre, the AHB slave at ahb_pin_centre (the settings).
place_row [ports_in_order {tx_clk tx_rst_n rx_rst_n*}] [expr {2 * $lane_width}] $die_height $north_pitch
place_row [ports_in_order {scan_in* core_clk core_rst_n test_mode scan_en scan_out*}] \
  [expr {$die_width / 2}] $die_height $north_pitch
place_row [ports_in_order {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot*
  hwdata* hready hreadyout hrdata* hresp}] $ahb_pin_centre \
  $die_height $north_pitch

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# ROW ABOVE THE LANES
# The core grid's straps end on the lanes' keep-out, so the lower rail of the
# row that starts exactly there gets no via over the lanes. Top-10's row
# ended at the lanes and was cut off from the grid (review J11); top-21's ran
# on east of them, so its rail was joined only at that end, and the sign-off
# read 551 mV of drop on VSS at its west end (review J27). The row is taken
# off over the lanes before the taps are placed, and what lies east of them
# stays.
set keepout_top [expr {round(($lane_height + $macro_halo) * 1000)}]
set lanes_east [expr {round((4 * $lane_width + $macro_halo) * 1000)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $keepout_top || [$box xMin] >= $lanes_east} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set skipped [expr {int(ceil(double($lanes_east - $x) / $site_width))}]
  set kept [expr {[$row getSiteCount] - $skipped}]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$kept > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $skipped * $site_width}] $y $orient $direction $kept $spacing
  }
  puts [format "top: row %s taken off over the lanes, %d sites kept east of x = %.3f um" \
    $name [expr {max($kept, 0)}] [expr {($x + $skipped * $site_width) / 1000.0}]]
}

# PAYLOAD PIN CHANNELS
# The channel that a payload macro's pin edge faces has no rows, so its pin
# nets rise over their own macro to the deskew logic at the column head.
# With rows there, the placer pulled lane 3's read and write cells into the
# next macro's channel, and about 230 nets crossed a payload macro on M6
# alone (top-23).
proc cut_rows {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set west [expr {max(0, int(floor(double($x0 - $x) / $site_width)))}]
    set east_start [expr {int(ceil(double($x1 - $x) / $site_width))}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $west $spacing
    }
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$x + $east_start * $site_width}] $y \
        $orient $direction [expr {$sites - $east_start}] $spacing
    }
    incr cut
  }
  return $cut
}

set cut 0
set depth [expr {round($channel * 1000)}]
foreach inst [masters_of fakeram7_64x256] {
  set box [$inst getBBox]
  cut_rows [expr {[$box xMin] - $depth}] [$box xMin] [$box yMin] [$box yMax]
  incr cut
}
puts "top: rows taken off in $cut payload pin channels"

# LANE 3 ENTRY CORNER
# Lanes 0 to 2 reach the east region through the column heads, but lane 3's
# transmit entry bus and its payload read data turned east at the lane's
# north-east corner, where only M6 runs east over the bank 1 macro, and 784
# tracks of top-24's overflow lay there. The rows east of lane 3 are taken
# off up to the column top, so the cells on those nets stand at the column
# head or further east and their wiring rises over the macros first. The
# rows between the lanes' and the macros' keep-outs run on west over the
# columns, where their rails meet the grid only in the pin channels, so they
# keep their span in the corner and the grid stack east of lane 3.
if {$entry_corner_width > 0} {
  set x0 [expr {round(4 * $lane_width * 1000)}]
  set x1 [expr {round((4 * $lane_width + $entry_corner_width) * 1000)}]
  set corner_rows [cut_rows $x0 $x1 0 [expr {round(($lane_height + $macro_halo) * 1000)}]]
  incr corner_rows [cut_rows $x0 $x1 [expr {round(($payload_y - $macro_halo) * 1000)}] \
    [expr {round($column_top * 1000)}]]
  puts "top: $corner_rows rows taken off east of lane 3, [format %.1f $entry_corner_width] um wide"
}

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
