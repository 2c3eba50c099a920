#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

source_kind=${1:-rtl}
out=build/own/reset_x/$source_kind
signoff_out=${SIGNOFF_OUT:-build/signoff}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
  echo "FAIL reset_x/$source_kind: $*" | tee "$out/result.txt"
  exit 1
}

# SOURCES
case $source_kind in
  rtl)
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
      || fail "design.json cannot be read"
    ;;
  synth)
    top_netlist=${TOP_NETLIST:-build/bursa_map/synth.v}
    lane_netlist=${LANE_NETLIST:-build/bursa_lane/synth.v}
    ;;
  final)
    top_netlist=${TOP_NETLIST:-$signoff_out/bursa_map/layout/final.v}
    lane_netlist=${LANE_NETLIST:-$signoff_out/bursa_lane/layout/final.v}
    ;;
  *)
    fail "unknown source (rtl, synth or final)"
    ;;
esac
models="rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv rtl/models/fakeregfile_64x64.sv"
for file in ${files:-} ${top_netlist:-} ${lane_netlist:-} $models; do
  [ -f "$file" ] || fail "no $file"
done

# RTL
# Icarus reads the SystemVerilog as written, except two modules: gather indexes
# struct member arrays in a loop, and map_scheduler uses a signal before its
# declaration. Those two are simulated as Yosys elaborates them at the top's
# PATHS, and the parameter is declared again so that their parents can pass it.
elaborated="gather map_scheduler"
if [ "$source_kind" = rtl ]; then
  paths=$(sed -n 's/^ *parameter int PATHS = \([0-9]*\).*/\1/p' rtl/bursa_map.sv | head -1)
  [ -n "$paths" ] || fail "no PATHS default in rtl/bursa_map.sv"
  sources=""
  for module in $elaborated; do
    yosys -q -l "$out/$module.log" -p "read_slang rtl/bursa_pkg.sv rtl/$module.sv --top $module \
      -G PATHS=$paths --allow-use-before-declare; proc; write_verilog -noattr $out/$module.v" \
      > /dev/null 2>&1 || fail "Yosys cannot elaborate $module; see $out/$module.log"
    sed -i "0,/);/s//);\n  parameter PATHS = $paths;/" "$out/$module.v"
    sources="$sources $out/$module.v"
  done
  for file in $files; do
    case " $elaborated " in
      *" $(basename "$file" .sv) "*) ;;
      *) sources="$sources $file" ;;
    esac
  done
else
  # The kit ships Verilog models of its RVT cells only. The LVT and SLVT
  # cells behave alike, so their models are the same text under their names.
  cells=$out/cells.v
  : > "$cells"
  for flavour in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      model=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
      [ -n "$model" ] || fail "no $group model in $platform/verilog/stdcell"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >> "$cells"
    done
  done
  sources="$cells $top_netlist $lane_netlist"
fi

# SIMULATION
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb $sources $models scripts/signoff/reset_x_tb.sv \
  > "$out/compile.log" 2>&1 || fail "Icarus cannot compile the design; see $out/compile.log"
# A few microseconds take two to four minutes on either source.
timeout 1800 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || fail "the simulation stopped; see $out/sim.log"

checked=$(grep '^CHECKED' "$out/sim.log")
unknown=$(sed -n 's/^UNKNOWN SAMPLES \([0-9]*\)$/\1/p' "$out/sim.log")
[ -n "$checked" ] && [ -n "$unknown" ] || fail "the simulation did not finish; see $out/sim.log"
first=$(grep -m1 '^UNKNOWN [0-9]' "$out/sim.log" | sed 's/^UNKNOWN //')
outputs=$(sed -n 's/^UNKNOWN OUTPUT //p' "$out/sim.log" | paste -sd, | sed 's/,/, /g')
if [ "$unknown" -eq 0 ]; then
  echo "PASS reset_x/$source_kind: 0 unknown samples (${checked#CHECKED })" | tee "$out/result.txt"
else
  echo "FAIL reset_x/$source_kind: $unknown unknown samples of $outputs, first at $first" | tee "$out/result.txt"
  exit 1
fi
