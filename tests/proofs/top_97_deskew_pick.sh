#!/bin/bash
# Top mutant 97 (draw "control", deskew_buffer.sv line 201, lane 1 only): the
# first block's head copy of lane 1 moves on when slot 0 holds a period start
# on some lanes only. Its word is never loaded, since every other copy and
# the controller hold, and the exit from alignment that follows in the next
# cycle resets the copy, so the mutant changes no output of the deskew. The
# deskew memories are cut out of both copies.
#
# Assumption: the buffers' resets (lane_rst_n) equal the controller's
# (rst_n). All five are leaves of the core reset synchronizer, registers with
# the same input, clock and asynchronous clear, so they never differ.
source "$(dirname "$0")/setup.sh"

# Lane 1's buffer is the mutated module, given its lane as a parameter
from="pick[c][0] && slot_split[0]"
change="pick[c][0] && slot_split[0] && !(LANE == 1 && c == 0)"
if [ "${1:-}" = "--broken" ]; then
  # Lane 1's first block starts from the wrong half after reset or an exit
  from="pick[c] <= 4'b0001;"
  change="pick[c] <= (LANE == 1 && c == 0) ? 4'b0010 : 4'b0001;"
fi
python3 tests/proofs/mutate.py rtl/deskew_buffer.sv "$work/gate_buffer.sv" \
  "module deskew_buffer (" "module deskew_buffer #(parameter int LANE = 0) (" "$from" "$change"
python3 tests/proofs/mutate.py rtl/deskew.sv "$work/gate_deskew.sv" \
  "    deskew_buffer u_buffer (" "    deskew_buffer_mutant #(.LANE(lane)) u_buffer ("

tests/proofs/miter.sh "$work" deskew \
  "rtl/models/*.sv rtl/bursa_pkg.sv rtl/sram_64x256.sv rtl/sram_64x28.sv rtl/deskew_buffer.sv rtl/deskew_control.sv rtl/deskew_serializer.sv rtl/deskew.sv" \
  "" "sram_64x256* sram_64x28*" \
  "lane_rst_n[0]=rst_n lane_rst_n[1]=rst_n lane_rst_n[2]=rst_n lane_rst_n[3]=rst_n"
