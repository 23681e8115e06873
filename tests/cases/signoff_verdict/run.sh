#!/bin/bash
# The verdict step of make signoff on hand-written sign-off reports
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/signoff_verdict
problems=0

expect() {
    local wanted=$1
    shift
    "$@" > /dev/null 2>&1
    local got=$?
    if [ "$got" -ne "$wanted" ]; then
        echo "signoff_verdict: exit code $got, expected $wanted, from: $*"
        problems=$((problems + 1))
    fi
}

# Verdict script
expect 0 python3 scripts/signoff_verdict.py --reports $cases/pass --checks 0
expect 1 python3 scripts/signoff_verdict.py --reports $cases/pass --checks 1
for name in fail open partial no_level swapped garbled; do
    expect 1 python3 scripts/signoff_verdict.py --reports "$cases/$name" --checks 0
done

# The make target's last step, with the levels' runs left out and one own check
# standing in for all of them
signoff_step() {
    make --no-print-directory -o signoff-lane -o signoff-top signoff SIGNOFF_RUNS="$PWD/$cases/$1" OWN_CHECKS="stand_in=$2"
}
expect 0 signoff_step pass true
expect 2 signoff_step fail true
expect 2 signoff_step pass false

if [ "$problems" -ne 0 ]; then
    echo "signoff_verdict: $problems case(s) did not end as expected"
    exit 1
fi
echo "signoff_verdict: every case ended as expected"
