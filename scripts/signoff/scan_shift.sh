#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/own/scan_shift
signoff_out=${SIGNOFF_OUT:-build/signoff}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
top_netlist=${TOP_NETLIST:-$signoff_out/bursa_map/layout/final.v}
lane_netlist=${LANE_NETLIST:-$signoff_out/bursa_lane/layout/final.v}
levels=${SCAN_LEVELS:-bursa_lane bursa_map}
mkdir -p "$out"

fail() {
  echo "FAIL scan_shift: $*" | tee "$out/result.txt"
  exit 1
}

# CELL MODELS
# Yosys reads every cell's function from the typical Liberty, except the
# clock gates' statetable, whose model is written from a template.
libraries=""
for flavour in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no $group $flavour Liberty in $platform/lib/NLDM"
    libraries="$libraries $library"
  done
done
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "Yosys cannot read the Liberty; see $out/cells.log"
: > "$out/icg.v"
for cell in $(zgrep -h -o 'cell *( *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $libraries | sed 's/.*( *//' | sort -u); do
  sed "s/^module CELL /module $cell /" scripts/signoff/scan_shift_icg.v >> "$out/icg.v"
done
[ -s "$out/icg.v" ] || fail "no clock gate in the Liberty"

# Taps, fillers and decaps are in the LEF only and connect no signal.
: > "$out/physical.v"
for cell in $(sed -n 's/^MACRO \([A-Za-z0-9_]*\).*/\1/p' "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef | sort -u); do
  grep -qE "^module $cell ?\(" "$out/cells.v" "$out/icg.v" || echo "module $cell (); endmodule" >> "$out/physical.v"
done
memories="rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv rtl/models/fakeregfile_64x64.sv"

chains_of() {
  sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' "flow/$1/settings.tcl"
}
lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/bursa_pkg.sv)
[ -n "$lanes" ] && [ -n "$(chains_of bursa_lane)" ] && [ -n "$(chains_of bursa_map)" ] \
  || fail "no chain count in the settings or no LANES in rtl/bursa_pkg.sv"

status=0
summary=""
level_failed() {
  echo "FAIL scan_shift/$level: $*" | tee "$work/result.txt"
  summary="$summary, $level: $*"
  status=1
}

for level in $levels; do
  work=$out/$level
  mkdir -p "$work"
  case $level in
    bursa_lane)
      netlists=$lane_netlist
      expected=$(chains_of bursa_lane)
      ;;
    bursa_map)
      netlists="$top_netlist $lane_netlist"
      expected=$(($(chains_of bursa_map) + lanes * $(chains_of bursa_lane)))
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  rm -f "$work/chains.json" "$work/cone.v" "$work/sim.log" "$work/table.txt" "$out/$level.txt"
  missing=""
  for file in $netlists; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    level_failed "no$missing"
    continue
  fi

  # CHAIN TRACE
  python3 scripts/signoff/scan_shift.py trace --top "$level" --expected "$expected" \
    --cells "$out/cells.v" "$out/icg.v" "$out/physical.v" $memories --netlist $netlists \
    --output "$work/chains.json" --cone "$work/cone.v" \
    > "$work/trace.log" 2>&1 || { level_failed "the chains cannot be traced, see $work/trace.log"; continue; }
  python3 scripts/signoff/scan_shift.py testbench --chains "$work/chains.json" --output "$work/scan_shift_chains.svh" \
    >> "$work/trace.log" 2>&1 || { level_failed "no testbench, see $work/trace.log"; continue; }

  # SIMULATION
  # Verilator's scheduler settles every derived clock before the flops
  # update, so zero-delay cells shift one stage an edge across clock trees.
  rm -rf "$work/obj"
  verilator --binary --timing -j 2 --threads 1 --top-module scan_shift_tb --Mdir "$work/obj" \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -CFLAGS -O1 -I"$work" "$out/cells.v" "$out/icg.v" "$out/physical.v" $memories "$work/cone.v" scripts/signoff/scan_shift_tb.sv \
    > "$work/compile.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$work/obj/Vscan_shift_tb" ]; then
    level_failed "Verilator cannot build the testbench, see $work/compile.log"
    continue
  fi
  timeout 600 "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1

  # TABLE
  python3 scripts/signoff/scan_shift.py report --level "$level" --chains "$work/chains.json" \
    --log "$work/sim.log" --table "$work/table.txt" | tee "$work/result.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  summary="$summary, $(tail -1 "$work/result.txt" | sed 's/^[A-Z]* scan_shift\///')"
  cp "$work/table.txt" "$out/$level.txt"
done

if [ $status -eq 0 ]; then
  echo "PASS scan_shift: ${summary#, }" | tee "$out/result.txt"
else
  echo "FAIL scan_shift: ${summary#, }" | tee "$out/result.txt"
fi
exit $status
