#!/usr/bin/env bash
# Scan shift simulation of a final gate netlist: tests/scan/run.sh lane|top [NETLIST...]
set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "scan: $*"
  echo "scan: ${level:-?} FAIL"
  exit 1
}

stopped() {
  [ "$2" -eq 124 ] && fail "$1 timed out after $time_limit s, see $3"
  fail "$1 exited with $2, see $3"
}

level=${1:-}
shift || true
results=$root/build/flow
lane_netlist=${SCAN_LANE_NETLIST:-$results/scl_lane/results/asap7/scl_lane/base/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-$results/feshie_scl/results/asap7/feshie_scl/base/6_final.v}

# Level
# The top reads the lane's netlist for the eight lane instances, so it needs both.
case $level in
  lane)
    [ $# -ge 1 ] && lane_netlist=$1
    top=scl_lane
    netlists=("$lane_netlist")
    chains=2
    clocks=(--clock 0-1=isp_clk)
    defines=()
    ;;
  top)
    [ $# -ge 1 ] && top_netlist=$1
    [ $# -ge 2 ] && lane_netlist=$2
    top=feshie_scl
    netlists=("$top_netlist" "$lane_netlist")
    chains=19
    clocks=(--clock 0-17=isp_clk --clock 18=cfg_clk)
    defines=(+define+SCAN_TOP)
    ;;
  *)
    echo "usage: tests/scan/run.sh lane|top [NETLIST...]"
    exit 2
    ;;
esac
out=${SCAN_OUT:-$root/build/scan/$level}
simulator=${SCAN_SIM:-verilator}
time_limit=${SCAN_TIMEOUT:-1800}
start=$(date +%s)

# Tools and inputs
for tool in python3 yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
case $simulator in
  verilator) command -v verilator > /dev/null || fail "verilator not found" ;;
  icarus) command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog not found" ;;
  *) fail "unknown simulator $simulator" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  echo "scan: netlist $netlist"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library=$FLOW_HOME/platforms/asap7/lib/NLDM
macros=("$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_64x256.sv")
for file in "${macros[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out/asap7_cells.v" "$out/chains.svh" "$out/stubs.v" "$out/obj" "$out/sim.vvp" \
  "$out/cells.log" "$out/chains.log" "$out/build.log" "$out/sim.log"

# Cell models
# The TT views are as good as any other here, because only the functions are read.
liberty=()
for flavour in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    matches=("$library"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
    [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] || fail "expected one $group $flavour TT Liberty in $library"
    liberty+=("${matches[0]}")
  done
done
script=""
for file in "${liberty[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/cells.log" -p "${script}write_verilog -noattr $out/asap7_cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models, see $out/cells.log"

# Chains
models=("$out/asap7_cells.v" "$here/../../tb/models/icg_model.v" "${macros[@]}")
trace=(python3 "$here/scan_chains.py" --top "$top" --chains "$chains" "${clocks[@]}"
       --include "$out/chains.svh" --stubs "$out/stubs.v"
       --opaque fakeram_256x64 --opaque fakeram7_64x256)
for file in "${netlists[@]}"; do trace+=(--netlist "$file"); done
for file in "${liberty[@]}"; do trace+=(--liberty "$file"); done
for file in "${models[@]}"; do trace+=(--models "$file"); done
timeout "$time_limit" "${trace[@]}" 2>&1 | tee "$out/chains.log"
status=$?
case $status in
  0) grep -q "^scan: chain structure PASS$" "$out/chains.log" || fail "chain trace gave no result, see $out/chains.log" ;;
  1) grep -q "^scan: chain structure FAIL$" "$out/chains.log" || fail "chain trace stopped, see $out/chains.log" ;;
  *) stopped "chain trace" $status "$out/chains.log" ;;
esac
structure=$status
[ -s "$out/chains.svh" ] || fail "chain trace wrote no $out/chains.svh"

# Simulation
# A chain the trace found broken is still shifted, so that the log shows what it does.
sources=("$here/scan_tb.sv" "${models[@]}" "$out/stubs.v" "${netlists[@]}")
built=$(date +%s)
if [ "$simulator" = verilator ]; then
  timeout "$time_limit" verilator --binary -j 0 --top-module scan_tb --Mdir "$out/obj" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    -Wno-TIMESCALEMOD -Wno-COMBDLY -Wno-LATCH --x-assign unique --x-initial unique \
    -CFLAGS -O0 -I"$out" "${defines[@]}" "${sources[@]}" > "$out/build.log" 2>&1
  status=$?
  [ $status -eq 0 ] || stopped verilator $status "$out/build.log"
  run=("$out/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+7)
else
  timeout "$time_limit" iverilog -g2012 -s scan_tb -o "$out/sim.vvp" -I"$out" \
    "${defines[@]/+define+/-D}" "${sources[@]}" > "$out/build.log" 2>&1
  status=$?
  [ $status -eq 0 ] || stopped iverilog $status "$out/build.log"
  run=(vvp -n "$out/sim.vvp")
fi
ran=$(date +%s)
timeout "$time_limit" "${run[@]}" 2>&1 | tee "$out/sim.log"
status=$?
finished=$(date +%s)
echo "scan: build $((ran - built)) s, simulation $((finished - ran)) s, total $((finished - start)) s"
[ $status -eq 0 ] || stopped simulation $status "$out/sim.log"
grep -Eq "^scan: $chains chains, [0-9]+ bits checked, PASS$" "$out/sim.log" || fail "the shift failed, see $out/sim.log"
[ "$structure" -eq 0 ] || fail "the chain structure is wrong, see $out/chains.log"
echo "scan: $level PASS"
