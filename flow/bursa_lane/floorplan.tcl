source $::env(PROJECT_DIR)/flow/open.tcl

read_verilog $build/synth.v
link_design $design
bar_cells
set block [ord::get_db_block]

# SIZE
# The core holds the synthesized cells, with every plain flop already counted
# as its scan twin, at the planned utilization. The width is set by the lane
# pins and the deskew column above the partition.
set flop_growth 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set flop_growth [expr {$flop_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}
set row 0.27
set core_width [expr {$die_width - 2 * $core_margin}]
set rows [expr {int(ceil(($cell_area + $flop_growth) / $utilization / $core_width / $row))}]
set rows [expr {$rows + $rows % 2}]
set die_height [expr {$rows * $row + 2 * $core_margin}]
puts [format "lane: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $flop_growth $core_width [expr {$rows * $row}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PINS
source $project/flow/pins.tcl

# South edge: the receive group over the west half, the transmit group over
# the east half, each forwarded clock at the centre of its group.
set receive [ports_in_order {rx_data*}]
set receive [linsert $receive [expr {[llength $receive] / 2}] rx_fclk]
set transmit [ports_in_order {tx_data*}]
set transmit [linsert $transmit [expr {[llength $transmit] / 2}] tx_fclk]
place_row $receive [expr {$die_width / 4}] 0 $south_pitch
place_row $transmit [expr {$die_width * 3 / 4}] 0 $south_pitch

# North edge: receive entries and status to the west, clocks, resets and test
# in the middle, transmit entries and configuration to the east.
set north [ports_in_order {
  rx_entry_valid rx_entry_data* rx_entry_start rx_entry_cal rx_entry_cal_ok
  rx_entry_cr rx_entry_ca rx_entry_idle* rx_entry_oam* rx_entry_err* lane_status_*
  core_clk tx_clk core_rst_n tx_rst_n rx_rst_n test_mode scan_en scan_in* scan_out*
  tx_entry_ready tx_entry_valid tx_entry_data* tx_entry_start tx_entry_cal
  tx_entry_cr tx_entry_ca lane_config_*}]
place_row $north [expr {$die_width / 2}] $die_height $north_pitch

set placed [expr {[llength $receive] + [llength $transmit] + [llength $north]}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins of [llength [$block getBTerms]]"
}

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage floorplan
