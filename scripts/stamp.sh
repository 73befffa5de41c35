#!/bin/bash
# Content stamp
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: scripts/stamp.sh OUT FILE..." >&2
    exit 2
fi
out=$1
shift

# Refuse a missing input
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        exit 1
    fi
done

# Hash the files' content
sum=$(sha256sum -- "$@" | cut -d " " -f 1 | sha256sum | cut -d " " -f 1)

# Rewrite the stamp only on a change, so that its date moves only then
if [ -f "$out" ] && [ "$(cat "$out")" = "$sum" ]; then
    echo "stamp: $out unchanged"
else
    mkdir -p "$(dirname "$out")"
    echo "$sum" > "$out.new"
    mv "$out.new" "$out"
    echo "stamp: $out updated ($# files)"
fi
