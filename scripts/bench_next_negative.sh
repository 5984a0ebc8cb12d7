#!/bin/bash
# The second bench must fail on the finder without its member pointers (tests/cases/finder_lowest_first.patch).
set -u
cd "$(dirname "$0")/.."
copy=build/bench_next_negative
rm -rf $copy
mkdir -p $copy
cp -r rtl $copy/
patch -s -p1 -d $copy < tests/cases/finder_lowest_first.patch || { echo "bench-next-negative: patch failed"; exit 1; }
files=$(python3 -c 'import json; print(" ".join("'$copy'/" + name for name in json.load(open("design.json"))["files"]))')
if scripts/bench_next.sh $files > $copy/bench.log 2>&1; then
  cat $copy/bench.log
  echo "bench-next-negative: the second bench passed the lowest-first finder, FAIL"
  exit 1
fi
grep -E '^test=|^ERROR' $copy/bench.log | head -4
if ! grep -q 'refill: zone 61 had no command' $copy/bench.log; then
  echo "bench-next-negative: test=refill did not report the waiting zone, FAIL"
  exit 1
fi
echo "bench-next-negative: rejected, PASS"
