#!/bin/bash
# Top mutant 22 (draw "all", bursa_map.sv line 200): lane 0 takes its interval
# from lane 1's copy of the register. The copies load the same value under
# reset leaves of one synchronizer, so the mutant changes no output. Every
# instance but the core reset synchronizer is cut out of both copies.
source "$(dirname "$0")/setup.sh"

sources=$(design_sources)
change="lane_interval[1]),
    .lane_config_lane        (2'd0),"
if [ "${1:-}" = "--broken" ]; then
  # A change that does alter the outputs, to show that the proof can fail
  change="lane_interval[1] + 10'd1),
    .lane_config_lane        (2'd0),"
fi
python3 tests/proofs/mutate.py rtl/bursa_map.sv "$work/gate.sv" \
  "lane_interval[0]),
    .lane_config_lane        (2'd0)," "$change"

tests/proofs/miter.sh "$work" bursa_map "$sources" "" \
  "clock_mux* bursa_lane* rx_path* tx_path* ahb_slave* register_file*"
