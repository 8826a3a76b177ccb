# ============================================================================
# power.mk  Power by group, unit and load on the routed layout
# ============================================================================

POWER_GROUP_RUNS    ?= build
POWER_GROUP_DEF     ?= $(CHECK_FINAL_DEF)
POWER_GROUP_LIBS    ?= $(call liberty_set,TT)
POWER_GROUP_OUT     ?= $(CHECK_OUT)
POWER_GROUP_SECONDS ?= 1200

.PHONY: report-power-groups

# Each load is timed on the sign-off run's own parasitics, port loads and
# activity. The run's copies of the macro Liberty are read rather than the
# kit's, as the sign-off makes their read arcs combinational for power; the
# totals then compare. The parasitics need plain OpenROAD for their path
# divider, as in report-slack-correlation.
report-power-groups:
	@mkdir -p $(POWER_GROUP_OUT)
	@for load in $(CHECK_LOADS); do \
	  run=$(POWER_GROUP_RUNS)/signoff_power_$$load; \
	  macros=$$(ls $$run/power/macro*.lib 2>/dev/null); \
	  test -n "$$macros" || { echo "FAIL: $$load: no macro Liberty in $$run/power"; exit 1; }; \
	  for file in $(POWER_GROUP_DEF) $$run/report.json $$run/parasitics/TT.spef \
	              $$run/activity/activity.tcl $$run/power/ports.sdc $$macros; do \
	    test -s $$file || { echo "FAIL: $$load: no $$file"; exit 1; }; \
	  done; \
	done
	@runs=; \
	for load in $(CHECK_LOADS); do \
	  run=$(POWER_GROUP_RUNS)/signoff_power_$$load; \
	  log=$(POWER_GROUP_OUT)/power_groups_$$load.log; \
	  CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS="$(POWER_GROUP_LIBS) $$(echo $$run/power/macro*.lib)" \
	  CHECK_DEF=$(POWER_GROUP_DEF) CHECK_SPEF=$$run/parasitics/TT.spef CHECK_LOAD=$$load \
	  CHECK_ACTIVITY=$$run/activity/activity.tcl CHECK_PORTS_SDC=$$run/power/ports.sdc \
	  timeout $(POWER_GROUP_SECONDS) openroad -threads $(CHECK_THREADS) -no_init -exit \
	    scripts/power_groups.tcl > $$log 2>&1 \
	    || { grep -h '^FAIL' $$log || tail -3 $$log; echo "FAIL: $$load: the power session stopped (see $$log)"; exit 1; }; \
	  runs="$$runs $$load=$$log,$$run/report.json,$$run/activity/activity.tcl"; \
	done; \
	$(PYTHON) scripts/power_groups.py --limits signoff/csu.limits.toml \
	  --output $(POWER_GROUP_OUT)/power_groups.txt $$runs

# The same sessions with the cells of the named rows reported one by one, and
# a table of the nets that take the most power in them (report-power-nets).
POWER_NET_ROWS  ?= top level;register port;core control;SRAM clock taps
POWER_NET_COUNT ?= 25

.PHONY: report-power-nets

report-power-nets:
	@mkdir -p $(POWER_GROUP_OUT)
	@runs=; \
	for load in $(CHECK_LOADS); do \
	  run=$(POWER_GROUP_RUNS)/signoff_power_$$load; \
	  log=$(POWER_GROUP_OUT)/power_nets_$$load.log; \
	  for file in $(POWER_GROUP_DEF) $$run/parasitics/TT.spef $$run/activity/activity.tcl $$run/power/ports.sdc; do \
	    test -s $$file || { echo "FAIL: $$load: no $$file"; exit 1; }; \
	  done; \
	  CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS="$(POWER_GROUP_LIBS) $$(echo $$run/power/macro*.lib)" \
	  CHECK_DEF=$(POWER_GROUP_DEF) CHECK_SPEF=$$run/parasitics/TT.spef CHECK_LOAD=$$load \
	  CHECK_ACTIVITY=$$run/activity/activity.tcl CHECK_PORTS_SDC=$$run/power/ports.sdc \
	  CHECK_NET_ROWS='$(POWER_NET_ROWS)' \
	  timeout $(POWER_GROUP_SECONDS) openroad -threads $(CHECK_THREADS) -no_init -exit \
	    scripts/power_groups.tcl > $$log 2>&1 \
	    || { grep -h '^FAIL' $$log || tail -3 $$log; echo "FAIL: $$load: the power session stopped (see $$log)"; exit 1; } & \
	  runs="$$runs $$load=$$log"; \
	done; \
	wait; \
	$(PYTHON) scripts/power_nets.py --rows '$(POWER_NET_ROWS)' --count $(POWER_NET_COUNT) \
	  --output $(POWER_GROUP_OUT)/power_nets.txt $$runs
