# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# The partitions' views hold a function and a shift set of arcs, each enabled
# by its own value of test_mode. In shift every lane side is timed from
# core_clk through its test clock mux, and the arcs of tx_clk and rx_fclk are
# off. Those pins still get quiet clocks of the shift period, since the views
# list them as clock pins and the timer reports a clock pin without a clock.
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
foreach lane {0 1 2 3} {
  # Quiet lane clock on the partition's clock pin, as above.
  create_clock -name rx_fclk$lane -period 10000 [get_ports rx_fclk$lane]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {tx_clk rx_fclk*}]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift: the clock muxes give every domain core_clk from its pin, and the
# partitions' views take their shift arcs.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They hold still while the chains shift and get the scan ports' budget. hclk
# and the resets are held off by the clock mux and the reset synchronizers.
# Every register behind these ports shifts on core_clk, so the budgets count
# from its mean arrival, and tx_fclk carries core_clk out inverted, as data.
set quiet_inputs [get_ports {rx_data* hclk map_ready demap_data* demap_path* demap_valid hsel
  haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready core_rst_n tx_rst_n hresetn rx_rst_n*}]
set quiet_outputs [get_ports {tx_data* tx_fclk* map_data* map_path* map_valid demap_ready
  hreadyout hrdata* hresp}]
set_input_delay {*}$core -max 2000 $quiet_inputs
set_input_delay {*}$core -min 0 $quiet_inputs
set_output_delay {*}$core -max 2000 $quiet_outputs
set_output_delay {*}$core -min 0 $quiet_outputs
