#!/bin/bash
# Runs every mutant proof; fails when any proof does not close.
set -uo pipefail
cd "$(dirname "$0")"

failed=0
for proof in top_*.sh lane_*.sh; do
  start=$SECONDS
  if ./"$proof" > /dev/null 2>&1; then
    echo "closed      $proof ($((SECONDS - start)) s)"
  else
    echo "NOT CLOSED  $proof ($((SECONDS - start)) s)"
    failed=1
  fi
done
exit $failed
