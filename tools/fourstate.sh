#!/bin/sh
# usage: fourstate.sh TOP OUTPUT_DIR FILE...
# Poppy simulates in four states, so every register and memory starts unknown.
set -eu
top=$1
out=$2
shift 2
mkdir -p "$out"
for file in "$@"; do
  realpath "$file"
done > "$out/files.f"
cd "$out"
timeout 600 poppy sim -f files.f --top "$top" --timescale 1ns/1ps --seed 1 > run.log 2>&1 || status=$?
grep -E '^(PASS|FAIL|cycle|ring cycle|four-state)' run.log || true
if [ -z "${status:-}" ] && grep -q '^PASS' run.log; then
  exit 0
fi
tail -3 run.log
grep -q '^FAIL' run.log || echo "FAIL four-state reset: the simulator ended with status ${status:-0} and no result"
exit 1
