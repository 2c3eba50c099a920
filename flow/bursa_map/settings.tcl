# FLOORPLAN
set core_margin 1.08
set macro_grid {0.432 2.16}         ;# sites and M5 tracks across, rows and M4 tracks up
set macro_halo 1.08
set bus_strip 90.0                  ;# um, twice the plan's, for the wiring of the corner turn
# A register file blocks M1 to M4, so a unit whose own east-west wiring
# crosses a back-to-back pair has only M6 there (review J20). The queue rows
# therefore start east of the gather, scatter and receive filter: their
# 25,391 um2 of cells (top-17's placement) need 56,424 um2 at the placement
# density of 0.45, which is 253.6 um of the 222.48 um core height from the
# lanes' east edge at 345.6 um, so 599.2 um, taken as 600 um. The map output
# and both OAM buffers (about 1,440 um2 more) are left out of the sum, and
# so is the 5,137 um2 of rows that the entry corner takes (review J32).
set queue_x 600.0                   ;# um, west end of both queue rows
# The AHB pins stand over the seam between the gather and the scatter, so
# that the calendar registers settle between their two readers.
set ahb_pin_centre 520.0            ;# um
set entry_corner_width 40.0        ;# um of the east region kept free of rows beside lane 3's column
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
# 0.60 packed the corner turn north of the first regfile pairs. 0.36 spread
# it over the east third, but its wire grew by 12% and global routing's
# overflow by 64%.
set place_density 0.45
# The placer's own estimate (RUDY) spreads a net's demand over its whole
# box and saw the scatter buffer's crossbar as uncongested (56 um2 of cells
# inflated on top-17), while global routing overflowed there. The placer
# takes the global router's congestion instead (review J24).
set routability_options {-routability_use_grt}

# The packer takes the transmit reset through two registers of its own
# per lane slice; the first stands midway to the reset leaf (review J20).
set relay_registers {^u_tx\.u_packer\.g_lane\[\d\]\.reset_near}

# SCAN
set scan_chains 16
set port_buffer BUFx4_ASAP7_75t_L
set lockup_latch DLLx1_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
set scan_mux AO22x1_ASAP7_75t_L    ;# reset synchronizers
set scan_mux_inverter INVx1_ASAP7_75t_L
set scan_clock core_clk             ;# every chain starts and ends on its tree
set scan_out_gate AND2x2_ASAP7_75t_L ;# scan_out low in function

# CLOCK TREE
set clock_min_layer M4
set clock_wire_layer M5
# SLVT buffers and gates took the mean core_clk arrival at the top's
# registers from 766 ps (LVT buffers, RVT gates) to 670 ps on top-12's
# placement, nearer the 600 ps of insertion allowed.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set gate_clone_tile 40.0            ;# um
set gate_clone_registers 64         ;# most registers on one clone
set clock_gate_cell ICGx3_ASAP7_75t_SL
set gate_cluster_size 4             ;# gates on one leaf buffer
set gate_cluster_diameter 20.0      ;# um
set partition_delay_cell BUFx12f_ASAP7_75t_L
set partition_delay_step 17.5       ;# ps, one buffer of the chain at SS
set feed_allowance 40.0             ;# ps, feed buffer and its wire
set feed_window 120.0               ;# ps, earliest tree level a pin is fed from
set feed_rounds 3
set feed_tolerance 10.0             ;# ps, lateness a pin keeps its feed with
set feed_segment 80.0               ;# um, longest feed wire between repeaters
# Every memory input needs 50 ps of hold at every corner, where a register's
# clock-to-output at FF is about 35 ps. Memory clock pins are therefore fed
# and balanced ahead of the registers, by about 52 ps at FF (the tree is
# 0.61 times as fast there), and the write paths give up as much at SS
# (review J37).
set memory_clock_advance 85.0       ;# ps at SS

# CLOCK BALANCE
# Some of the built tree's leaf nets come up to 80 ps early at the top. They
# get buffers up to a target arrival before repair.
set balance_clock core_clk
set balance_cell BUFx4_ASAP7_75t_L
set balance_step 27.0               ;# ps, one BUFx4 of a chain at SS, as measured on the lane
set balance_quantile 0.90           ;# target arrival, as a share of the registers
set balance_rounds 2

# TIMING REPAIR
# The transmit groups are matched inside the partitions, and the top only
# passes them to the pins, so repair leaves them to the partitions' flow.
set forwarded_data {tx_data* tx_fclk*}
set setup_margin 20.0               ;# ps
set hold_margin 10.0                ;# ps
set slew_margin 20                  ;# percent, for the scan_en tree repaired in shift
set shift_hold_guard 300.0          ;# ps of function setup slack within which the shift repair adds no hold delay (review J26)

# GLOBAL ROUTE
set layer_adjustments {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
# The top still overflows in a few places at five rounds of global routing
# (15,093 tracks on top-9). It is routed regardless for a first set of
# figures, with repair left to the tree stage and detailed routing cut to
# its first pass.
set route_with_overflow 1
# Setup is repaired on the global routes, hold is not. Top-22's hold repair
# there ran for over 80 minutes on 5,653 endpoints without finishing its
# first iteration, where the repair after the tree fixes three times as many
# on placement's estimate in 20 minutes.
set global_route_repair 1
set global_route_hold_repair 0
set global_route_rounds 5            ;# each round of overflow removal takes minutes here
set clock_rules 0

# DETAILED ROUTE
# Top-9's first pass took 1 h 39 min at 10 threads (peak 47.8 GB) and left
# 164,832 violations on 15,093 tracks of global overflow; its second pass was
# no faster. The routed top still takes the first pass alone (the end
# iteration counts from 0), so that the stages after it fit one session.
set route_iterations 0

# ECO
# The first routed pass of the top is not repaired after routing.
set eco_mode none
