# ============================================================================
# equiv.mk  Equivalence of the last layout netlist with the RTL
# ============================================================================

EQUIV_TOOL    ?= eqcheck
REF_TOOL      ?= gatesyn
EQUIV_DIR     ?= build/equiv
EQUIV_DEF     ?= $(FLOW_OUT)/patch/csu.def
EQUIV_LIBS    ?= $(SLOW_LIBERTY)
# The synthesis stages name the macros as cells, so their Liberty stands in
# for the reference's boxes.
EQUIV_MACRO_LIBS ?= $(if $(EQUIV_STAGES),$(MACRO_LIBERTY))
EQUIV_WALL_S  ?= 1800
EQUIV_THREADS ?= $(CHECK_THREADS)
EQUIV_STAGES  ?= $(wildcard $(FLOW_OUT)/synth/stages)
EQUIV_MACROS  ?= fakeram7_64x256 fakeregfile_64x64

equiv_comma   := ,
equiv_empty   :=
equiv_space   := $(equiv_empty) $(equiv_empty)
equiv_boxes    = $(if $(EQUIV_MACRO_LIBS),,$(equiv_comma) 'in/ref.v.boxes')
equiv_libs     = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(abspath $(lib))')))

.PHONY: check-equiv

# EQUIV_DEF may also name a netlist, such as the synthesised one. The
# checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs in in/.
#
# The job: mode replace (every power-up of the netlist acts as one of the
# RTL), registers free, the synthesis stages as hints. golden_x is dont_care
# because the reference's findings name x: the emitter's and plane caches'
# indexed reads past the end of their arrays (findings.txt), whose value is
# never used. scan_en and test_mode are held at 0, so the scan muxes and the
# clock gates' test enables are out of the proof; the scan outputs are left
# out of both sides. control_rule is off because of the two clocks, so
# glitches and crossings are left to the crossing check. With golden_x free,
# a reset sequence and registers chosen after reset, the same netlist ran
# out of its 1,556 s budget undecided; with this job it is proved in about
# a minute.
check-equiv:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(check_env) NETLIST_DEF=$(EQUIV_DEF) NETLIST_OUT=$(EQUIV_DIR)/in/net.v NETLIST_TOP=$(DESIGN_TOP) \
	  $(call check_layout,scripts/write_netlist.tcl,$(EQUIV_DIR)/netlist.log) \
	  || { tail -5 $(EQUIV_DIR)/netlist.log; echo "FAIL: no netlist from $(EQUIV_DEF)"; exit 1; }
	@$(REF_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) -G $(DESIGN_PARAMETERS) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(RTL_SOURCES) $(MACRO_MODELS) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/ref.log; echo "FAIL: no reference from the RTL"; exit 1; }
	@$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v'$(equiv_boxes)]"; \
	   echo "  - ['in/net.v'$(equiv_boxes)]"; \
	   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	   echo "liberty_files: [$(equiv_libs)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'clk_reg']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   $(if $(EQUIV_STAGES),echo "hints: ['in/stages']";) \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; \
	if [ $$status = 0 ]; then echo "PASS: the layout netlist equals the RTL"; \
	else echo "FAIL: the checker ended with $$status (0 equal, 1 different, 2 no answer)"; exit 1; fi
