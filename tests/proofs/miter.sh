#!/bin/bash
# miter.sh WORK TOP "SOURCES" "SLANG OPTIONS" "CUT MODULES" ["TIES"] [PDR SECONDS]
#
# Sequential equivalence of TOP (gold) and TOP_mutant (gate), both read from
# SOURCES, the gate from WORK/gate*.sv. Every instance of the modules named
# in CUT MODULES (name patterns) is removed from both flattened copies and its
# ports become miter ports: its outputs are shared inputs and its inputs are
# compared, so the proof holds for any behaviour of those instances. TIES
# lists input assumptions as PORT=DRIVER pairs (for example
# lane_rst_n[1]=rst_n): that input port, or bit of it, is then driven from
# another input in both copies alike. Both copies start
# from all registers at zero and then see any input sequence, resets
# included. Exit 0 only when the proof closes.
set -euo pipefail

work=$1
top=$2
sources=$3
options=$4
cut=$5
ties=${6:-}
seconds=${7:-600}

cut_modules=""
cut_cells=""
for module in $cut; do
  cut_modules="$cut_modules $module"
  cut_cells="$cut_cells gold/t:$module gate/t:$module"
done
if [ -n "$cut" ]; then
  cut_modules="blackbox $cut_modules"
  cut_cells="expose -evert $cut_cells"
fi
tie_commands=""
for tie in $ties; do
  port=${tie%%=*}
  for copy in gold gate; do
    tie_commands="$tie_commands; cd $copy; delete -port ${port%%[*}; connect -set $port ${tie#*=}; cd .."
  done
done

# MITER
yosys -q -l "$work/yosys.log" -p "
  read_slang --keep-hierarchy --allow-use-before-declare $sources $work/gate*.sv --top $top --top ${top}_mutant $options
  rename $top gold
  rename ${top}_mutant gate
  chformal -remove
  $cut_modules
  flatten gold gate
  $cut_cells
  $tie_commands
  async2sync
  miter -equiv -flatten gold gate miter
  hierarchy -top miter
  memory_map
  opt -fast
  setundef -zero -init
  dffunmap
  formalff -clk2ff
  techmap
  opt -fast
  aigmap
  opt_clean
  stat
  write_aiger -zinit $work/miter.aig
" > /dev/null

# PROOF
# ABC's sequential equivalence: signal correspondence, induction,
# interpolation and property directed reachability on what is left.
(cd "$work" && yosys-abc -c "read_aiger miter.aig; print_stats; dprove -T $seconds") > "$work/abc.log" 2>&1 || true
cat "$work/abc.log"
if grep -q "Networks are equivalent" "$work/abc.log"; then
  echo "PROOF CLOSED"
  exit 0
fi
echo "PROOF NOT CLOSED"
exit 1
