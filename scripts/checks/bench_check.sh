#!/usr/bin/env bash
# Bench tests kept out of the sign-off bench, in Verilator: bench_check.sh CHECK TEST[,TEST...]
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
check=${1:-}
tests=${2:-}

fail() {
  echo "${check:-bench_check}: $*"
  echo "${check:-bench_check}: FAIL"
  exit 1
}

[ -n "$check" ] && [ -n "$tests" ] || fail "usage: bench_check.sh CHECK TEST[,TEST...]"
out=$root/build/checks/$check

for tool in verilator make python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# sources: the top's RTL, the bench and the project's own macro and clock gate models
rtl=$(cd "$root" && python3 -c '
import json, sys
files = json.load(open("designs/feshie_scl.json"))["files"]
if not files:
    sys.exit("no files listed")
print("\n".join(files))
') || fail "cannot read the file list of designs/feshie_scl.json"

sources=("$root"/tb/models/*.sv "$root/tb/models/icg_model.v")
while read -r file; do
  sources+=("$root/$file")
done <<< "$rtl"
sources+=("$root/tb/feshie_scl_tb.sv")

for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
for test_name in ${tests//,/ }; do
  [ -f "$root/tests/cases/$test_name/meta.hex" ] || fail "missing case tests/cases/$test_name"
done

# build
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe \
  --top-module feshie_scl_tb -o bench --x-initial unique --x-assign unique \
  -I"$root/tb" -I"$root/rtl" "${sources[@]}" > "$out/build.log" 2>&1 \
  || fail "verilator exited with $?, see $out/build.log"
make -C "$out/obj" -f Vfeshie_scl_tb.mk -j 4 >> "$out/build.log" 2>&1 \
  || fail "the C++ build failed, see $out/build.log"

# run
(cd "$root" && timeout 300 "$out/obj/bench" +test="$tests" +cases=tests/cases +period_ns=0.909) \
  > "$out/run.log" 2>&1
status=$?
grep -E '^frame [0-9]+ .*: period|^ERROR' "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log" || fail "no BENCH PASS in $out/run.log (exit $status)"
[ $status -eq 0 ] || fail "the bench exited with $status"
echo "$check: PASS"
