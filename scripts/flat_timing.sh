#!/bin/bash
# Flat timing and lane boundary skew of feshie_scl, one sta session for each mode and corner
set -uo pipefail

usage() {
    cat <<'EOF'
usage: scripts/flat_timing.sh [-m "func shift"] [-c "SS FF"] [-j jobs] [-n]

  -m  modes, -c  corners, -j  sessions at a time (4), -n  flat timing only, no boundary skew

Inputs default to the sign-off outputs under build/signoff/feshie_scl and build/signoff/scl_lane.
Other inputs are given in the environment:

  FLAT_TOP_DIR, FLAT_LANE_DIR          sign-off output folders
  FLAT_TOP_NETLIST, FLAT_LANE_NETLIST  netlists (default DIR/layout/final.v)
  FLAT_TOP_SPEF, FLAT_LANE_SPEF        parasitics for every corner (default DIR/parasitics/CORNER.spef),
                                       or none for a dry run without parasitics
  FLAT_MAX_UNANNOTATED                 drivers without parasitics allowed (10)
  FLAT_PATHS                           paths listed per group (10)
  FLAT_LANE_HOLD_MARGIN                lane hold margin over the top, in ps (6)
  FLAT_WORK                            logs and reports (build/flat)
EOF
}

repo=$(cd "$(dirname "$0")/.." && pwd)
modes="func shift"
corners="SS FF"
jobs=4
boundary=1
while getopts "m:c:j:nh" option; do
    case $option in
        m) modes=$OPTARG ;;
        c) corners=$OPTARG ;;
        j) jobs=$OPTARG ;;
        n) boundary=0 ;;
        *) usage; exit 2 ;;
    esac
done

export FLAT_WORK=${FLAT_WORK:-$repo/build/flat}
export FLAT_BOUNDARY=$boundary
mkdir -p "$FLAT_WORK"

# Sessions
sessions=()
for mode in $modes; do
    for corner in $corners; do
        sessions+=("$mode $corner")
    done
done
for session in "${sessions[@]}"; do
    read -r mode corner <<<"$session"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    log=$FLAT_WORK/flat_${mode}_${corner}.log
    echo "flat: $mode $corner, log $log"
    (
        FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_splash -exit "$repo/scripts/flat_timing.tcl" >"$log" 2>&1
        echo $? >"$log.rc"
    ) &
done
wait

# Results
status=0
echo
for session in "${sessions[@]}"; do
    read -r mode corner <<<"$session"
    log=$FLAT_WORK/flat_${mode}_${corner}.log
    rc=$(cat "$log.rc" 2>/dev/null || echo missing)
    lines=$(grep -E '^(FLAT|BOUNDARY) ' "$log")
    echo "$lines"
    if [ "$rc" != 0 ]; then
        status=1
        if [ -z "$lines" ]; then
            echo "FLAT $mode $corner ERROR sta stopped with exit code $rc, see $log"
        fi
    elif ! grep -qE "^FLAT $mode +$corner .* (PASS|DRY)" "$log" ||
         { [ "$boundary" = 1 ] && ! grep -qE "^BOUNDARY $mode +$corner .* PASS" "$log"; }; then
        echo "FLAT $mode $corner ERROR no passing result line in $log"
        status=1
    fi
done
exit $status
