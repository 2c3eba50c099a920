#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

source_kind=${1:-rtl}
out=${RESET_X_OUT:-build/own/reset_x/$source_kind}
testbench=${TESTBENCH:-scripts/signoff/reset_x_tb.sv}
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
for file in ${files:-} ${top_netlist:-} ${lane_netlist:-} $models $testbench; do
  [ -f "$file" ] || fail "no $file"
done

# RTL
# No Icarus 13 language flag makes it accept two constructs, so four modules
# are simulated as Yosys elaborates them. deskew_buffer, path_queue and gather index an outer
# dimension of a packed array with a loop variable (pick[s][k]), which Icarus
# takes only with a constant index. deskew_control uses go_pointer before its
# declaration.
#
# The elaboration keeps the processes (--no-proc), so an if or case on an
# unknown value still takes its else or default branch, as in the RTL. proc
# would turn them into multiplexers, which merge both arms bitwise and so show
# unknowns that the RTL never has. Yosys writes the combinational processes
# as always @*, which Icarus does not run at time zero, so they are turned
# back into always_comb. Otherwise a process whose inputs never change after
# time zero would hold an unknown that the RTL does not have.
#
# Each module is elaborated once for every parameter set that its parents
# pass, and a wrapper under the module's own name picks the variant. A
# parameter set that has no variant stops the simulation.
if [ "$source_kind" = rtl ]; then
  paths=$(sed -n 's/^ *parameter int PATHS = \([0-9]*\).*/\1/p' rtl/bursa_map.sv | head -1)
  credits=$(sed -n 's/^ *localparam int CREDITS = \([0-9]*\).*/\1/p' rtl/rx_path.sv | head -1)
  [ -n "$paths" ] || fail "no PATHS default in rtl/bursa_map.sv"
  [ -n "$credits" ] || fail "no CREDITS in rtl/rx_path.sv"
  elaborated="gather deskew_buffer deskew_control path_queue"

  # The receive queue gives back after two cycles, and the transmit queue
  # frees its places as they are read.
  variants="gather:PATHS=$paths,CREDITS=$credits deskew_buffer: deskew_control:CREDITS=$credits
    path_queue:PATHS=$paths,GIVE_BACK=2 path_queue:PATHS=$paths,HOLD_READ=0"

  blackboxes=""
  for file in $files; do
    module=$(basename "$file" .sv)
    case " bursa_pkg $elaborated " in
      *" $module "*) ;;
      *) blackboxes="$blackboxes --blackboxed-module $module" ;;
    esac
  done

  sources=""
  for module in $elaborated; do
    wrapper=$out/$module.v
    choices=""
    number=0
    for variant in $variants; do
      [ "${variant%%:*}" = "$module" ] || continue
      settings=${variant#*:}
      number=$((number + 1))
      name=${module}_variant$number
      overrides=""
      condition=""
      for setting in ${settings//,/ }; do
        overrides="$overrides -G $setting"
        condition="$condition && ${setting/=/ == }"
      done
      yosys -q -l "$out/$name.log" -p "read_slang $files $models --top $module $overrides $blackboxes \
        --allow-use-before-declare --no-proc; rename $module $name; write_verilog -noattr $out/$name.v" \
        > /dev/null 2>&1 || fail "Yosys cannot elaborate $module ($settings); see $out/$name.log"
      sed -i 's/^  always @\* begin$/  always_comb begin/' "$out/$name.v"
      sources="$sources $out/$name.v"
      choices="$choices  if (1${condition}) begin : g_variant$number\n    $name u_variant (.*);\n  end else\n"
    done
    [ "$number" -gt 0 ] || fail "no parameter set for $module"

    # WRAPPER
    {
      sed -n "/^module $name(/,/);/p" "$out/$name.v" | sed "1s/^module $name(/module $module(/"
      sed -n '/^module/,/^)/s/^ *parameter int \([A-Za-z_]*\) *= *\([0-9]*\).*/  parameter \1 = \2;/p' "rtl/$module.sv"
      grep -E '^  (input|output|inout) ' "$out/$name.v"
      printf "$choices"
      printf '  begin : g_no_variant\n    initial begin\n'
      printf '      $display("NO VARIANT of %s for %%m");\n      $finish;\n    end\n  end\n' "$module"
      echo "endmodule"
    } > "$wrapper"
    sources="$sources $wrapper"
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
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb $sources $models "$testbench" \
  > "$out/compile.log" 2>&1 || fail "Icarus cannot compile the design; see $out/compile.log"
# A few microseconds take two to four minutes on either source.
timeout 1800 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || fail "the simulation stopped; see $out/sim.log"

missing=$(sed -n 's/^NO VARIANT of //p' "$out/sim.log" | paste -sd, | sed 's/,/, /g')
[ -z "$missing" ] || fail "no elaborated variant of $missing"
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
