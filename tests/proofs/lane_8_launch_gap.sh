#!/bin/bash
# Lane mutant 8 (draw "all", lane_tx_launch.sv line 41): in_gap toggles
# instead of holding while the line has not started. Once the line runs,
# advance stays 1 until reset and in_gap follows gap as before.
#
# Assumption: gap is 0 in the first cycle of advance after reset. The frame
# and the launch share their reset, so the frame is at position 0 then, and
# gap is 1 only if the FIFO head is not a start entry. The write side drops
# every entry up to the first start after a reset of either side, and the
# line starts only with four entries held, so the head is that start.
source "$(dirname "$0")/setup.sh"

if [ "${1:-}" = "--broken" ]; then
  # Without the assumption the mutant does change the underrun report
  assumption=0
else
  assumption=1
fi
python3 tests/proofs/mutate.py rtl/lane_tx_launch.sv "$work/gate.sv" \
  "      end
    end
  end

  // LAUNCH REGISTERS" \
  "      end
    end else begin
      in_gap <= !in_gap;
    end
  end

  // LAUNCH REGISTERS"

cat > "$work/proof.sv" <<SV
module launch_proof (
  input logic         clk,
  input logic         rst_n,
  input logic [11:0]  fifo_used,
  input logic         gap,
  input logic [263:0] word
);
  logic         advance_gold, advance_gate;
  logic [263:0] tx_data_gold, tx_data_gate;
  logic         underrun_gold, underrun_gate;
  logic         started;

  lane_tx_launch gold (.clk, .rst_n, .fifo_used, .advance(advance_gold), .gap, .word,
                       .tx_data(tx_data_gold), .underrun_toggle(underrun_gold));
  lane_tx_launch_mutant gate (.clk, .rst_n, .fifo_used, .advance(advance_gate), .gap, .word,
                              .tx_data(tx_data_gate), .underrun_toggle(underrun_gate));

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b0;
    else if (advance_gold) started <= 1'b1;
  end

  always_comb begin
    if ($assumption && advance_gold && !started) assume (!gap);
    assert (advance_gold == advance_gate);
    assert (tx_data_gold == tx_data_gate);
    assert (underrun_gold == underrun_gate);
  end
endmodule
SV

cat > "$work/proof.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --allow-use-before-declare bursa_pkg.sv lane_tx_launch.sv gate.sv proof.sv --top launch_proof
prep -top launch_proof
setundef -zero -init

[files]
rtl/bursa_pkg.sv
rtl/lane_tx_launch.sv
$work/gate.sv
$work/proof.sv
SBY

sby -f -d "$work/sby" "$work/proof.sby" > "$work/sby.log" 2>&1 || true
tail -n 5 "$work/sby.log"
if grep -q "DONE (PASS" "$work/sby.log"; then
  echo "PROOF CLOSED"
  exit 0
fi
echo "PROOF NOT CLOSED"
exit 1
