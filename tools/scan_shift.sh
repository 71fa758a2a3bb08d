#!/bin/sh
# usage: scan_shift.sh BENCH_DIR [TIMEOUT_SECONDS]
# The netlist starts unknown in four states, with the kit's cell models and their
# specify blocks left out, so the shift runs at zero delay.
set -eu
cd "$1"
limit=${2:-600}
start=$(date +%s)
timeout "$limit" poppy sim -f files.f --top scan_bench -nospecify --timescale 1ns/1ps --seed 1 --threads 2 \
  > run.log 2>&1 || status=$?
grep -E '^(PASS|FAIL|     )' run.log || true
echo "simulation time $(( $(date +%s) - start )) s"
if [ -z "${status:-}" ] && tail -1 run.log | grep -q '^PASS scan shift'; then
  exit 0
fi
if [ "${status:-0}" = 124 ]; then
  echo "FAIL scan shift: no result within $limit s"
elif ! tail -1 run.log | grep -q '^FAIL scan shift'; then
  tail -3 run.log
  echo "FAIL scan shift: the simulator ended with status ${status:-0} and no result"
fi
exit 1
