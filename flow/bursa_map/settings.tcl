# FLOORPLAN
set core_margin 1.08
set macro_grid {0.432 2.16}         ;# sites and M5 tracks across, rows and M4 tracks up
set macro_halo 1.08
set bus_strip 45.0
set pin_layer M5
set south_pitch 0.144
set north_pitch 0.144
set pin_size {0.024 0.4}

# ROUTING
set min_layer M2
set max_layer M7
set supply_pin_layer M7

# MACROS AND BLOCKS
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}
set block_views {bursa_lane}

# PLACEMENT
set timing_driven 0
set place_density 0.60
