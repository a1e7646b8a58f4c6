#!/bin/bash
# Run one check and judge how it ended
# usage: run_check.sh NAME SECONDS LOG COMMAND...

name=$1
limit=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

# A tool that is not installed fails the check
if ! command -v "$1" > /dev/null 2>&1; then
  echo "$name: FAIL $1 is not installed"
  exit 1
fi

# Show the check's own lines and the tool's errors as they come
set -o pipefail
timeout --kill-after=30 "$limit" "$@" < /dev/null 2>&1 | tee "$log" | grep --line-buffered -E "^$name:|^ERROR|^Error|^\[ERROR"
status=${PIPESTATUS[0]}

# Judge the end: a time-out, a crash or a missing verdict fails
last=$(grep "^$name: " "$log" | tail -n 1)
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "$name: FAIL, timed out after $limit s (log $log)"
  exit 1
elif [ "$status" -ne 0 ]; then
  error=$(grep -m 1 -E "^ERROR|^Error|^\[ERROR" "$log")
  case "$last" in
    "$name: FAIL"*) ;;
    *) echo "$name: FAIL, the run ended with status $status${error:+ after: $error} (log $log)" ;;
  esac
  exit 1
fi
case "$last" in
  "$name: PASS"*) exit 0 ;;
  *) echo "$name: FAIL, the run ended without a verdict (log $log)"; exit 1 ;;
esac
