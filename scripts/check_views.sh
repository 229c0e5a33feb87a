#!/usr/bin/env bash
# Compare the rebuilt bank's abstract with the released views that the top reads
# Usage: check_views.sh BUILT_DIR RELEASED_DIR
# Fails on a missing file on either side and on any difference other than a
# Liberty date line.
set -uo pipefail
built=$1
released=$2
status=0
for name in rmu_bank.lef rmu_bank_slow.lib rmu_bank_fast.lib rmu_bank_typical.lib; do
    for file in "$built/$name" "$released/$name"; do
        if [ ! -s "$file" ]; then
            echo "views: $file is missing or empty"
            status=1
            continue 2
        fi
    done
    if diff -q <(grep -Ev '^[[:space:]]*date[[:space:]]*:' "$built/$name") \
               <(grep -Ev '^[[:space:]]*date[[:space:]]*:' "$released/$name") >/dev/null; then
        echo "views: $name matches the rebuilt bank"
    else
        lines=$(diff <(grep -Ev '^[[:space:]]*date[[:space:]]*:' "$built/$name") \
                     <(grep -Ev '^[[:space:]]*date[[:space:]]*:' "$released/$name") | grep -c '^[<>]')
        echo "views: $name differs from the rebuilt bank ($lines lines); run make release-views and rebuild the top"
        status=1
    fi
done
[ "$status" -eq 0 ] && echo "views: released views match" || echo "views: FAIL"
exit "$status"
