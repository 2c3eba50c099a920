source $::env(PROJECT_DIR)/flow/open.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 every 5.4 um as in the partition,
# with M7 straps every 10.8 um over the whole die. M7 carries the top's supply
# pins and crosses the partitions.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

# The M7 pitch leaves the last 9 um of the core bare, beside the last pair of
# register files, so one more pair of straps stands at the east edge.
set core [[ord::get_db_block] getCoreArea]
set east_offset [expr {([$core xMax] - [$core xMin]) / 1000.0 - 2.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $east_offset -number_of_straps 1

# M6 to M7 cuts at 0.08 um fill each crossing (21 cuts) and keep the deck's
# V6 spacing, which the default array breaks.
set via6_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via6_pitch

# REGISTER FILES AND TAG MEMORIES
# A memory's current runs along its M4 supply pins to the M5 straps above,
# and the core's straps can meet them near one end. These grids put pairs of
# M5 straps on the macro's middle in their place. A tag memory is 6 um high
# and meets one core M6 strap a net, so its grid adds two pairs of M6 straps
# down to M7.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [expr {[$master getWidth] / 1000.0}]
define_pdn_grid -name register_files -macro -cells [$master getName] -halo $halo
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
  -offset [expr {fmod($width / 2 - 0.096, 2.7)}]
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

set master [[ord::get_db] findMaster fakeram7_64x28]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
define_pdn_grid -name tags -macro -cells [$master getName] -halo $halo
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {fmod($width / 2 - 0.096, 5.4)}]
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
  -offset [expr {$height / 2 - 1.35 - 0.192}]
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch $via6_pitch

# PAYLOAD MEMORIES
# The core's M5 straps pass over them and meet their M4 supply pins.
define_pdn_grid -name payloads -macro -cells fakeram7_64x256 -halo $halo
add_pdn_connect -grid payloads -layers {M4 M5}

# PARTITIONS
# Their supply pins are the M6 straps, met by the M7 straps from above.
define_pdn_grid -name partitions -macro -cells bursa_lane
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via6_pitch

pdngen

# Every supply pin placed so far, taps and end caps, must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
