# FLOORPLAN
set utilization 0.56
set die_width 86.4                  ;# two deskew macros and their channels, 200 x 0.432
set core_margin 1.08
set pin_layer M5
set south_pitch 0.144               ;# three M5 tracks
set north_pitch 0.096               ;# two M5 tracks
set pin_size {0.024 0.4}

# ROUTING
set min_layer M2
set max_layer M6
set supply_pin_layer M6

# MACROS AND BLOCKS
set macro_masters {}
set block_views {}

# PLACEMENT
set timing_driven 1
set place_density 0.65
set threads 4
