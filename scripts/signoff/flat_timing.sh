#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
mkdir -p build/own/flat_timing
summary=build/own/flat_timing.txt
: > "$summary"

# One session for each mode and corner, as the signoff command times them.
status=0
for mode in func shift; do
  for corner in SS FF; do
    line=$(MODE=$mode CORNER=$corner sta -no_init -threads 2 -exit scripts/signoff/flat_timing.tcl \
      2> build/own/flat_timing/$mode.$corner.log | tee -a build/own/flat_timing/$mode.$corner.log \
      | grep -E '^(PASS|FAIL) flat_timing' | tail -1)
    [ -n "$line" ] || line="FAIL flat_timing: $mode $corner stopped; see build/own/flat_timing/$mode.$corner.log"
    echo "$line" >> "$summary"
    case $line in
      PASS*) ;;
      *) status=1 ;;
    esac
  done
done

figures=$(sed 's/^[A-Z]* flat_timing: //' "$summary" | awk '!seen[$0]++' | paste -sd ';' | sed 's/;/; /g')
if [ $status -eq 0 ]; then
  echo "PASS flat_timing: $figures" | tee -a "$summary"
else
  echo "FAIL flat_timing: $figures" | tee -a "$summary"
fi
exit $status
