#!/usr/bin/env bash
# Directed check of scl_window in Icarus Verilog
set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/window

fail() {
  echo "window: $*"
  echo "window: FAIL"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/window.vvp" "$out/run.log"

iverilog -g2012 -s scl_window_tb -o "$out/window.vvp" "$here/scl_window_tb.sv" \
  "$root/rtl/scl_clock_gate.sv" "$root/rtl/scl_window.sv" "$root/tb/models/icg_model.v" \
  > "$out/build.log" 2>&1 || fail "iverilog failed, see $out/build.log"

timeout 300 vvp -n "$out/window.vvp" 2>&1 | tee "$out/run.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp failed"
grep -q '^window: PASS$' "$out/run.log" || fail "no pass line in $out/run.log"
