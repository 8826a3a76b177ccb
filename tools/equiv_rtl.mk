# ============================================================================
# equiv_rtl.mk  Equivalence of the working RTL with an earlier release
# ============================================================================

EQUIV_RTL_BASE     ?= 56d00d2
EQUIV_RTL_DIR      ?= build/equiv_rtl
EQUIV_RTL_SOURCES  ?= $(RTL_SOURCES) $(MACRO_MODELS)
EQUIV_RTL_MACROS   ?= fakeram7_64x256 fakeregfile_64x64
EQUIV_RTL_THREADS  ?= 4
EQUIV_RTL_WALL_S   ?= 900
EQUIV_RTL_SYNTH    ?= $(SYNTH_TOOL)

equiv_rtl_comma := ,
equiv_rtl_empty :=
equiv_rtl_space := $(equiv_rtl_empty) $(equiv_rtl_empty)

equiv_rtl_libs = $(subst $(equiv_rtl_space),$(equiv_rtl_comma)$(equiv_rtl_space),$(strip \
                 $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),'$(abspath $(lib))')))

# $(call equiv_rtl_build,tree,sources,output folder): reference and proof
# netlist of the RTL in tree
equiv_rtl_build = ( cd $(1) && EQUIV_RTL_TOP=$(DESIGN_TOP) EQUIV_RTL_SOURCES="$(2)" \
                  EQUIV_RTL_PARAMETERS='$(DESIGN_PARAMETERS)' EQUIV_RTL_MACROS='$(EQUIV_RTL_MACROS)' \
                  EQUIV_RTL_LIBERTY='$(abspath $(SLOW_LIBERTY) $(MACRO_LIBERTY))' \
                  EQUIV_RTL_THREADS=$(EQUIV_RTL_THREADS) EQUIV_RTL_OUT=$(3) \
                  $(EQUIV_RTL_SYNTH) $(CURDIR)/tools/equiv_rtl.tcl ) > $(3)/build.log 2>&1

# $(call equiv_rtl_job,folder,golden folder,keys): job of the golden's
# reference against the working release's netlist, with its stages as hints
define equiv_rtl_job
@mkdir -p $(1)/in && cp $(2)/ref.v $(1)/in/ref.v && cp $(EQUIV_RTL_DIR)/work/net.v $(1)/in/net.v \
  && cp -r $(EQUIV_RTL_DIR)/work/stages $(1)/in/stages
@{ echo "input_paths:"; \
   echo "  - ['in/ref.v']"; \
   echo "  - ['in/net.v']"; \
   echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
   echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
   echo "liberty_files: [$(equiv_rtl_libs)]"; \
   echo "mode: replace"; \
   echo "golden_x: dont_care"; \
   echo "coarse_cells: true"; \
   echo "clock: ['clk', 'clk_reg']"; \
   echo "control_rule: off"; \
   echo "constants: {scan_en: 0, test_mode: 0}"; \
   $(foreach key,$(3),echo "$(subst =,: ,$(key))";) \
   echo "hints: ['in/stages']"; \
   echo "report_json: 'report.json'"; \
   echo "log_file: 'eqcheck.log'"; \
   echo "threads: $(EQUIV_RTL_THREADS)"; \
   echo "budget_wall_s: $(EQUIV_RTL_WALL_S)"; } > $(1)/job.yaml
endef

# Keys of the release job beyond those of the bridge. Clock gates count as
# enables, because the landing registers see other data while their gate is
# off, and only the loaded value is meant to be equal.
EQUIV_RTL_KEYS ?= clock_gates=as_enables

.PHONY: check-equiv-rtl

# The checker reads word cells in the golden alone, so the working release
# is also built to gates (work/net.v, with its stages as hints). The bridge
# job proves that netlist against the working RTL, and the release job
# proves it against the reference of EQUIV_RTL_BASE. Both must pass.
check-equiv-rtl:
	@rm -rf $(EQUIV_RTL_DIR) && mkdir -p $(EQUIV_RTL_DIR)/base $(EQUIV_RTL_DIR)/work
	@git archive $(EQUIV_RTL_BASE) rtl | tar -x -C $(EQUIV_RTL_DIR)/base \
	  || { echo "FAIL: no RTL at $(EQUIV_RTL_BASE)"; exit 1; }
	@for file in $(EQUIV_RTL_SOURCES); do [ -f $$file ] || { echo "FAIL: $$file is missing"; exit 1; }; done
	@base=$$(realpath $(EQUIV_RTL_DIR)/base); cd $$base && export LC_ALL=C && \
	  ls rtl/*_pkg.sv > sources.txt && ls rtl/*.sv | grep -v '_pkg\.sv$$' >> sources.txt && \
	  for file in $(MACRO_MODELS); do [ -f $$file ] || { echo "FAIL: $$file is missing at $(EQUIV_RTL_BASE)"; exit 1; }; \
	  echo $$file >> sources.txt; done
	@$(call equiv_rtl_build,$(EQUIV_RTL_DIR)/base,$$(cat sources.txt),$(abspath $(EQUIV_RTL_DIR))/base) \
	  || { tail -5 $(EQUIV_RTL_DIR)/base/build.log; echo "FAIL: no reference of $(EQUIV_RTL_BASE)"; exit 1; }
	@$(call equiv_rtl_build,.,$(EQUIV_RTL_SOURCES),$(abspath $(EQUIV_RTL_DIR))/work) \
	  || { tail -5 $(EQUIV_RTL_DIR)/work/build.log; echo "FAIL: no reference or netlist of the working RTL"; exit 1; }
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/bridge,$(EQUIV_RTL_DIR)/work,)
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/release,$(EQUIV_RTL_DIR)/base,$(EQUIV_RTL_KEYS))
	@failed=0; for job in bridge release; do \
	  cd $$(realpath $(EQUIV_RTL_DIR)/$$job) && \
	  timeout $$(( $(EQUIV_RTL_WALL_S) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; \
	  verdict=$$(grep -h 'Verdict:' $(EQUIV_RTL_DIR)/$$job/run.log | tail -1 | sed 's/.*Verdict: //'); \
	  echo "$$job: $${verdict:-no verdict (exit $$status)}"; \
	  case $$status in 0) ;; *) failed=1 ;; esac; \
	  [ $$status = 0 ] && [ -n "$$verdict" ] && [ "$${verdict#EQUIVALENT}" != "$$verdict" ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS: the working RTL equals release $(EQUIV_RTL_BASE)"; \
	else echo "FAIL: the checker gave no proof (0 equal, 1 different, 2 no answer, 124 out of time)"; exit 1; fi
