#!/bin/sh
# Show each RTL assertion failing on its faulted copy of the RTL
# usage: tb/assertion_cases.sh [CASE...], where a case is tests/cases/assert_NAME.patch

cd "$(dirname "$0")/.."
root=$(pwd)
work=${CASE_BUILD:-build/assertion_cases}

if [ $# -eq 0 ]; then
  set -- tests/cases/assert_*.patch
fi

passed=0
failed=0
for case_file in "$@"; do
  name=$(basename "$case_file" .patch)
  assertion=$(sed -n 's/^Assertion: //p' "$case_file")
  run=$(sed -n 's/^Run: //p' "$case_file")
  dir="$work/$name"
  echo "assertion-cases: $name, expecting $assertion to fail in $run"

  # Copy the RTL and put the fault in
  rm -rf "$dir" && mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! patch -s -p1 -d "$dir" --no-backup-if-mismatch < "$case_file"; then
    echo "assertion-cases: FAIL $name: the fault does not apply to the RTL"
    failed=$((failed + 1))
    continue
  fi

  # Run the bench on the copy, which must fail on the assertion
  files="$(python3 -c 'import json; print(" ".join(json.load(open("designs/sorgue_ibuf.json"))["files"]))')"
  rtl=""
  for file in $files; do
    rtl="$rtl $dir/$file"
  done
  echo "$run" > "$dir/runs.txt"
  BENCH_BUILD="$dir/bench" BENCH_RUNS="$dir/runs.txt" RTL_FILES="$rtl $(ls "$dir"/rtl/macros/*.sv | tr '\n' ' ')" \
    tb/run.sh > "$dir/run.log" 2>&1
  status=$?
  log="$dir/bench/$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' | tr '=,' '__').log"
  if [ ! -f "$dir/bench/obj/sorgue_ibuf_tb" ]; then
    echo "assertion-cases: FAIL $name: the bench did not build (log $root/$dir/run.log)"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "assertion-cases: FAIL $name: the bench passed the faulted RTL"
    failed=$((failed + 1))
  elif grep -q "Assertion failed in .*\.$assertion\b" "$log"; then
    grep -m 1 "Assertion failed in .*\.$assertion\b" "$log" | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "assertion-cases: FAIL $name: the run failed, but not on $assertion (log $root/$log)"
    grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "assertion-cases: $passed failed as they must, $failed did not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
