# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period 2560 [get_ports rx_fclk$lane]
  # tx_fclkL is tx_clk inverted in lane L and driven out beside its transmit
  # data, which is timed against it at the pin.
  create_generated_clock -name tx_fclk$lane -source [get_ports tx_clk] -divide_by 1 -invert \
    [get_ports tx_fclk$lane]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {rx_fclk* tx_clk tx_fclk*}]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree: each tx_fclk leaves its lane through an inverter and a
  # delay cell that match the launch flop, so its edge at the pin is taken to
  # lag tx_clk by the launch flop's clock-to-output and the output buffer.
  set_clock_latency 80 [get_clocks tx_fclk*]
  # Before the tree: the partitions' views carry their own insertion of 150
  # to 190 ps at SS, which the top's tree takes up by reaching their clock
  # pins that much before its own registers. The pins get that lead now, so
  # that paths into and out of the partitions are placed as they will be
  # timed.
  set_clock_latency -170 [get_pins {u_lane*/core_clk u_lane*/tx_clk}]
}

# MODE
# Function: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Function: core_clk stops at the AHB clock mux. Case analysis alone leaves it
# in the clock network of hclk.
set_disable_timing -from B1 -to Y [get_cells u_hclk_mux.select]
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
# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]

# LANE RECEIVE
set_input_delay -clock rx_fclk0 -max 2360 [get_ports rx_data0*]
set_input_delay -clock rx_fclk0 -min 200 [get_ports rx_data0*]
set_input_delay -clock rx_fclk1 -max 2360 [get_ports rx_data1*]
set_input_delay -clock rx_fclk1 -min 200 [get_ports rx_data1*]
set_input_delay -clock rx_fclk2 -max 2360 [get_ports rx_data2*]
set_input_delay -clock rx_fclk2 -min 200 [get_ports rx_data2*]
set_input_delay -clock rx_fclk3 -max 2360 [get_ports rx_data3*]
set_input_delay -clock rx_fclk3 -min 200 [get_ports rx_data3*]

# LANE TRANSMIT
foreach lane {0 1 2 3} {
  set_output_delay -clock tx_fclk$lane -clock_fall -max -150 [get_ports tx_data$lane*]
  set_output_delay -clock tx_fclk$lane -clock_fall -min 150 [get_ports tx_data$lane*]
}
# The transmit window is judged on the falling tx_fclk edge that comes from
# the same tx_clk edge that launched the data, so setup moves back one cycle.
set_multicycle_path -setup 0 -to [get_ports tx_data*]
# Hold follows the setup edge back to that same falling edge.
set_multicycle_path -hold -1 -to [get_ports tx_data*]

# FRAMER LINK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set framer_inputs [get_ports {map_ready demap_data* demap_path* demap_valid}]
set framer_outputs [get_ports {map_data* map_path* map_valid demap_ready}]
set_input_delay {*}$core -max 450 $framer_inputs
set_input_delay {*}$core -min 0 $framer_inputs
set_output_delay {*}$core -max 500 $framer_outputs
set_output_delay {*}$core -min 0 $framer_outputs

# AHB-LITE
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$ahb -max 2000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 2000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# SCAN PORTS
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# In function scan_en holds every scan flop on its functional input, so
# scan_in reaches no register that captures it and scan_out carries nothing.
# The scan inputs' setup arcs take no condition from scan_en, so these paths
# are false here and timed in shift.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# RESETS
# Each domain reset is asynchronous at the pin and released by that domain's
# reset synchronizers, so it is bounded to one core period and has no hold check.
set resets [get_ports {core_rst_n tx_rst_n hresetn rx_rst_n*}]
set_input_delay -clock core_clk 0 $resets
set_max_delay 1000 -ignore_clock_latency -from $resets
# The synchronizers release the resets, so removal at the pin is not timed.
set_false_path -hold -from $resets

# CROSSINGS
# AHB request, held address and data into the core. The core samples them
# after the request toggle has crossed, so one core period bounds the skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Crossing into the core through synchronizers: no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge and held read data back to hclk, bounded like the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Crossing into hclk through synchronizers: no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
