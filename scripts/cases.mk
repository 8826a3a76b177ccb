# ============================================================================
# cases.mk  Each own check run on a small good layout and on bad ones
# ============================================================================

CASE_DIR   ?= build/checks_cases
, := ,
CASE_LIBS   = $(wildcard $(PLATFORM_DIR)/lib/NLDM/*RVT_SS*) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
CASE_FILES  = $(filter-out %/mini_csu.tcl %/case_io.tcl,$(wildcard tests/cases/checks/*.tcl))

# The mini layout stands in for every input of the checks.
case_inputs = CHECK_OUT=$(CASE_DIR)/$(1) CHECK_SYNTH=$(CASE_DIR)/good.v \
              CHECK_PLACE_DEF=$(CASE_DIR)/$(1).def CHECK_ROUTE_DEF=$(CASE_DIR)/$(1).def \
              CHECK_FINAL_DEF=$(CASE_DIR)/$(1).def CHECK_NETLIST=$(CASE_DIR)/$(1).v \
              CHECK_SDC=tests/cases/checks/mini.sdc CHECK_LIBS='$(CASE_LIBS)' \
              CHECK_HALO_UM=1 CHECK_MIN_LAYER=M2 CHECK_MAX_LAYER=M7 \
              MACRO_MODELS=rtl/macro_models/fakeram7_64x256.sv

CASE_CHECKS = check-floorplan check-clocks check-vt check-gating check-utilisation \
              check-scan-shift check-reset-x

.PHONY: check-cases

$(CASE_DIR)/good.def: tests/cases/checks/mini_csu.tcl
	@mkdir -p $(CASE_DIR)
	@CASE_DIR=$(CASE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_layout,$<,$(CASE_DIR)/mini.log) || { tail -5 $(CASE_DIR)/mini.log; exit 1; }

# Every check must pass on the good layout, and each case must make its
# check fail with the words that its header names.
check-cases: $(CASE_DIR)/good.def
	@failed=0; \
	for check in $(CASE_CHECKS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check $(call case_inputs,good) > $(CASE_DIR)/good.$$check.log 2>&1; then \
	    echo "PASS good layout: $$check"; \
	  else \
	    echo "FAIL good layout: $$check (see $(CASE_DIR)/good.$$check.log)"; failed=1; \
	  fi; \
	done; \
	for file in $(CASE_FILES); do \
	  name=$$(basename $$file .tcl); \
	  check=$$(sed -n 's/^# check: *//p' $$file); \
	  expect=$$(sed -n 's/^# expect: *//p' $$file); \
	  settings=$$(sed -n 's/^# settings: *//p' $$file); \
	  mkdir -p $(CASE_DIR)/$$name; cp $(CASE_DIR)/good/floorplan.log $(CASE_DIR)/$$name/ 2>/dev/null; \
	  CASE_DIR=$(CASE_DIR) CASE_NAME=$$name CHECK_THREADS=$(CHECK_THREADS) \
	  CHECK_LEFS='$(CHECK_LEFS)' $(call check_layout,$$file,$(CASE_DIR)/$$name.build.log) \
	    || { echo "FAIL case $$name: its input was not built"; failed=1; continue; }; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check $(call case_inputs,$$name) $$settings > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "FAIL case $$name: $$check passed a bad input"; failed=1; \
	  elif grep -q -- "$$expect" $(CASE_DIR)/$$name.log; then \
	    echo "PASS case $$name: $$check fails with '$$expect'"; \
	  else \
	    echo "FAIL case $$name: $$check failed without '$$expect' (see $(CASE_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	if $(PYTHON) scripts/check_power.py --limits signoff/csu.limits.toml \
	    $(foreach load,workload idle halfrate,$(load)=tests/cases/checks/power_$(load).json$(,)tests/cases/checks/power_instances.tsv) \
	    > $(CASE_DIR)/power.log 2>&1; then \
	  echo "FAIL case power: check_power passed a bad input"; failed=1; \
	elif grep -q "idle standard-cell power" $(CASE_DIR)/power.log; then \
	  echo "PASS case power: check_power fails with 'idle standard-cell power'"; \
	else \
	  echo "FAIL case power: check_power failed for another reason (see $(CASE_DIR)/power.log)"; failed=1; \
	fi; \
	if $(PYTHON) scripts/check_power.py --limits signoff/csu.limits.toml \
	    $(foreach load,workload idle halfrate,$(load)=tests/cases/checks/power_$(load).json$(,)$(CASE_DIR)/no_such_table.tsv) \
	    > $(CASE_DIR)/power_table.log 2>&1; then \
	  echo "FAIL case power_table: check_power passed without an instance table"; failed=1; \
	elif grep -q "cannot read the instance table" $(CASE_DIR)/power_table.log; then \
	  echo "PASS case power_table: check_power fails with 'cannot read the instance table'"; \
	else \
	  echo "FAIL case power_table: check_power failed for another reason (see $(CASE_DIR)/power_table.log)"; failed=1; \
	fi; \
	for view in good bad; do \
	  rm -rf $(CASE_DIR)/views_$$view && mkdir -p $(CASE_DIR)/views_$$view && \
	  for ext in gds v def spef sdc; do echo "placeholder of the views case" > $(CASE_DIR)/views_$$view/csu.$$ext; done && \
	  cp tests/cases/checks/views/csu.lef tests/cases/checks/views/csu_ss.lib $(CASE_DIR)/views_$$view/ || failed=1; \
	done; \
	cp tests/cases/checks/views/csu_ff.lib $(CASE_DIR)/views_good/csu_ff.lib; \
	cp tests/cases/checks/views/csu_ff_slow.lib $(CASE_DIR)/views_bad/csu_ff.lib; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views CHECK_HANDOFF=$(CASE_DIR)/views_good \
	    > $(CASE_DIR)/views_good.log 2>&1; then \
	  echo "PASS good views: check-views"; \
	else \
	  echo "FAIL good views: check-views (see $(CASE_DIR)/views_good.log)"; failed=1; \
	fi; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views CHECK_HANDOFF=$(CASE_DIR)/views_bad \
	    > $(CASE_DIR)/views_bad.log 2>&1; then \
	  echo "FAIL case views_slow_ff: check-views passed a bad input"; failed=1; \
	elif grep -q "FF values are not below SS" $(CASE_DIR)/views_bad.log; then \
	  echo "PASS case views_slow_ff: check-views fails with 'FF values are not below SS'"; \
	else \
	  echo "FAIL case views_slow_ff: check-views failed for another reason (see $(CASE_DIR)/views_bad.log)"; failed=1; \
	fi; \
	exit $$failed
