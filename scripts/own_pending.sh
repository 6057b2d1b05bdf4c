#!/usr/bin/env bash
# ============================================================================
# own_pending.sh  An own check's result against signoff/pending
# ============================================================================
# Usage: scripts/own_pending.sh KEY STATUS
# STATUS is the own check's exit status (0 met, 1 missed, anything else could
# not run). A miss under a row KEY of signoff/pending is open, not failed; a
# row under which nothing misses must be removed, as for sign-off's own rows.
set -u
key=$1
status=$2
row=$(grep -E "^${key}[[:space:]]" "$(dirname "$0")/../signoff/pending" 2>/dev/null)
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
  echo "FAIL  $key: the check could not run (exit $status)"
  exit 1
fi
if [ -n "$row" ] && [ "$status" -eq 0 ]; then
  echo "FAIL  $key: met, so its row in signoff/pending must be removed"
  exit 1
fi
if [ -n "$row" ]; then
  echo "OPEN  $key: missed, on the pending list: ${row#"$key"}"
  exit 0
fi
exit "$status"
