#!/usr/bin/env bash
# ===========================================================================
# run.sh  Build and run the cache and emitter unit tests
# ===========================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unit_ce}
PLATFORM=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
CELLS=$PLATFORM/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DEPTH=${QUEUE_DEPTH:-}

for file in "$CELLS" "$ROOT/rtl/csu_clock_gate.sv"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

mkdir -p "$OUT"
PARAMS=()
[ -n "$DEPTH" ] && PARAMS=(-GQUEUE_DEPTH="$DEPTH")

# Build
verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tb_cache_emitter -j 2 --Mdir "$OUT/obj" -o tb_cache_emitter \
  "${PARAMS[@]}" \
  "$ROOT/tests/unit/cache_emitter/tb_cache_emitter.sv" \
  "$ROOT/rtl/csu_plane_cache.sv" \
  "$ROOT/rtl/csu_emitter.sv" \
  "$ROOT/rtl/csu_sram_sp64x256.sv" \
  "$ROOT/rtl/csu_clock_gate.sv" \
  "$ROOT/rtl/macro_models/fakeram7_64x256.sv" \
  -v "$CELLS" > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; echo "FAIL: build"; exit 1; }

# Cases: name and arguments
CASES=(
  "random_1       +mode=random +seed=1 +cycles=30000"
  "random_2       +mode=random +seed=2 +cycles=30000 +ready=40 +cull=40"
  "random_3       +mode=random +seed=3 +cycles=30000 +ready=95 +flush=20"
  "random_4       +mode=random +seed=4 +cycles=30000 +lanes=3 +flush=1"
  "random_5       +mode=random +seed=5 +cycles=30000 +lanes=1 +ready=100"
  "random_l0      +mode=random +seed=6 +cycles=30000 +latency=0"
  "random_l0_3    +mode=random +seed=7 +cycles=30000 +latency=0 +lanes=3 +ready=90"
  "even_rate      +mode=even +seed=11 +cycles=40000 +rate_min=950"
  "even_rate_3    +mode=even +seed=12 +cycles=40000 +lanes=3 +rate_min=950"
  "even_rate_l0   +mode=even +seed=13 +cycles=40000 +latency=0 +rate_min=950"
  "single_face    +mode=share +share=100 +seed=14 +cycles=40000 +rate_min=450 +rate_max=500"
  "single_face_l0 +mode=share +share=100 +seed=15 +cycles=40000 +latency=0 +rate_min=450 +rate_max=500"
  "share_75       +mode=share +share=75 +seed=16 +cycles=40000 +rate_max=667"
)

failed=0
for entry in "${CASES[@]}"; do
  read -r name args <<< "$entry"
  # shellcheck disable=SC2086
  if "$OUT/obj/tb_cache_emitter" $args > "$OUT/$name.log" 2>&1 \
     && grep -q '^PASS' "$OUT/$name.log"; then
    status=PASS
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  printf '%-15s %s  %s\n' "$name" "$status" "$(grep -h '^RATE' "$OUT/$name.log" || true)"
done

# Bad inputs: each run must fail with the named message
BAD_CASES=(
  "bad_nocredit|grant without credit|+mode=random +seed=21 +cycles=5000 +inject=nocredit +ready=20"
  "bad_corrupt|sent, expected|+mode=random +seed=22 +cycles=5000 +inject=corrupt"
  "bad_drop|sent, expected|+mode=random +seed=23 +cycles=5000 +inject=drop"
)

for entry in "${BAD_CASES[@]}"; do
  IFS='|' read -r name message args <<< "$entry"
  # shellcheck disable=SC2086
  if ! "$OUT/obj/tb_cache_emitter" $args > "$OUT/$name.log" 2>&1 \
     && grep -q "$message" "$OUT/$name.log" && ! grep -q '^PASS' "$OUT/$name.log"; then
    status="PASS (failed as it must)"
  else
    status="FAIL (the bad input went unnoticed)"
    failed=$((failed + 1))
  fi
  printf '%-15s %s\n' "$name" "$status"
done

[ "$failed" -eq 0 ] || { echo "FAIL: $failed case(s)"; exit 1; }
echo "PASS: all cases"
