# ============================================================================
# checks.mk  The project's own layout, scan, reset and power checks
# ============================================================================

include tools/checks.mk
include scripts/power.mk

CHECK_OUT       ?= build/checks
CHECK_THREADS   ?= 2
PYTHON          ?= python3
FLOW_OUT        ?= build/flow
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECK_SYNTH     ?= $(FLOW_OUT)/synth/csu.v
CHECK_PLACE_DEF ?= $(FLOW_OUT)/start/place.def
CHECK_ROUTE_DEF ?= $(FLOW_OUT)/patch/csu.def
# Floorplan and chains are checked on the patched layout, whose chains hold
# the registers that the patch stitched in; placement is that of the start.
CHECK_LAYOUT_DEF ?= $(CHECK_ROUTE_DEF)
CHECK_FINAL_DEF ?= $(FLOW_OUT)/final/csu.def
CHECK_NETLIST   ?= $(FLOW_OUT)/final/csu.v
CHECK_SDC       ?= constraints/csu_func.sdc

# Every threshold flavour is read, so that a stray SLVT cell is counted.
CHECK_LEFS      ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CHECK_LIBS      ?= $(SLOW_LIBERTY) $(MACRO_LIBERTY)
CHECK_RCX       ?= $(PLATFORM_DIR)/rcx_patterns.rules
CHECK_WIRE_RC   ?= $(PLATFORM_DIR)/setRC.tcl
MACRO_MODELS    ?= rtl/macro_models/fakeram7_64x256.sv rtl/macro_models/fakeregfile_64x64.sv

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CHECK_START_PCT   ?= 63
CHECK_START_TOL   ?= 3
CHECK_CHANNEL_UM  ?= 14
CHECK_PIN_GAP_UM  ?= $(PIN_GROUP_GAP)
CHECK_HALO_UM     ?= $(MACRO_HALO)
CHECK_CHAINS      ?= 16
CHECK_MIN_LAYER   ?= $(MIN_ROUTING_LAYER)
CHECK_MAX_LAYER   ?= $(MAX_ROUTING_LAYER)
CHECK_MAX_SLVT    ?= 25
CHECK_MIN_GATED   ?= 90
CHECK_IDLE_PCT    ?= 15
CHECK_HALF_PCT    ?= 60
CHECK_LOADS       ?= workload idle halfrate

check_env = CHECK_LEFS='$(CHECK_LEFS)' CHECK_THREADS=$(CHECK_THREADS)

.PHONY: own-checks check-floorplan check-clocks check-vt check-gating check-utilisation \
        check-scan-shift check-reset-x check-power check-views check-cases handoff-power \
        report-hold-buffers report-hold-split report-hold-correlation report-slack-correlation

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------

check-floorplan:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(check_env) CHECK_DEF=$(CHECK_LAYOUT_DEF) CHECK_HALO_UM='$(CHECK_HALO_UM)' \
	CHECK_CHANNEL_UM=$(CHECK_CHANNEL_UM) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_PIN_GAP_UM=$(CHECK_PIN_GAP_UM) \
	CHECK_MIN_LAYER='$(CHECK_MIN_LAYER)' CHECK_MAX_LAYER='$(CHECK_MAX_LAYER)' \
	$(call check_layout,scripts/check_floorplan.tcl,$(CHECK_OUT)/floorplan.log) || status=1; \
	grep -E '^(chain|FAIL|PASS)' $(CHECK_OUT)/floorplan.log || { tail -5 $(CHECK_OUT)/floorplan.log; status=1; }; \
	$(PYTHON) scripts/check_utilisation.py --lef $(CHECK_LEFS) --synth $(CHECK_SYNTH) \
	  --stage place=$(CHECK_PLACE_DEF) --start-pct $(CHECK_START_PCT) --tolerance-pct $(CHECK_START_TOL) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock arrival by sink class, one corner a session
# ----------------------------------------------------------------------------

# Bars of the specification: the setup skew of register paths at SS (8.1),
# port registers around the mean arrival (8.2) and the lead of the SRAM gates
# at FF (8.3). The plane caches of faces 1 and 2 are held instead to hold at
# their macro inputs, as 8.3 allows. The gate lead and the SS ratio are
# printed beside their figures and judge nothing.
CHECK_SKEW_PS       ?= 20
CHECK_PORT_PS       ?= 30
CHECK_SRAM_LEAD_PS  ?= 60
CHECK_SRAM_SHORT    ?= g_face\[[12]\].u_cache.*
CHECK_SRAM_TAP      ?= clkbuf_sram_*
CHECK_GATE_LEAD_PS  ?= 100
CHECK_SRAM_SS_RATIO ?= 1.6
CHECK_CLOCK_SINKS   ?= clk:register,gate,sram_gate,sram clk_reg:register,gate
CHECK_PORT_GROUPS   ?= tri_* rec_* reg_*
CHECK_UNGATED_PORTS ?= tri_valid tri_data rec_ready rec_data
CHECK_SCAN_PORTS    ?= scan_in* scan_out*
CHECK_FAST_LIBS     ?= $(FAST_LIBERTY) $(MACRO_LIBERTY)

