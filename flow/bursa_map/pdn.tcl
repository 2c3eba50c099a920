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
# pins and crosses the partitions. M6 to M7 cuts are spread to the deck's via
# spacing.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# Their supply pins run along M4, under the M5 straps that pass over them.
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# PARTITIONS
# Their supply pins are the M6 straps, met by the M7 straps from above.
define_pdn_grid -name partitions -macro -cells bursa_lane
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Every supply pin placed so far, taps and end caps, must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
