# ============================================================================
# checks.mk  Tool command lines of the project's own checks
# ============================================================================

LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy

# $(call check_layout,script,log): plain OpenROAD Tcl, settings in the environment
check_layout = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_init -exit $(1) > $(2) 2>&1

# $(call check_sim,file list,top,plusargs,log): four states, no delays
check_sim = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads 1 $(3) > $(4) 2>&1
