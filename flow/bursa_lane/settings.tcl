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
set clock_min_layer M4
# The first routed run took 15 minutes a pass of detailed routing with M2 and
# M3 at 43% and 50% of their capacity and M4 to M6 at 4 to 23%, so global
# routing now leaves more of the lower layers free.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15}

# MACROS AND BLOCKS
set macro_masters {}
set block_views {}

# PLACEMENT
set timing_driven 1
set place_density 0.65

# SCAN
set scan_chains 8
set port_buffer BUFx4_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
set scan_mux AO22x1_ASAP7_75t_L    ;# reset synchronizers
set scan_mux_inverter INVx1_ASAP7_75t_L
set scan_clock core_clk             ;# every chain starts and ends on its tree

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set captured_data {rx_data*}
set forward_delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set forward_tolerance 8.0           ;# ps off the centre of a pin window
set forwarded_clock tx_fclk
set forwarded_data {tx_data*}

# TIMING REPAIR
set setup_margin 20.0               ;# ps
set hold_margin 10.0                ;# ps, as routing and extraction read hold a few ps worse
set slew_margin 20                  ;# percent, for the scan_en tree repaired in shift

# ECO
# Hold is repaired once more on the routed lane, in the mode that routing
# moved furthest from the repair before it.
set eco_mode shift
