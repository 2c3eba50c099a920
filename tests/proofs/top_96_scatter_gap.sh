#!/bin/bash
# Top mutant 96 (draw "control", the gap reset in rtl/scatter.sv): the start
# gap of path 1 keeps its value through reset instead of taking -1. The gap
# is read only where a failing start is pending (open and at most 22 blocks
# written after the last start), and after reset the tail count stays at 31
# until a start is written, which reloads the gap, so the mutant changes no
# output.
#
# Both copies get one more output, the gap of path 1 where the tail count is
# below 31 and zero elsewhere. It adds nothing to either design, and being
# equal in both copies it gives the proof the invariant that it needs. The
# scatter buffer is cut out of both copies.
source "$(dirname "$0")/setup.sh"

python3 tests/proofs/mutate.py rtl/scatter.sv "$work/observed_scatter.sv" --same-name \
  "  input  logic               rst_n,
" \
  "  input  logic               rst_n,
  output logic [11:0]        observed_gap,
" \
  "
endmodule" \
  "
  assign observed_gap = (tail[1] == 5'd31) ? 12'd0 : gap[1];

endmodule"

from="        gap[p]         <= '1;"
change="        if (p != 1) gap[p] <= '1;"
if [ "${1:-}" = "--broken" ]; then
  # Path 1 reloads its gap one place too far at a start
  from="        gap_next  = {1'b0, held[11*p +: 11]} + 12'(update_start_index) - 12'(issue_amount[p]);"
  change="        gap_next  = {1'b0, held[11*p +: 11]} + 12'(update_start_index) - 12'(issue_amount[p]) + 12'(p == 1);"
fi
python3 tests/proofs/mutate.py "$work/observed_scatter.sv" "$work/gate.sv" "$from" "$change"

tests/proofs/miter.sh "$work" scatter \
  "rtl/bursa_pkg.sv rtl/scatter_buffer.sv $work/observed_scatter.sv" "-G PATHS=8" "scatter_buffer*"
