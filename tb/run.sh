#!/bin/sh
# Build and run the top-level testbench

set -e
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
runs=${BENCH_RUNS:-tb/runs.txt}
period=${PERIOD_NS:-1.0667}
mkdir -p "$build"

# Take the design files from the design description when it exists
if [ -n "$RTL_FILES" ]; then
  rtl=$RTL_FILES
else
  rtl="$(python3 -c 'import json; print(" ".join(json.load(open("designs/sorgue_ibuf.json"))["files"]))') rtl/macros/*.sv"
fi
bench=$(cat tb/files.txt)

echo "building the testbench in $build"
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --output-split-cfuncs 1000 --top-module sorgue_ibuf_tb -Mdir "$build/obj" -o sorgue_ibuf_tb \
  $rtl $bench > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

failed=0
total=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  "$build/obj/sorgue_ibuf_tb" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.2f s\n' "$name" "$result" "$seconds"
  grep -e "^FIGURE" -e "BENCH FAIL" "$log" | head -8 | sed 's/^/    /'
done < "$runs"

printf 'all runs %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
