name,figure,value
bursa_lane,bench_carried_gbps,399.1
bursa_lane,bench_steady_end_ns,25732
bursa_lane,bench_steady_start_ns,17732
bursa_lane,cell_area_um2,3926.09
bursa_lane,core_area_um2,6095.61
bursa_lane,die_area_um2,6438.53
bursa_lane,excepted_endpoints,2266
bursa_lane,exceptions,17
bursa_lane,hold_slack_ns,0.009703
bursa_lane,max_delays_ns,1
bursa_lane,multicycles,-1
bursa_lane,period_ns,1
bursa_lane,power_mw,5.98437
bursa_lane,setup_slack_ns,0.033777
bursa_lane,synth_cells,16587
bursa_lane,timed_endpoints,27521
bursa_lane,wire_length_um,146905
