#!/usr/bin/env bash
# Four-state reset check of feshie_scl in Icarus Verilog
set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/xprop

fail() {
  echo "xprop: $*"
  echo "xprop: FAIL"
  exit 1
}

# tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# sources
design=$root/designs/feshie_scl.json
[ -f "$design" ] || fail "missing $design"

rtl=$(cd "$root" && python3 -c '
import json, sys
files = json.load(open("designs/feshie_scl.json"))["files"]
if not files:
    sys.exit("no files listed")
print("\n".join(files))
') || fail "cannot read the file list of $design"

sources=("$here/feshie_scl_xprop.sv" "$here/../../tb/models/icg_model.v")
while read -r file; do
  sources+=("$root/$file")
done <<< "$rtl"

models=("$root"/tb/models/*.sv)
[ -e "${models[0]}" ] || fail "no macro models in $root/tb/models"
sources+=("${models[@]}")

for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# build
iverilog -V 2>&1 | head -n 1
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/xprop.vvp" "$out/run.log"

iverilog -g2012 -s feshie_scl_xprop -o "$out/xprop.vvp" "${sources[@]}" > "$out/build.log" 2>&1
status=$?

# Icarus says "sorry" for each constant part select in an always_comb. These only widen
# the sensitivity list, so we count them rather than print them.
grep -v 'sorry: constant selects in always_\* processes' "$out/build.log"
notes=$(grep -c 'sorry: constant selects in always_\* processes' "$out/build.log")
[ "$notes" -eq 0 ] || echo "xprop: $notes sensitivity notes from iverilog in $out/build.log"
[ $status -eq 0 ] || fail "iverilog exited with $status, see $out/build.log"

# run
start=$(date +%s%N)
timeout 60 vvp -n "$out/xprop.vvp" 2>&1 | tee "$out/run.log"
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
echo "xprop: simulation took $milliseconds ms"
[ $status -eq 0 ] || fail "vvp exited with $status"

grep -Eq '^xprop: [1-9][0-9]* checks, 0 unknown, PASS$' "$out/run.log" || fail "no pass line in $out/run.log"
echo "xprop: PASS"
