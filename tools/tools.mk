# ============================================================================
# tools.mk  Command lines of the synthesis, layout and proof tools
# ============================================================================

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck
SYNTH_EFFORT  ?= medium

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synthesis,output folder,log)
run_synthesis = SYNTH_TOP='$(DESIGN_TOP)' SYNTH_SOURCES='$(RTL_SOURCES)' \
                SYNTH_PARAMETERS='$(DESIGN_PARAMETERS)' SYNTH_LIBERTY='$(SLOW_LIBERTY) $(MACRO_LIBERTY)' \
                SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC='$(SDC_FILE)' SYNTH_THREADS='$(THREADS)' \
                SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_OUTPUT='$(1)' \
                $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(2) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call run_layout,script,log): the script is plain OpenROAD Tcl.
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# The layout tool's own settings, which the stage scripts take by name:
# LAYOUT_ESTIMATE_TCL is sourced behind the wire values of every stage, and
# LAYOUT_CTS_ARGS is added to the tree builder's options, and
# LAYOUT_HOLD_ARGS to those of hold repair: -hold_missed_only keeps the
# repair from padding ends that already meet the hold margin.
export LAYOUT_ESTIMATE_TCL ?= tools/estimate.tcl
export LAYOUT_CTS_ARGS     ?=
export LAYOUT_HOLD_ARGS    ?= -hold_missed_only
export LAYOUT_TREE_TCL     ?= tools/tree.tcl

# Timing ECO on the routed database (tools/eco.tcl, the layout tool's
# repair_routed_timing): at most ECO_ROUNDS rounds, each kept only if it
# gains; -all_gains routes a round for any gain, so that a miss of several
# percent of the period is still taken on, and -more_rounds adds the tool's
# rounds for near misses and hold.
export ECO_SCRIPT          ?= tools/eco.tcl
export ECO_EDITS           ?= tools/eco_edits.tcl

# Functional ECO on the routed start (tools/patch.tcl): the layout tool
# places the patch and routes its nets (follow_edits), then the routed
# repair above mends every path that misses. PATCH_EDITS names edits of
# start cells that go in with the patch, ahead of the repair; it is empty.
export PATCH_SCRIPT        ?= tools/patch.tcl
export PATCH_EDITS         ?=
export ECO_ROUNDS          ?= 4
export ECO_SETUP_MARGIN    ?= 5
export ECO_HOLD_MARGIN     ?= 5
export ECO_OPTIONS         ?= -all_gains -more_rounds

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call run_equivalence,folder,netlist,log): proves the netlist against a
# reference of the RTL. The checker refuses paths through links and inputs in
# its working folder, so it runs in the real folder with inputs in in/. The
# reference outputs of both designs are given by gatesyn's reference writer.
comma := ,
run_equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
                  cp $(2) $(1)/in/net.v && cp -r $(FLOW_DIR)/synth/stages $(1)/in/stages && \
                  $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach p,$(DESIGN_PARAMETERS),-G $(p)) \
                      $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) \
                      -o $(1)/in/ref.v $(RTL_SOURCES) > $(3) 2>&1 && \
                  sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))|" \
                      -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml > $(1)/job.yaml && \
                  cd $(1) && $(EQUIV_TOOL) --config job.yaml >> $(3) 2>&1

include tools/equiv_rtl.mk
