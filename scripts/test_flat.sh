#!/bin/bash
# The flat timing and boundary skew scripts must fail on the bad cases in tests/cases/flat_*
set -uo pipefail
cd "$(dirname "$0")/.."

corner=${FLAT_CORNER:-FF}
lane_dir=${FLAT_LANE_DIR:-build/signoff/scl_lane}
lane_spef=${FLAT_LANE_SPEF:-$lane_dir/parasitics/$corner.spef}
scratch=build/flat/cases
mkdir -p "$scratch"
problems=0

# Damaged copies of the lane parasitics
make_case() {
    local generator=$1 out=$2
    if ! SOURCE_SPEF=$lane_spef OUT_SPEF=$out python3 "$generator"; then
        echo "test_flat: $generator failed on $lane_spef"
        problems=$((problems + 1))
    fi
}
make_case tests/cases/flat_ports_cut/cut_port_nets.py "$scratch/ports_cut.spef"
make_case tests/cases/flat_late_lane_clock/slow_clock_entry.py "$scratch/late_clock.spef"

# Each case runs in its own session, side by side: name, expected exit code, script, settings
cases=(
    "ports_cut 1 flat_timing.tcl FLAT_LANE_SPEF=$scratch/ports_cut.spef FLAT_BOUNDARY=0"
    "no_lane_netlist 2 flat_timing.tcl FLAT_LANE_NETLIST=$scratch/absent.v FLAT_BOUNDARY=0"
    "late_clock 1 boundary_skew.tcl FLAT_LANE_SPEF=$scratch/late_clock.spef"
    "no_lane_spef 2 boundary_skew.tcl FLAT_LANE_SPEF=$scratch/absent.spef"
)
for entry in "${cases[@]}"; do
    read -r name wanted script settings <<<"$entry"
    (
        env FLAT_MODE=func FLAT_CORNER="$corner" FLAT_WORK="$scratch/$name" $settings \
            sta -no_splash -exit "scripts/$script" > "$scratch/$name.log" 2>&1
        echo $? > "$scratch/$name.rc"
    ) &
done
wait

for entry in "${cases[@]}"; do
    read -r name wanted script settings <<<"$entry"
    got=$(cat "$scratch/$name.rc")
    echo "== $name ($script, $settings): exit code $got, expected $wanted"
    grep -E '^(FLAT|BOUNDARY) ' "$scratch/$name.log"
    if [ "$got" != "$wanted" ]; then
        problems=$((problems + 1))
    fi
done

if [ "$problems" -ne 0 ]; then
    echo "test_flat: $problems problems"
    exit 1
fi
echo "test_flat: every bad case failed as expected"
