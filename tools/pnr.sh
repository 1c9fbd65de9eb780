#!/bin/bash
set -o pipefail
script=$1
log=$2

laypnr -exit "$script" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  echo "place and route stage failed ($status), see $log"
  exit 1
fi

# an SDC name that matches nothing is only a warning to the tool, so the
# stage fails here instead.
if grep -E '\[WARNING STA-(0363|0364|0365|0366|0367|0471)\]' "$log"; then
  echo "constraints name objects that do not exist, see $log"
  exit 1
fi
grep -E '^(outline|floorplan|macros|taps|supplies|scan|scan_en|constraints|clock|place|cts|pins):' "$log"
exit 0
