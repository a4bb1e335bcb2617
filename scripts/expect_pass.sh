#!/usr/bin/env bash
# Run a check and require its pass line
set -uo pipefail

[ $# -ge 3 ] || { echo "usage: expect_pass.sh NAME LOG COMMAND..."; exit 1; }
name=$1
log=$2
shift 2
command -v "$1" >/dev/null || { echo "$name: FAIL $1 is not on PATH"; exit 1; }

# Show the check's own lines while it runs
mkdir -p "$(dirname "$log")"
start=$SECONDS
"$@" 2>&1 | tee "$log" | grep --line-buffered -a "^$name: \|ERROR\|Error\|error:"
status=${PIPESTATUS[0]}
echo "$name: exit $status after $((SECONDS - start)) s, log $log"

# Pass only on exit 0, a pass line as the last word, and no failure
# A run that ends early (a crash, a time-out or a missing $finish) has no pass line.
[ "$status" -eq 0 ] || { echo "$name: FAIL the run ended with exit $status"; exit 1; }
grep -aq "^$name: FAIL\|^ERROR" "$log" && { echo "$name: FAIL see $log"; exit 1; }
grep -aq "^$name: PASS" "$log" || { echo "$name: FAIL no pass line in $log"; exit 1; }
exit 0
