#!/bin/sh
# Flow stage runner

set -e
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run the stage into its log
echo "== $name: started, log $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Print its summary lines and time
summary=$(grep -h '^\(STAGE\|TIMING\|CELLS\|AREA\|SCAN\|FLOORPLAN\|PDN\|BANK\|SLICE\|SYNTH\|CHECK\)' "$log" || true)
[ -n "$summary" ] && echo "$summary"
if [ $status -ne 0 ]; then
  [ -z "$summary" ] && tail -n 20 "$log"
  echo "== $name: FAILED after $seconds s (exit $status), see $log"
  exit $status
fi
echo "$seconds" > "${log%.log}.seconds"
echo "== $name: done in $seconds s"
