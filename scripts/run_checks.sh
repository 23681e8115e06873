#!/bin/bash
# Run each NAME=COMMAND pair in turn, keep going after a failure, and print one line a
# check at the end. Exits non-zero when any check failed or could not run.
set -u
names=()
results=()
failed=0
for pair in "$@"; do
    name=${pair%%=*}
    command=${pair#*=}
    echo "=== $name: $command"
    if bash -c "$command"; then
        results+=("PASS")
    else
        results+=("FAIL (exit $?)")
        failed=1
    fi
    names+=("$name")
done

echo
echo "Own checks"
for index in "${!names[@]}"; do
    printf '  %-20s %s\n' "${names[$index]}" "${results[$index]}"
done
exit $failed
