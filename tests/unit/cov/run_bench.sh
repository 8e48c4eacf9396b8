#!/bin/sh
# Run one unit bench and judge its last line

log=$1
shift
echo "cov: $*"
"$@" > "$log" 2>&1
status=$?
grep -E "passed|ERROR|Error" "$log" | tail -3
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)

# pass only on a clean exit whose summary counts no failure
if [ "$status" -ne 0 ] || [ -z "$last" ] || [ "${last% 0 failed}" = "$last" ]; then
  echo "cov: FAILED, see $log"
  exit 1
fi
