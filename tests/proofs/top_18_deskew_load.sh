#!/bin/bash
# Top mutant 18 (draw "all", deskew_control.sv line 331): a word is loaded in
# the cycle in which the head slot holds a period start on some lanes only.
# The exit from alignment one cycle later clears the word stage, and the
# gather drops the extra word with the flush and returns its credit. The
# receive path is proved from the lane entries to the gather's output, with
# the deskew memories and everything after the gather cut out.
#
# Assumption: the receive path's reset inputs are equal. All are leaves of
# the core reset synchronizer, registers with the same input, clock and
# asynchronous clear, so they never differ.
source "$(dirname "$0")/setup.sh"

from="assign load = aligned && head_valid && credit && !misaligned;"
change="assign load = aligned && head_valid && credit;"
if [ "${1:-}" = "--broken" ]; then
  # The word is loaded with the split start and no exit follows
  from="      cause_misaligned <= misaligned;"
  change="      cause_misaligned <= 1'b0;"
fi
python3 tests/proofs/mutate.py rtl/deskew_control.sv "$work/gate_control.sv" "$from" "$change"
python3 tests/proofs/mutate.py rtl/deskew.sv "$work/gate_deskew.sv" \
  "  deskew_control #(.CREDITS(CREDITS)) u_control (" "  deskew_control_mutant #(.CREDITS(CREDITS)) u_control ("
python3 tests/proofs/mutate.py rtl/rx_path.sv "$work/gate_rx_path.sv" \
  "  deskew #(.CREDITS(CREDITS)) u_deskew (" "  deskew_mutant #(.CREDITS(CREDITS)) u_deskew ("

sources=$(design_sources)
ties="queue_rst_n=deskew_rst_n map_rst_n=deskew_rst_n"
for bit in 0 1 2 3; do
  ties="$ties lane_rst_n[$bit]=deskew_rst_n gather_rst_n[$bit]=deskew_rst_n"
done
tests/proofs/miter.sh "$work" rx_path "$sources" "-G PATHS=8" \
  "sram_64x256* sram_64x28* rx_filter* path_queue* map_scheduler* map_output*" "$ties" 2400
