#!/usr/bin/env bash
# Bad-netlist case: the scan check must fail on a lane netlist with one scan flop's SI cut,
# its SE tied low, or its D on a scan input
# Usage: tests/cases/scan_cut/run.sh [SI|SE|D] [LANE_NETLIST]
set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../../.." && pwd)
pin=${1:-SI}
netlist=${2:-${SCAN_LANE_NETLIST:-$root/build/flow/scl_lane/results/asap7/scl_lane/base/6_final.v}}
out=$root/build/scan/cases/scan_cut_$pin

mkdir -p "$out" || exit 1
python3 "$here/cut.py" --pin "$pin" "$netlist" "$out/scl_lane_cut.v" \
  || { echo "scan_cut: cannot cut $netlist, FAIL"; exit 1; }

SCAN_OUT=$out "$root/tests/scan/run.sh" lane "$out/scl_lane_cut.v" 2>&1 | tee "$out/run.log"
status=$?

# The case passes only when the scan check reports the broken chain
if [ $status -ne 0 ] && grep -q "^scan: lane FAIL$" "$out/run.log"; then
  echo "scan_cut: the scan check failed on the cut $pin as it must, PASS"
  exit 0
fi
echo "scan_cut: the scan check did not fail on the cut $pin, FAIL"
exit 1
