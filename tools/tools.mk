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
