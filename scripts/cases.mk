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
              CHECK_LAYOUT_DEF=$(CASE_DIR)/$(1).def \
              CHECK_FINAL_DEF=$(CASE_DIR)/$(1).def CHECK_NETLIST=$(CASE_DIR)/$(1).v \
              CHECK_SDC=tests/cases/checks/mini.sdc CHECK_LIBS='$(CASE_LIBS)' \
              CHECK_HALO_UM=1 CHECK_MIN_LAYER=M2 CHECK_MAX_LAYER=M7 \
              MACRO_MODELS=rtl/macro_models/fakeram7_64x256.sv

# The views cases are hand-written views of a three-pin block, each bad one
# the good folder with one file replaced (tests/cases/checks/views/cases.txt);
# a replaced ports file is given to the check in place of the good one.
VIEW_CASE_DIR    = tests/cases/checks/views
view_case_inputs = CHECK_PORTS='ss=$(VIEW_CASE_DIR)/ports_ss.txt ff=$(VIEW_CASE_DIR)/ports_ff.txt'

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
	if $(PYTHON) scripts/check_power.py --limits signoff/csu.limits.toml --half-pct 100 --idle-pct 100 \
	    $(foreach load,workload idle halfrate,$(load)=tests/cases/checks/power_$(load).json$(,)tests/cases/checks/power_instances.tsv) \
	    --report $(CASE_DIR)/power_report.txt > $(CASE_DIR)/power_window.log 2>&1; then \
	  echo "FAIL case power_window: the power report was written without activity windows"; failed=1; \
	elif grep -q "no activity window" $(CASE_DIR)/power_window.log; then \
	  echo "PASS case power_window: check_power fails with 'no activity window'"; \
	else \
	  echo "FAIL case power_window: check_power failed for another reason (see $(CASE_DIR)/power_window.log)"; failed=1; \
	fi; \
	rm -rf $(CASE_DIR)/views_good && mkdir -p $(CASE_DIR)/views_good && \
	for name in csu.gds csu.v csu.def csu.spef csu_func.sdc csu_shift.sdc; do \
	  echo "placeholder of the views case" > $(CASE_DIR)/views_good/$$name; done && \
	cp $(addprefix $(VIEW_CASE_DIR)/,csu.lef csu_ss.lib csu_ff.lib) $(CASE_DIR)/views_good/ || failed=1; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views $(view_case_inputs) CHECK_HANDOFF=$(CASE_DIR)/views_good \
	    > $(CASE_DIR)/views_good.log 2>&1; then \
	  echo "PASS good views: check-views"; \
	else \
	  echo "FAIL good views: check-views (see $(CASE_DIR)/views_good.log)"; failed=1; \
	fi; \
	while IFS='|' read -r name target replacement expect; do \
	  name=$$(echo $$name); target=$$(echo $$target); replacement=$$(echo $$replacement); \
	  expect=$$(echo $$expect); \
	  case "$$name" in ""|\#*) continue;; esac; \
	  rm -rf $(CASE_DIR)/$$name && cp -r $(CASE_DIR)/views_good $(CASE_DIR)/$$name && \
	  cp $(VIEW_CASE_DIR)/$$replacement $(CASE_DIR)/$$name/$$target || { failed=1; continue; }; \
	  ports='ss=$(VIEW_CASE_DIR)/ports_ss.txt ff=$(VIEW_CASE_DIR)/ports_ff.txt'; \
	  ports=$$(echo "$$ports" | sed "s|$(VIEW_CASE_DIR)/$$target|$(VIEW_CASE_DIR)/$$replacement|"); \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views CHECK_PORTS="$$ports" CHECK_HANDOFF=$(CASE_DIR)/$$name \
	      > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "FAIL case $$name: check-views passed a bad input"; failed=1; \
	  elif grep -q -- "$$expect" $(CASE_DIR)/$$name.log; then \
	    echo "PASS case $$name: check-views fails with '$$expect'"; \
	  else \
	    echo "FAIL case $$name: check-views failed without '$$expect' (see $(CASE_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done < $(VIEW_CASE_DIR)/cases.txt; \
	exit $$failed
