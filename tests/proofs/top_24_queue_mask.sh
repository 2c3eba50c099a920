#!/bin/bash
# Top mutant 24 (draw "all", regfile_64x64.sv line 13): write mask pin 61 of
# macro 8 in bank 1 of the receive path queue is held at 0. That pin covers
# tag bit 69 of place 7, one of the three tag bits that are always zero, and
# the map scheduler reads only the block and the start and terminate tags of
# a place, so the mutant changes no output. The receive path is proved with
# its deskew, gather, filter, map output and every other queue macro cut out.
source "$(dirname "$0")/setup.sh"

pin=61
if [ "${1:-}" = "--broken" ]; then
  # Pin 55 covers block bit 63 of place 6, which the map does send
  pin=55
fi
python3 tests/proofs/mutate.py rtl/path_queue.sv "$work/gate_queue.sv" \
  ".wmask (bank_mask_bits[b][64*m +: 64])," \
  ".wmask ((b == 1 && m == 8) ? (bank_mask_bits[b][64*m +: 64] & ~(64'd1 << $pin)) : bank_mask_bits[b][64*m +: 64]),"
python3 tests/proofs/mutate.py rtl/rx_path.sv "$work/gate_rx_path.sv" \
  "  path_queue #(.PATHS(PATHS), .GIVE_BACK(2)) u_queue (" \
  "  path_queue_mutant #(.PATHS(PATHS), .GIVE_BACK(2)) u_queue ("

sources=$(design_sources)
cut="deskew* gather* rx_filter* map_output* regfile_64x64*g_bank?0?.*"
for macro in 0 1 2 3 4 5 6 7; do
  cut="$cut regfile_64x64*g_bank?1?.g_macro?$macro?.*"
done
tests/proofs/miter.sh "$work" rx_path "$sources" "-G PATHS=8" "$cut"
