#!/bin/bash
# Top mutant 109 (draw "control", demap_input.sv line 90): the ready copy of
# block 5 comes out of reset at 1. Block 5 of the input register then loads
# during reset, but that register is read only for a word accepted after
# reset, which loads it again, so the mutant changes no output.
source "$(dirname "$0")/setup.sh"

if [ "${1:-}" = "--broken" ]; then
  # Block 5 of the input register never loads, which does reach the queue
  python3 tests/proofs/mutate.py rtl/demap_input.sv "$work/gate.sv" "copy <= ready_next;" "copy <= ready_next && k != 5;"
else
  python3 tests/proofs/mutate.py rtl/demap_input.sv "$work/gate.sv" "copy <= 1'b0;" "copy <= (k == 5);"
fi

tests/proofs/miter.sh "$work" demap_input "rtl/bursa_pkg.sv rtl/demap_input.sv" "-G PATHS=8" ""
