# ============================================================================
# rate.mk  Record rate of the bench at each lane count
# ============================================================================

RATE_DIR     ?= build/rate
RATE_SOURCE  ?= rtl
RATE_LANES   ?= 3 2 1
RATE_TESTS   ?= edge_rate corner_rate split_rate
RATE_SEEDS   ?= 1 2 3
RATE_DRAWS   ?= random deal
RATE_JOBS    ?= 4
RATE_TIMEOUT ?= 300
RATE_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: check-rate

# The sign-off bench runs build the block at its default of one lane and may
# not override the design's parameters, so each build here takes a copy of
# the top file with the default lane count changed. RATE_SOURCE stands in
# for rtl/ and holds the macro models too.
define rate_body
set -uo pipefail
source_dir=$(RATE_SOURCE)
tests=($(RATE_TESTS))
begin=$$(date +%s)

# Sources
read_json() {
  python3 -c "import json, sys; d = json.load(open('design.json')); $$1" "$$source_dir"
}
mapfile -t design_files < <(read_json 'print("\n".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]))')
mapfile -t bench_files < <(read_json 'print("\n".join(d["bench"]["files"]))')
bench_top=$$(read_json 'print(d["bench"]["top"])')
period=$$(read_json 'print(d["clocks"][0]["period_ns"])')
if [ $${#design_files[@]} = 0 ] || [ $${#bench_files[@]} = 0 ] || [ -z "$$period" ] || [ $${#tests[@]} = 0 ]; then
  echo "FAIL setup: no sources, bench, clock period or test"
  exit 1
fi
run_list=$$(IFS=,; echo "$${tests[*]}")

passed=0
failed=0
for lanes in $(RATE_LANES); do
  out=$(RATE_DIR)/lanes$$lanes
  rm -rf $$out
  mkdir -p $$out

  # Top file with the lane count as its default
  sed "s/^\(  parameter int NUM_LANES = \)1\$$/\1$$lanes/" $$source_dir/csu.sv > $$out/csu.sv
  if [ "$$(grep -c "^  parameter int NUM_LANES = $$lanes\$$" $$out/csu.sv)" != 1 ]; then
    echo "FAIL  NUM_LANES $$lanes: $$source_dir/csu.sv has no default NUM_LANES = 1 to change"
    failed=$$((failed + 1))
    continue
  fi
  build_files=()
  for file in "$${design_files[@]}"; do
    [ "$$file" = $$source_dir/csu.sv ] && file=$$out/csu.sv
    build_files+=("$$file")
  done

  # Build
  start=$$(date +%s)
  verilator --binary --timing -j $(RATE_JOBS) --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module $$bench_top -Mdir $$out/obj -o Vbench \
    "$${build_files[@]}" $$source_dir/macro_models/*.sv $(RATE_CELLS) "$${bench_files[@]}" \
    > $$out/build.log 2>&1
  if [ ! -x $$out/obj/Vbench ]; then
    tail -20 $$out/build.log
    echo "FAIL  NUM_LANES $$lanes: the bench did not build, see $$out/build.log"
    failed=$$((failed + 1))
    continue
  fi
  echo "NUM_LANES $$lanes: build $$(( $$(date +%s) - start )) s"

  # Runs, with triangles drawn at random from the pool or dealt from it
  for draw in $(RATE_DRAWS); do
  for seed in $(RATE_SEEDS); do
    log=$$out/run.$$draw.seed$$seed.log
    draw_arg=
    [ $$draw = deal ] && draw_arg=+deal
    status=0
    begun=$$(date +%s)
    timeout $(RATE_TIMEOUT) $$out/obj/Vbench +test=$$run_list +seed=$$seed $$draw_arg +lanes=$$lanes \
      +period_ns=$$period > $$log 2>&1 || status=$$?
    echo "NUM_LANES $$lanes $$draw seed $$seed: run $$(( $$(date +%s) - begun )) s, exit status $$status"
    failed_before=$$failed

    # Each error line belongs to the test that was running when it was printed
    for test in "$${tests[@]}"; do
      figure=$$(sed -n "s/^FIGURE $${test}_record_pct //p" $$log)
      accept=$$(sed -n "s/^FIGURE $${test}_accept_pct //p" $$log)
      errors=$$(awk -v want=$$test '/\] test [a-z_]+$$/ { now = $$NF } /^ERROR at/ && now == want' $$log)
      verdict=PASS
      message="records in $$figure% of cycles, triangles taken in $$accept%"
      if [ -z "$$figure" ]; then
        verdict=FAIL
        message="no record rate printed (exit status $$status)"
      elif [ -n "$$errors" ]; then
        verdict=FAIL
        message="$$message; $$(echo "$$errors" | wc -l) errors, first: $$(echo "$$errors" | head -1 | sed 's/^ERROR at [^:]*: //')"
      fi
      printf '%-4s  NUM_LANES %s  %-6s seed %-3s %-12s %s\n' $$verdict $$lanes $$draw $$seed $$test "$$message"
      if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi
    done

    # A run that fails outside the rate tests still fails the check
    last=$$(grep -v '^- ' $$log | tail -1)
    if [ $$failed = $$failed_before ] && { [ $$status != 0 ] || [ "$$last" != "BENCH PASS" ]; }; then
      echo "FAIL  NUM_LANES $$lanes $$draw seed $$seed: the run ended with '$$last' (exit status $$status), see $$log"
      failed=$$((failed + 1))
    fi
  done
  done
done

echo "check-rate: $$passed passed, $$failed failed, $$(( $$(date +%s) - begin )) s, logs in $(RATE_DIR)"
[ $$failed = 0 ]
endef

check-rate: export RATE_BODY = $(rate_body)
check-rate:
	@bash -c "$$RATE_BODY"