check-clocks:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	for corner in ss ff; do \
	  libs='$(CHECK_LIBS)'; \
	  if [ $$corner = ff ]; then libs='$(CHECK_FAST_LIBS)'; fi; \
	  log=$(CHECK_OUT)/clocks_$$corner.log; \
	  $(check_env) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_OUT=$(CHECK_OUT) CHECK_RCX=$(CHECK_RCX) CHECK_WIRE_RC=$(CHECK_WIRE_RC) \
	  CHECK_SKEW_PS=$(CHECK_SKEW_PS) CHECK_PORT_PS=$(CHECK_PORT_PS) CHECK_SRAM_LEAD_PS=$(CHECK_SRAM_LEAD_PS) \
	  CHECK_SRAM_SHORT='$(CHECK_SRAM_SHORT)' CHECK_SRAM_TAP='$(CHECK_SRAM_TAP)' \
	  CHECK_GATE_LEAD_PS=$(CHECK_GATE_LEAD_PS) CHECK_SRAM_SS_RATIO=$(CHECK_SRAM_SS_RATIO) \
	  CHECK_CLOCK_SINKS='$(CHECK_CLOCK_SINKS)' CHECK_PORT_GROUPS='$(CHECK_PORT_GROUPS)' \
	  CHECK_UNGATED_PORTS='$(CHECK_UNGATED_PORTS)' CHECK_SCAN_PORTS='$(CHECK_SCAN_PORTS)' \
	  $(call check_layout,scripts/report_clocks.tcl,$$log) || status=1; \
	  if grep -q '^clocks at ' $$log; then \
	    sed -n '/^clocks at /,$$p' $$log | grep -v '^\['; \
	  else \
	    tail -5 $$log; \
	  fi; \
	  grep -q '^PASS' $$log || { grep -q '^FAIL' $$log || echo "FAIL: the clock report at $$corner stopped without a verdict (see $$log)"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Threshold mix, clock gating and utilisation
# ----------------------------------------------------------------------------

check-vt:
	@$(PYTHON) scripts/check_vt_mix.py --def $(CHECK_FINAL_DEF) --max-slvt-pct $(CHECK_MAX_SLVT)

check-gating:
	@mkdir -p $(CHECK_OUT)
	@$(check_env) CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_MIN_GATED_PCT=$(CHECK_MIN_GATED) \
	$(call check_layout,scripts/check_clock_gating.tcl,$(CHECK_OUT)/gating.log) || status=1; \
	grep -E '^(clk|FAIL|PASS)' $(CHECK_OUT)/gating.log || tail -5 $(CHECK_OUT)/gating.log; \
	grep -q '^PASS' $(CHECK_OUT)/gating.log && [ "$$status" != 1 ]

check-utilisation:
	@$(PYTHON) scripts/check_utilisation.py --lef $(CHECK_LEFS) --synth $(CHECK_SYNTH) \
	  --stage place=$(CHECK_PLACE_DEF) route=$(CHECK_ROUTE_DEF) final=$(CHECK_FINAL_DEF) \
	  --start-pct $(CHECK_START_PCT) --tolerance-pct $(CHECK_START_TOL)

# ----------------------------------------------------------------------------
# Simulations of the final netlist
# ----------------------------------------------------------------------------

# The platform models the RVT cells only; the other flavours are the same
# functions under other names, so renamed copies are made at run time.
CELL_MODEL_DIR = $(CHECK_OUT)/cells
CELL_MODELS    = $(foreach flavour,R L SL,$(CELL_MODEL_DIR)/cells_$(flavour).v)

$(CELL_MODEL_DIR)/cells_%.v:
	@mkdir -p $(@D)
	@cat $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)) \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECK_OUT)
	@test -s $(CHECK_OUT)/floorplan.log || { echo "FAIL: no traced chains; run check-floorplan first"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv > $(CHECK_OUT)/scan_shift.f
	@longest=$$(awk '/^chain/ {if ($$3 > n) n = $$3} END {print n + 0}' $(CHECK_OUT)/floorplan.log); \
	$(call check_sim,$(CHECK_OUT)/scan_shift.f,scan_shift_tb,+cycles=$$((2 * longest + 32)),$(CHECK_OUT)/scan_shift.log) \
	  || { tail -5 $(CHECK_OUT)/scan_shift.log; echo "FAIL: the simulation stopped"; exit 1; }
	@$(PYTHON) scripts/check_scan_shift.py --log $(CHECK_OUT)/scan_shift.log \
	  --chains $(CHECK_OUT)/floorplan.log --count $(CHECK_CHAINS)

check-reset-x: $(CELL_MODELS)
	@mkdir -p $(CHECK_OUT)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.sv > $(CHECK_OUT)/reset_x.f
	@$(call check_sim,$(CHECK_OUT)/reset_x.f,reset_x_tb,,$(CHECK_OUT)/reset_x.log); status=$$?; \
	grep -E 'RESET-X' $(CHECK_OUT)/reset_x.log || tail -5 $(CHECK_OUT)/reset_x.log; \
	grep -q 'RESET-X PASS' $(CHECK_OUT)/reset_x.log && [ $$status = 0 ]

# ----------------------------------------------------------------------------
# Power at the three loads
# ----------------------------------------------------------------------------

# Each load is the sign-off's power check on its own bench run. The runs are
# files, so check-power and the hand-off report share them; they run again
# when the layout, the bench or the sign-off settings change. A failed run
# keeps its folder and log but not its report, so that it runs again.
POWER_RUNS    = $(foreach load,$(CHECK_LOADS),build/signoff_power_$(load)/report.json)
POWER_INPUTS  = $(FLOW_OUT)/final/done signoff/csu.toml signoff/csu.limits.toml design.json \
                $(wildcard tb/*) $(wildcard constraints/*.sdc)
POWER_REPORT ?= build/handoff/csu_power.txt

build/signoff_power_%/report.json: $(POWER_INPUTS)
	@signoff run signoff/csu.toml --only power -D load=$* -j $(CHECK_THREADS) \
	  --out build/signoff_power_$* > build/signoff_power_$*.log 2>&1 || { rm -f $@; tail -1 build/signoff_power_$*.log; exit 1; }
	@tail -1 build/signoff_power_$*.log

power_arguments = --idle-pct $(CHECK_IDLE_PCT) --half-pct $(CHECK_HALF_PCT) --limits signoff/csu.limits.toml \
                  $(foreach load,$(CHECK_LOADS),$(load)=build/signoff_power_$(load)/report.json)

check-power: $(POWER_RUNS)
	@$(PYTHON) scripts/check_power.py $(power_arguments)

handoff-power: $(POWER_RUNS)
	@mkdir -p $(dir $(POWER_REPORT))
	@$(PYTHON) scripts/check_power.py $(power_arguments) --report $(POWER_REPORT)

# ----------------------------------------------------------------------------
# Hand-off views: files present, stand-alone SDCs, LEF at the frozen
# outline, Liberty pins as the LEF's, each corner's view written with its own
# corner alone, and the arcs within the port budgets
# ----------------------------------------------------------------------------

CHECK_HANDOFF ?= build/handoff
CHECK_OUTLINE ?= $(shell awk '/^set die_area/ {gsub(/[{}]/, ""); print $$5 "x" $$6}' flow/outline.tcl)
CHECK_PORTS   ?= ss=$(FLOW_OUT)/views/ports_ss.txt ff=$(FLOW_OUT)/views/ports_ff.txt
CHECK_CONSTANT ?= scan_en test_mode
CHECK_DERATE  ?= 0.95 1.05

check-views:
	@$(PYTHON) scripts/check_views.py --dir $(CHECK_HANDOFF) --top $(DESIGN_TOP) --size $(CHECK_OUTLINE) \
	  --limits signoff/csu.limits.toml --allow signoff/csu.toml --ports $(CHECK_PORTS) \
	  --constant $(CHECK_CONSTANT) --derate $(CHECK_DERATE)

own-checks: check-floorplan check-clocks check-vt check-gating check-utilisation \
            check-scan-shift check-reset-x check-power check-views

# ----------------------------------------------------------------------------
# Hold buffers by endpoint, and the hold misses without them, per mode
# ----------------------------------------------------------------------------

HOLD_REPORT_DB ?= $(FLOW_OUT)/patch/csu.odb

report-hold-buffers:
	@mkdir -p $(CHECK_OUT)
	@for mode in func shift; do \
	  $(check_env) CHECK_DB=$(HOLD_REPORT_DB) CHECK_MODE=$$mode CHECK_HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
	  CHECK_SS_LIBS='$(SLOW_LIBERTY) $(MACRO_LIBERTY)' CHECK_FF_LIBS='$(FAST_LIBERTY) $(MACRO_LIBERTY)' \
	  CHECK_FUNC_SDC=constraints/csu_func.sdc CHECK_SHIFT_SDC=constraints/csu_shift.sdc \
	  CHECK_WIRE_RC=$(CHECK_WIRE_RC) CHECK_ESTIMATE_TCL='$(LAYOUT_ESTIMATE_TCL)' \
	  $(call check_layout,scripts/hold_buffers.tcl,$(CHECK_OUT)/hold_buffers_$$mode.log) \
	    || { tail -5 $(CHECK_OUT)/hold_buffers_$$mode.log; exit 1; }; \
	  sed -n '/^hold buffers/,$$p' $(CHECK_OUT)/hold_buffers_$$mode.log | grep -v '^\['; \
	done

# Sign-off's worst hold slack at FF by kind of endpoint, SRAM inputs apart,
# from a whole sign-off run's timing tables
HOLD_SPLIT_RUN ?= $(SIGNOFF_OUT)

report-hold-split:
	@$(PYTHON) scripts/hold_split.py $(foreach mode,func shift,$(foreach corner,FF SS,\
	  $(mode)/$(corner)=$(HOLD_SPLIT_RUN)/timing/$(mode)/$(corner)/sta.tsv))

# ----------------------------------------------------------------------------
# Correlation of the flow's timing with extraction and with sign-off
# ----------------------------------------------------------------------------

# Hold slack on the placement estimates against the extracted routed wires
report-hold-correlation:
	@mkdir -p $(CHECK_OUT)
	@$(check_env) CHECK_DB=$(HOLD_REPORT_DB) \
	  CHECK_SS_LIBS='$(SLOW_LIBERTY) $(MACRO_LIBERTY)' CHECK_FF_LIBS='$(FAST_LIBERTY) $(MACRO_LIBERTY)' \
	  CHECK_SDC=constraints/csu_func.sdc CHECK_WIRE_RC=$(CHECK_WIRE_RC) CHECK_RCX=$(CHECK_RCX) \
	  CHECK_ESTIMATE_TCL='$(LAYOUT_ESTIMATE_TCL)' \
	  $(call check_layout,scripts/hold_correlation.tcl,$(CHECK_OUT)/hold_correlation.log) \
	    || { tail -5 $(CHECK_OUT)/hold_correlation.log; exit 1; }
	@grep -E '^(corner|FAIL)' $(CHECK_OUT)/hold_correlation.log

# The final layout timed three ways at SS and FF: the flow's extraction, the
# open extractor with the tech LEF's cut values, and sign-off's own SPEF
# files (SLACK_SPEF_DIR, the parasitics folder of a sign-off run).
SLACK_SPEF_DIR ?= build/signoff_full/parasitics
slack_env = CHECK_LEFS='$(CHECK_LEFS)' CHECK_WIRE_RC=$(CHECK_WIRE_RC) CHECK_RCX=$(CHECK_RCX) \
            CHECK_SDC=constraints/csu_func.sdc

report-slack-correlation:
	@mkdir -p $(CHECK_OUT)
	@for corner in ss ff; do \
	  libs='$(SLOW_LIBERTY) $(MACRO_LIBERTY)'; spef=SS.spef; \
	  if [ $$corner = ff ]; then libs='$(FAST_LIBERTY) $(MACRO_LIBERTY)'; spef=FF.spef; fi; \
	  test -s $(SLACK_SPEF_DIR)/$$spef || { echo "FAIL: no $(SLACK_SPEF_DIR)/$$spef"; exit 1; }; \
	  $(slack_env) CHECK_DB=$(FLOW_OUT)/final/csu.odb CHECK_LIBS="$$libs" CHECK_HOW=extract CHECK_CORNER=$$corner \
	    $(call check_layout,scripts/slack_correlation.tcl,$(CHECK_OUT)/slack_extract_$$corner.log) || exit 1; \
	  for how in rcx spef; do \
	    $(slack_env) CHECK_DEF=$(FLOW_OUT)/final/csu.def CHECK_LIBS="$$libs" CHECK_HOW=$$how CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(SLACK_SPEF_DIR)/$$spef openroad -threads $(CHECK_THREADS) -no_init -exit \
	    scripts/slack_correlation.tcl > $(CHECK_OUT)/slack_$${how}_$$corner.log 2>&1 || exit 1; \
	  done; \
	  for how in extract rcx spef; do \
	    grep -h ' slack ' $(CHECK_OUT)/slack_$${how}_$$corner.log | grep -v '^\[' \
	      | awk -v c=$$corner '(c == "ss" && $$3 == "setup") || (c == "ff" && $$3 == "hold")' | sort -k6 -g | head -1; \
	  done; \
	done
