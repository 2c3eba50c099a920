# LANE PARTITIONS
# The top's SDC leaves the partitions' inner cells and clock crossings to the
# lane's own SDC. Flat, they are repeated for every copy with the top's clocks.
if {$mode eq "func"} {
  foreach lane $lanes {
    # Function: core_clk stops at the lane's clock muxes. Case analysis alone
    # leaves it in the clock network of the lane domains.
    set_disable_timing -from B1 -to Y [get_cells [list $lane/u_rx_clock_mux.select $lane/u_tx_clock_mux.select]]
  }
  # Receive FIFO data and Gray write pointer into the core. The data is read
  # only after its pointer has crossed, so one core period bounds the skew.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk*] -to [get_clocks core_clk]
  # Crossing into the core through synchronizers: no hold relation exists.
  set_false_path -hold -from [get_clocks rx_fclk*] -to [get_clocks core_clk]
  # Receive FIFO read pointer back to rx_fclk, bounded like the write side.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk*]
  # Crossing into rx_fclk through synchronizers: no hold relation exists.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk*]
  # Transmit FIFO data and Gray write pointer into tx_clk, bounded to one core period.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
  # Crossing into tx_clk through synchronizers: no hold relation exists.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
  # Transmit FIFO read pointer and the lane status back to the core.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
  # Crossing into the core through synchronizers: no hold relation exists.
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
}
