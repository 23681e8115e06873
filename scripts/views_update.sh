#!/bin/bash
# Copy freshly written views over the kept ones only when their content differs, and
# only then renew views.done, so that what reads the views is not redone after a
# stage that leaves them as they were: views_update.sh NEW_DIR VIEW_DIR
set -euo pipefail
new=$1
kept=$2

files=$(cd "$new" && ls)
[ -n "$files" ] || { echo "views_update: no views in $new" >&2; exit 1; }
mkdir -p "$kept"

changed=0
for file in $files; do
    if ! cmp -s "$new/$file" "$kept/$file"; then
        cp "$new/$file" "$kept/$file"
        echo "views_update: $file changed"
        changed=1
    fi
done

if [ $changed -eq 1 ] || [ ! -f "$kept/views.done" ]; then
    touch "$kept/views.done"
else
    echo "views_update: views in $kept unchanged"
fi
