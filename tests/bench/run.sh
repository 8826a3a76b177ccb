#!/usr/bin/env bash
# ===========================================================================
# run.sh  Build the testbench and run every bench run
# ===========================================================================

# Usage: tests/bench/run.sh [--stub] [NAME ...]
#   NAME      runs only the runs whose plusargs contain NAME
#   --stub    builds against tests/bench/csu_stub.sv in place of the RTL;
#             STUB_ARGS adds plusargs, for example +stub_fault=1
# The runs and sources come from design.json. Exit status 1 on any failure.

set -euo pipefail
cd "$(dirname "$0")/../.."

stub=0
if [ "${1:-}" = "--stub" ]; then
  stub=1
  shift
fi
filters=("$@")

out=${BENCH_OUT:-build/bench}/rtl
[ "$stub" = 1 ] && out=${BENCH_OUT:-build/bench}/stub
mkdir -p "$out/logs"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

read_json() {
  python3 -c "import json,sys; d=json.load(open('design.json')); $1"
}

mapfile -t bench_files < <(read_json 'print("\n".join(d["bench"]["files"]))')
mapfile -t runs        < <(read_json 'print("\n".join(d["bench"]["plusargs"]))')
period=$(read_json 'print(d["clocks"][0]["period_ns"])')

if [ "$stub" = 1 ]; then
  design_files=(tests/bench/csu_stub.sv)
else
  mapfile -t design_files < <(read_json 'print("\n".join(d["files"]))')
  design_files+=(rtl/macro_models/*.sv)
  design_files+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

start=$(date +%s.%N)
if ! verilator --binary --timing -j 2 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --timescale 1ns/1ps --top-module csu_tb \
      -Mdir "$out/obj" -o Vcsu_tb \
      "${design_files[@]}" "${bench_files[@]}" > "$out/logs/build.log" 2>&1; then
  tail -30 "$out/logs/build.log"
  echo "build failed, see $out/logs/build.log"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

failed=0
total=0
for run in "${runs[@]}"; do
  if [ "${#filters[@]}" -gt 0 ]; then
    keep=0
    for f in "${filters[@]}"; do [[ "$run" == *"$f"* ]] && keep=1; done
    [ "$keep" = 1 ] || continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  # shellcheck disable=SC2086
  start=$(date +%s.%N)
  status=0
  "$out/obj/Vcsu_tb" $run ${STUB_ARGS:-} "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
    printf '%-28s %6.2f s  FAIL  %s\n' "$name" "$seconds" "$last"
  else
    printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  fi
done
printf 'runs together %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" = 0 ]
