# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_fclk -period 2560 [get_ports rx_fclk]
create_clock -name tx_clk -period 2560 [get_ports tx_clk]

# tx_fclk is tx_clk inverted and driven out beside the transmit data, which is
# timed against it at the pin.
create_generated_clock -name tx_fclk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx_fclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {rx_fclk tx_clk tx_fclk}]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree: tx_fclk leaves through an inverter and a delay cell that
  # match the launch flop, so its edge at the pin is taken to lag tx_clk by
  # the launch flop's clock-to-output and the shared output buffer.
  set_clock_latency 80 [get_clocks tx_fclk]
}

# MODE
# Function: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Function: core_clk stops at the clock muxes. Case analysis alone leaves it
# in the clock network of the lane domains.
set_disable_timing -from B1 -to Y [get_cells {u_rx_clock_mux.select u_tx_clock_mux.select}]
# Function: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_load 4 [all_outputs]
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LANE RECEIVE
set_input_delay -clock rx_fclk -max 2360 [get_ports rx_data*]
set_input_delay -clock rx_fclk -min 200 [get_ports rx_data*]

# LANE TRANSMIT
set_output_delay -clock tx_fclk -clock_fall -max -150 [get_ports tx_data*]
set_output_delay -clock tx_fclk -clock_fall -min 150 [get_ports tx_data*]
# The transmit window is judged on the falling tx_fclk edge that comes from
# the same tx_clk edge that launched the data, so setup moves back one cycle.
set_multicycle_path -setup 0 -to [get_ports tx_data*]
# Hold follows the setup edge back to that same falling edge.
set_multicycle_path -hold -1 -to [get_ports tx_data*]

# CORE SIDE
# The top registers each core-side port at the boundary. The partition gives
# 550 ps of the cycle to the top and keeps the rest for its own flop and buffers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {tx_entry_valid tx_entry_data* tx_entry_start tx_entry_cal
  tx_entry_cr tx_entry_ca lane_config_* scan_in*}]
set core_outputs [get_ports {rx_entry_* tx_entry_ready lane_status_* scan_out*}]
set_input_delay {*}$core -max 550 $core_inputs
set_input_delay {*}$core -min 50 $core_inputs
set_output_delay {*}$core -max 550 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RESETS
# Each domain reset is asynchronous at the pin and released by that domain's
# reset synchronizer, so it is bounded to one core period and has no hold check.
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n}]
set_input_delay -clock core_clk 0 $resets
set_max_delay 1000 -ignore_clock_latency -from $resets
# The synchronizer releases the reset, so removal at the pin is not timed.
set_false_path -hold -from $resets

# CROSSINGS
# Receive FIFO data and Gray write pointer into the core. The data is read only
# after its pointer has crossed, so one core period bounds the skew between bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# Crossing into the core through synchronizers: no hold relation exists.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# Receive FIFO read pointer back to rx_fclk, bounded like the write side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# Crossing into rx_fclk through synchronizers: no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# Transmit FIFO data and Gray write pointer into tx_clk, bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Crossing into tx_clk through synchronizers: no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit FIFO read pointer and the lane status back to the core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Crossing into the core through synchronizers: no hold relation exists.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
