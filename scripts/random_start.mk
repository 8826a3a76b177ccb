# ============================================================================
# random_start.mk  Bench runs from random initial state
# ============================================================================

RANDOM_START_DIR     ?= build/random_start
RANDOM_START_SOURCE  ?= rtl
RANDOM_START_OUT     ?= $(RANDOM_START_DIR)/rtl
RANDOM_START_SEEDS   ?= 1 2 3 7 11 42 1234 65521
RANDOM_START_JOBS    ?= 4
RANDOM_START_TIMEOUT ?= 120
RANDOM_START_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RANDOM_START_PROBE   ?= tests/cases/random_start/start_probe_tb.sv
RANDOM_START_FILL    ?= tests/cases/random_start/sram_fill.sv
RANDOM_START_CASES    = $(wildcard tests/cases/random_start/*.sed)

.PHONY: check-random-start check-random-start-case

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every bench run starts with a power-on reset, so every run is repeated.
# RANDOM_START_SOURCE stands in for rtl/ and holds the macro models too.
define random_start_body
set -uo pipefail
out=$(RANDOM_START_OUT)
source_dir=$(RANDOM_START_SOURCE)
seeds=($(RANDOM_START_SEEDS))
begin=$$(date +%s)
rm -rf $$out/logs $$out/results
mkdir -p $$out/logs $$out/results

# Sources and runs
read_json() {
  python3 -c "import json, sys; d = json.load(open('design.json')); $$1" "$$source_dir"
}
mapfile -t design_files < <(read_json 'print("\n".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]))')
mapfile -t bench_files < <(read_json 'print("\n".join(d["bench"]["files"]))')
mapfile -t runs < <(read_json 'print("\n".join(d["bench"]["plusargs"]))')
bench_top=$$(read_json 'print(d["bench"]["top"])')
period=$$(read_json 'print(d["clocks"][0]["period_ns"])')
if [ $${#design_files[@]} = 0 ] || [ $${#runs[@]} = 0 ] || [ -z "$$period" ] || [ $${#seeds[@]} -lt 2 ]; then
  echo "FAIL setup: no sources, runs, clock period or two seeds"
  echo FAIL
  exit 1
fi

# Build
# The unique X modes give every 4-state variable without an initialiser a
# value drawn from +verilator+seed at time 0. An array gets one value for all
# its words, so the fill file gives each SRAM word its own.
options=(--binary --timing -j $(RANDOM_START_JOBS) --threads 1
         -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
         --x-initial unique --x-assign unique --timescale 1ns/1ps)
rm -rf $$out/obj $$out/probe
verilator "$${options[@]}" --top-module "$$bench_top" -Mdir $$out/obj -o Vbench \
  "$${design_files[@]}" $$source_dir/macro_models/*.sv $(RANDOM_START_FILL) $(RANDOM_START_CELLS) \
  "$${bench_files[@]}" \
  > $$out/logs/build.log 2>&1
if [ ! -x $$out/obj/Vbench ]; then
  tail -20 $$out/logs/build.log
  echo "FAIL build of the bench, see $$out/logs/build.log"
  echo FAIL
  exit 1
fi

# Random start of flops and memories
verilator "$${options[@]}" --top-module start_probe_tb -Mdir $$out/probe -o Vprobe \
  $$source_dir/csu_sync.sv $$source_dir/macro_models/*.sv $(RANDOM_START_FILL) $(RANDOM_START_PROBE) \
  > $$out/logs/probe_build.log 2>&1
for seed in $${seeds[0]} $${seeds[1]}; do
  timeout 60 $$out/probe/Vprobe +verilator+rand+reset+2 +verilator+seed+$$seed \
    > $$out/logs/probe.seed$$seed.log 2>&1
done
for item in flop sram regfile; do
  first=$$(sed -n "s/^PROBE $$item //p" $$out/logs/probe.seed$${seeds[0]}.log 2>/dev/null)
  second=$$(sed -n "s/^PROBE $$item //p" $$out/logs/probe.seed$${seeds[1]}.log 2>/dev/null)
  if [ -z "$$first" ] || [ "$$first" = "$$second" ] || ! [[ "$$first" =~ [1-9a-f] ]]; then
    echo "FAIL start values: the $$item start value is missing, zero or the same under seeds $${seeds[0]} and $${seeds[1]} (see $$out/logs)"
    echo FAIL
    exit 1
  fi
done
for seed in $${seeds[0]} $${seeds[1]}; do
  if ! grep -qx 'PROBE repeats 0' $$out/logs/probe.seed$$seed.log; then
    echo "FAIL start values: SRAM words repeat word 0 under seed $$seed (see $$out/logs)"
    echo FAIL
    exit 1
  fi
done
echo "start values of flops and SRAM words differ between seeds $${seeds[0]} and $${seeds[1]}, and between words"

# Runs
# The error limit lets a run go on past an RTL check, so that a later bench
# error still shows; any %Error fails the run all the same.
run_one() {
  local seed=$$1 index=$$2
  shift 2
  local run="$$*"
  local name log start status=0 seconds last message rtl_errors rtl_first bench_first verdict=PASS
  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g')
  log=$$out/logs/$$name.seed$$seed.log
  start=$$(date +%s.%N)
  if [ -x $$out/obj/Vbench ]; then
    timeout $(RANDOM_START_TIMEOUT) $$out/obj/Vbench $$run +verilator+rand+reset+2 +verilator+seed+$$seed \
      +verilator+error+limit+1000 +period_ns=$$period > $$log 2>&1 || status=$$?
  else
    echo "no bench binary" > $$log
    status=127
  fi
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)
  last=$$(grep -v '^-' $$log | tail -1)
  rtl_errors=$$(grep -c "%Error: .* in $$bench_top\.dut" $$log)
  rtl_first=$$(grep -m1 "%Error: .* in $$bench_top\.dut" $$log | sed 's/ %Error: \([^ ]*\) Assertion failed in [^:]*:/ \1/')
  bench_first=$$(grep -m1 '^ERROR at' $$log)
  message=$$last
  if [ $$status = 124 ]; then
    verdict=FAIL; message="time-out after $(RANDOM_START_TIMEOUT) s"
  elif [ $$status != 0 ] && [ $$rtl_errors = 0 ] && [ -z "$$bench_first" ]; then
    verdict=FAIL; message="exit status $$status, last line: $$last"
  elif [ $$rtl_errors != 0 ] || [ -n "$$bench_first" ] || [ "$$last" != "BENCH PASS" ] \
       || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then
    verdict=FAIL; message=""
    [ $$rtl_errors != 0 ] && message="$$rtl_errors RTL errors, first $$rtl_first"
    [ -n "$$bench_first" ] && message="$${message:+$$message; }bench $$bench_first"
    [ -z "$$message" ] && message="last line: $$last"
  fi
  printf '%-4s  %-20s seed %-6s %6.2f s  %s\n' $$verdict "$$name" $$seed $$seconds "$$message" \
    > $$out/results/$$seed.$$index
}
export -f run_one
export out period bench_top

for seed in "$${seeds[@]}"; do
  for index in "$${!runs[@]}"; do
    echo "$$seed $$index $${runs[$$index]}"
  done
done | xargs -P $(RANDOM_START_JOBS) -L 1 bash -c 'run_one "$$@"' run_one

# Results
failed=0
for seed in "$${seeds[@]}"; do
  for index in "$${!runs[@]}"; do
    if [ -s $$out/results/$$seed.$$index ]; then
      cat $$out/results/$$seed.$$index
      grep -q '^FAIL' $$out/results/$$seed.$$index && failed=$$((failed + 1))
    else
      printf 'FAIL  %-20s seed %-6s no result\n' "$${runs[$$index]}" $$seed
      failed=$$((failed + 1))
    fi
  done
done
echo "$${#runs[@]} runs under $${#seeds[@]} seeds, $$failed failed, $$(( $$(date +%s) - begin )) s, logs in $$out/logs"
if [ $$failed = 0 ]; then echo PASS; else echo FAIL; exit 1; fi
endef

check-random-start: export RANDOM_START_BODY = $(random_start_body)
check-random-start:
	@bash -c "$$RANDOM_START_BODY"

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------

# Each case edits a copy of rtl/ with its sed script, and the check must fail
# on that copy with the words that the script's header names.
check-random-start-case:
	@failed=0; \
	for file in $(RANDOM_START_CASES); do \
	  name=$$(basename $$file .sed); \
	  target=$$(sed -n 's/^# file: *//p' $$file); \
	  expect=$$(sed -n 's/^# expect: *//p' $$file); \
	  copy=$(RANDOM_START_DIR)/cases/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl && sed -i -f $$file $$copy/rtl/$$target; \
	  if [ -z "$$expect" ] || cmp -s rtl/$$target $$copy/rtl/$$target; then \
	    echo "FAIL case $$name: its fault was not applied to $$target"; failed=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory check-random-start RANDOM_START_SOURCE=$$copy/rtl \
	      RANDOM_START_OUT=$$copy > $$copy/check.log 2>&1; then \
	    echo "FAIL case $$name: check-random-start passed a bad input (see $$copy/check.log)"; failed=1; \
	  elif grep -q '^FAIL .*'"$$expect" $$copy/check.log && grep -qx FAIL $$copy/check.log; then \
	    echo "PASS case $$name: check-random-start fails with '$$expect'"; \
	  else \
	    echo "FAIL case $$name: check-random-start failed without '$$expect' (see $$copy/check.log)"; failed=1; \
	  fi; \
	done; \
	[ -n "$(RANDOM_START_CASES)" ] || { echo "FAIL no case in tests/cases/random_start"; failed=1; }; \
	if [ $$failed = 0 ]; then echo PASS; else echo FAIL; fi; \
	exit $$failed
