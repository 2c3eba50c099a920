name,figure,value
bursa_lane,bench_carried_gbps,399.1
bursa_lane,bench_steady_end_ns,25732
bursa_lane,bench_steady_start_ns,17732
bursa_lane,cell_area_um2,3934.33
bursa_lane,core_area_um2,6141.1
bursa_lane,die_area_um2,6485.18
bursa_lane,excepted_endpoints,2264
bursa_lane,exceptions,17
bursa_lane,hold_slack_ns,0.010044
bursa_lane,max_delays_ns,1
bursa_lane,multicycles,-1
bursa_lane,period_ns,1
bursa_lane,power_mw,5.98314
bursa_lane,setup_slack_ns,0.042601
bursa_lane,synth_cells,16764
bursa_lane,timed_endpoints,27501
bursa_lane,wire_length_um,148091
