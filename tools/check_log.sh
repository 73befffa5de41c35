#!/usr/bin/env bash
# Stage log check
# Fails a layout stage whose log shows a constraint that matched nothing or did nothing.
set -uo pipefail
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    status=1
    continue
  fi
  hits=$(grep -E '\[WARNING STA-03(5[0-9]|6[0-9])\]|\[WARNING STA-0471\]|\] .* not found\.' "$log" | sort -u)
  if [ -n "$hits" ]; then
    echo "check_log: $log has constraints that match nothing:"
    echo "$hits" | head -20
    status=1
  else
    echo "check_log: $log has no unmatched constraint"
  fi
done
exit $status
