#!/bin/bash
# Each layout check must fail on its bad cases in tests/cases/checks_*
set -uo pipefail
cd "$(dirname "$0")/../.."

LANE_PLACED=${LANE_PLACED:-build/flow/scl_lane/results/asap7/scl_lane/base/3_place.odb}
TOP_PLACED=${TOP_PLACED:-build/flow/feshie_scl/results/asap7/feshie_scl/base/3_place.odb}
SCRATCH=build/checks
mkdir -p "$SCRATCH"
problems=0

# Run a command and compare its exit code with the expected one
expect() {
    local wanted=$1
    shift
    "$@"
    local got=$?
    if [ "$got" -ne "$wanted" ]; then
        echo "test_checks: exit code $got, expected $wanted, from: $*"
        problems=$((problems + 1))
    fi
}

# Damaged copies of the placed databases
make_case() {
    local generator=$1 source=$2 out=$3
    rm -f "$out"
    if ! SOURCE_ODB=$source OUT_ODB=$out openroad -exit -no_splash "$generator" > "$out.log" 2>&1; then
        echo "test_checks: $generator failed on $source, see $out.log"
        problems=$((problems + 1))
    fi
}
make_case tests/cases/checks_utilisation/crowded_lane.tcl "$LANE_PLACED" "$SCRATCH/crowded_lane.odb"
make_case tests/cases/checks_channels/spread_lanes.tcl "$TOP_PLACED" "$SCRATCH/spread_lanes.odb"
make_case tests/cases/checks_slvt/slvt_lane.tcl "$LANE_PLACED" "$SCRATCH/slvt_lane.odb"

# Utilisation
expect 1 env LANE_ODB="$SCRATCH/crowded_lane.odb" openroad -exit -no_splash scripts/checks/lane_utilisation.tcl
expect 2 env LANE_ODB="$SCRATCH/absent.odb" openroad -exit -no_splash scripts/checks/lane_utilisation.tcl
expect 2 env LANE_ODB=tests/cases/checks_utilisation/crowded_lane.tcl openroad -exit -no_splash scripts/checks/lane_utilisation.tcl

# Channels
expect 1 env TOP_ODB="$SCRATCH/spread_lanes.odb" openroad -exit -no_splash scripts/checks/lane_channels.tcl
expect 2 env TOP_ODB="$LANE_PLACED" openroad -exit -no_splash scripts/checks/lane_channels.tcl

# SLVT share
expect 1 env LANE_ODB="$SCRATCH/slvt_lane.odb" TOP_ODB="$TOP_PLACED" openroad -exit -no_splash scripts/checks/slvt_share.tcl
expect 2 env LANE_ODB="$LANE_PLACED" TOP_ODB="$SCRATCH/absent.odb" openroad -exit -no_splash scripts/checks/slvt_share.tcl

# Summed IR drop
expect 0 python3 scripts/checks/ir_sum.py --reports tests/cases/checks_ir/within
expect 1 python3 scripts/checks/ir_sum.py --reports tests/cases/checks_ir/over
for name in no_rail no_figure not_run no_level garbled; do
    expect 2 python3 scripts/checks/ir_sum.py --reports "tests/cases/checks_ir/$name"
done

if [ "$problems" -ne 0 ]; then
    echo "test_checks: $problems case(s) did not end as expected"
    exit 1
fi
echo "test_checks: every case ended as expected"
