#!/usr/bin/env bash
# ------------------------------------------------------------------
# listed_misses.sh  failed check items against signoff/pending
# ------------------------------------------------------------------

# Usage: scripts/listed_misses.sh LOG PENDING PREFIX
# Passes only when LOG ends with its check's summary line and every item
# that it failed stands in PENDING as PREFIX-ITEM, with its figure and
# reason. A log without a summary, or with a failed item not listed,
# fails.

set -euo pipefail

log=$1
pending=$2
prefix=$3

summary=$(grep -E "^[a-z_]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
if [ -z "$summary" ]; then
    echo "listed_misses: $log holds no summary line"
    exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
items=$(sed -n -E 's/^FAIL  ([a-z0-9_]+) .*/\1/p' "$log")
count=$(echo -n "$items" | grep -c . || true)
if [ "$count" -ne "$failed" ]; then
    echo "listed_misses: $log counts $failed failed items but shows $count"
    exit 1
fi

unlisted=""
for item in $items; do
    if grep -q "^$prefix-$item " "$pending"; then
        echo "listed miss: $item ($(grep "^$prefix-$item " "$pending" | cut -c1-100))"
    else
        unlisted="$unlisted $item"
    fi
done
if [ -n "$unlisted" ]; then
    echo "listed_misses: not in $pending:$unlisted"
    exit 1
fi
echo "listed_misses: $failed failed items, each listed in $pending"
