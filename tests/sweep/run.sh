#!/bin/bash
# Transmit rate sweep with short packets: builds the bench with Verilator and
# runs test "sweep" over one to eight paths on random calendars, for each
# packet shape below, then tabulates the results with summarize.py.
# Usage: tests/sweep/run.sh OUT_DIR [JOBS]   (RTL_DIR overrides rtl/)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
jobs=${2:-4}
rtl_dir=${RTL_DIR:-$root/rtl}

# BUILD
mkdir -p "$out/obj"
: > "$out/models.sv"
for model in "$root"/rtl/models/*.sv; do
  printf '/* verilator coverage_off */\n`include "%s"\n' "$model" >> "$out/models.sv"
done
design_files=$(python3 -c "
import json, sys
d = json.load(open('$root/design.json'))
print(' '.join(f.replace('rtl/', '$rtl_dir/', 1) for f in d['files']))")
bench_files=$(python3 -c "
import json
d = json.load(open('$root/design.json'))
print(' '.join('$root/' + f for f in d['bench']['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module bursa_map_tb -o bench --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$rtl_dir" -I"$root" "$out/models.sv" $design_files $bench_files > "$out/verilate.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1

# RUNS
# shape: name shortest longest fewest_idles most_idles first_calendar last_calendar
shapes="short 2 6 0 3 1 50
short_idles 2 6 1 4 1 10
medium 10 16 1 4 1 6
long 40 400 0 3 1 4"
while read -r shape shortest longest fewest most first last; do
  mkdir -p "$out/$shape"
  for paths in 1 2 3 4 5 6 7 8; do
    for calendar in $(seq "$first" "$last"); do
      interval=$(( 48 + (calendar * 37 + paths * 11) % 43 ))
      echo "$out/$shape/p${paths}_c${calendar}.log +paths=$paths +calendar=$calendar +interval=$interval" \
           "+shortest=$shortest +longest=$longest +fewest_idles=$fewest +most_idles=$most"
    done
  done
done <<< "$shapes" | xargs -P "$jobs" -L 1 sh -c \
  'log=$0; cd '"$root"' && timeout 600 '"$out"'/obj/bench +verilator+seed+1 +test=sweep "$@" > "$log" 2>&1 || true'

python3 "$root/tests/sweep/summarize.py" "$out"
