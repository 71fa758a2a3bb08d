#!/bin/sh
# usage: correction.sh TOP OUTPUT_DIR CASE_FILE FILE...
set -eu
top=$1
out=$2
cases=$(realpath "$3")
shift 3
mkdir -p "$out"
for file in "$@"; do
  realpath "$file"
done > "$out/files.f"
cd "$out"
start=$(date +%s)
timeout 1800 poppy sim -f files.f --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 "+cases=$cases" \
  > run.log 2>&1 || status=$?
grep -E '^(PASS|FAIL|MISS|case|  word)' run.log || true
echo "simulation time $(( $(date +%s) - start )) s"
if [ -z "${status:-}" ] && tail -1 run.log | grep -q '^PASS correction bench'; then
  exit 0
fi
if ! grep -q '^FAIL' run.log; then
  tail -3 run.log
  echo "FAIL correction bench: the simulator ended with status ${status:-0} and no result"
fi
exit 1
