#!/bin/sh
# usage: ring.sh TOP OUTPUT_DIR FILE...
set -eu
top=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out"
for file in "$@"; do
  realpath "$file"
done > "$out/files.f"
cd "$out"
timeout 300 poppy sim -f files.f --top "$top" --timescale 1ns/1ps --seed 1 > run.log 2>&1 || status=$?
grep -E '^(PASS|FAIL|ok|info)' run.log || true
if [ -z "${status:-}" ] && grep -q '^PASS ring bench' run.log && ! grep -q '^FAIL' run.log; then
  exit 0
fi
if ! grep -q '^FAIL ring bench' run.log; then
  tail -3 run.log
  echo "FAIL ring bench: the simulator ended with status ${status:-0} and no result"
fi
exit 1
