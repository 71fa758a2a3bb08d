#!/bin/sh
# usage: survivors.sh LOG TOP TIMEOUT FILE_LIST PLUSARG...
# One bench run, from the project's root, as the sign-off bench runs it. Exit status 0 is
# BENCH PASS, 1 is BENCH FAIL, and 2 is a run that gave no verdict.
set -u
log=$1
top=$2
limit=$3
files=$4
shift 4
mkdir -p "$(dirname "$log")"
timeout "$limit" poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 "$@" \
  > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "time-out after $limit s"
  exit 2
fi
if grep -q '^BENCH FAIL' "$log"; then
  grep -m 3 -E '^(MISS|FAIL)' "$log"
  exit 1
fi
if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
  exit 0
fi
tail -3 "$log"
echo "the simulator ended with status $status and no verdict"
exit 2
