# ============================================================================
# Makefile  Builds the csu block from RTL to GDS and hand-off views
# ============================================================================
# Every stage keeps a database in build/flow/STAGE and runs again only when
# the content of its inputs or settings changes (inputs.sha), not their dates.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

export FLOW_DIR := build/flow
HANDOFF_DIR     := build/handoff

include flow/config.mk
include tools/tools.mk

RTL_SOURCES = $(filter %_pkg.sv,$(VERILOG_FILES)) $(filter-out %_pkg.sv,$(VERILOG_FILES))

.PHONY: all ci signoff signoff-checks synth floorplan place cts route eco start patch final views pictures equivalence runs \
        handoff-figures clean FORCE

all: final views pictures handoff-power
ci: patch equivalence
signoff: all signoff-checks

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,stamp file,input files,settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# $(call timed,stage,commands): runs a stage and notes its wall time
timed = @mkdir -p $(FLOW_DIR)/$(1); echo "== $(1)"; start=$$(date +%s); ( $(2) ); status=$$?; \
        echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/$(1)/time.txt; \
        cat $(FLOW_DIR)/$(1)/time.txt; exit $$status

PYTHON_EXE ?= /opt/eda/bin/python

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

COMMON_SCRIPTS    = flow/lib.tcl $(SDC_FILE) $(LAYOUT_ESTIMATE_TCL)
SYNTH_SETTINGS    = $(DESIGN_TOP) $(DESIGN_PARAMETERS) $(SLOW_LIBERTY) $(MACRO_LIBERTY) \
                    '$(SYNTH_DONT_USE)' $(SYNTH_EFFORT) $(THREADS) "$$($(SYNTH_TOOL) --version)"
FLOORPLAN_SETTINGS = $(NUM_LANES) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) \
                    $(FACE_CHANNEL) $(BUFFER_CHANNEL) $(BUFFER_OFFSET_X) $(BUFFER_OFFSET_Y) \
                    $(MIN_ROW_WIDTH) $(TAP_CELL) $(TAP_DISTANCE) $(SOUTH_PIN_LAYER) $(WEST_PIN_LAYER) \
                    $(PIN_GROUP_GAP) $(GRID_M5_PITCH) $(GRID_M6_PITCH) $(GRID_M7_PITCH) "$$($(LAYOUT_TOOL) -version)"
PLACE_SETTINGS    = $(SCAN_CHAINS) $(SCAN_BUFFER) $(PLACE_DENSITY) $(PLACE_SEED) '$(DONT_USE_CELLS)' '$(HOLD_CELLS)' \
                    $(PLACE_SETUP_MARGIN)
CTS_SETTINGS      = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_WIRE_LAYER) '$(LAYOUT_CTS_ARGS)' '$(LAYOUT_HOLD_ARGS)' \
                    $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SRAM_CLOCK_ADVANCE) $(SRAM_CLOCK_TAP) '$(SRAM_CLOCK_TAP_SIZES)' $(SRAM_CLOCK_TAP_DELAY) \
                    $(SRAM_CLOCK_TAP_REACH) $(SRAM_CLOCK_REPEATER) '$(HOLD_CELLS)'
ROUTE_SETTINGS    = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_ADJUSTMENT) '$(LAYOUT_HOLD_ARGS)' \
                    $(SETUP_SLACK_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_HOLD_REPAIR)
ECO_SETTINGS      = $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) '$(ECO_OPTIONS)' '$(LAYOUT_HOLD_ARGS)' \
                    $(VT_RECOVERY_THRESHOLD) $(VT_RECOVERY_BATCH) $(HOLD_RECOVERY_PASSES) $(HOLD_RECOVERY_GUARD) $(ECO_PORT_MARGIN) \
                    $(VT_RECOVERY_SETUP_MARGIN)
FINAL_SETTINGS    = $(FILL_CELLS) $(CELL_GDS) $(GDS_ALLOW_EMPTY)

synth:     $(FLOW_DIR)/synth/done
floorplan: $(FLOW_DIR)/floorplan/done
place:     $(FLOW_DIR)/place/done
cts:       $(FLOW_DIR)/cts/done
route:     $(FLOW_DIR)/route/done
eco:       $(FLOW_DIR)/eco/done
start:     $(FLOW_DIR)/start/done
patch:     $(FLOW_DIR)/patch/done
final:     $(FLOW_DIR)/final/done
views:     $(FLOW_DIR)/views/done
pictures:  $(FLOW_DIR)/pictures/done

# Synthesis at SS
$(FLOW_DIR)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(FLOW_DIR)/synth/done: $(FLOW_DIR)/synth/inputs.sha
	$(call timed,synth,$(call run_synthesis,$(FLOW_DIR)/synth,$(FLOW_DIR)/synth/synth.log))
	@touch $@

# Outline, macros, pins, taps, grid, scan swap; also the cell count by unit
$(FLOW_DIR)/floorplan/inputs.sha: FORCE $(FLOW_DIR)/synth/done
	$(call stamp,$@,$(FLOW_DIR)/synth/csu.v $(COMMON_SCRIPTS) flow/floorplan.tcl flow/macros.tcl \
	    flow/pins.tcl flow/pin_rows.tcl flow/pin_order.tcl flow/pdn.tcl flow/scan_swap.tcl flow/units.tcl \
	    $(wildcard flow/outline.tcl),$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/floorplan/done: $(FLOW_DIR)/floorplan/inputs.sha
	$(call timed,floorplan,STAGE=floorplan $(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan/floorplan.log))
	@touch $@

# Global placement, scan stitch, timing-driven placement, legalisation
$(FLOW_DIR)/place/inputs.sha: FORCE $(FLOW_DIR)/floorplan/done
	$(call stamp,$@,$(FLOW_DIR)/floorplan/csu.odb $(COMMON_SCRIPTS) flow/place.tcl \
	    flow/scan_stitch.tcl,$(PLACE_SETTINGS))

$(FLOW_DIR)/place/done: $(FLOW_DIR)/place/inputs.sha
	$(call timed,place,STAGE=place $(call run_layout,flow/place.tcl,$(FLOW_DIR)/place/place.log))
	@touch $@

# Clock trees, then repair at SS and FF with the port budgets behind the tree
$(FLOW_DIR)/cts/inputs.sha: FORCE $(FLOW_DIR)/place/done
	$(call stamp,$@,$(FLOW_DIR)/place/csu.odb $(COMMON_SCRIPTS) flow/cts.tcl $(LAYOUT_TREE_TCL),$(CTS_SETTINGS))

$(FLOW_DIR)/cts/done: $(FLOW_DIR)/cts/inputs.sha
	$(call timed,cts,STAGE=cts $(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts/cts.log))
	@touch $@

# Global and detailed routing
$(FLOW_DIR)/route/inputs.sha: FORCE $(FLOW_DIR)/cts/done
	$(call stamp,$@,$(FLOW_DIR)/cts/csu.odb $(COMMON_SCRIPTS) flow/route.tcl,$(ROUTE_SETTINGS))

$(FLOW_DIR)/route/done: $(FLOW_DIR)/route/inputs.sha
	$(call timed,route,STAGE=route $(call run_layout,flow/route.tcl,$(FLOW_DIR)/route/route.log))
	@touch $@

# Timing ECO on the routed database: repair on extracted wires, and routing
# of the touched nets alone (the layout tool's own command, tools/eco.tcl)
$(FLOW_DIR)/eco/inputs.sha: FORCE $(FLOW_DIR)/route/done
	$(call stamp,$@,$(FLOW_DIR)/route/csu.odb $(COMMON_SCRIPTS) $(ECO_SCRIPT) $(ECO_EDITS) flow/vt_recovery.tcl \
	    flow/hold_recovery.tcl,$(ECO_SETTINGS))

$(FLOW_DIR)/eco/done: $(FLOW_DIR)/eco/inputs.sha
	$(call timed,eco,STAGE=eco $(call run_layout,$(ECO_SCRIPT),$(FLOW_DIR)/eco/eco.log))
	@touch $@

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------
# The release layout is the routed database of release 1.2, rebuilt from this
# repository's history, with the functional patch of the present RTL. The
# stages floorplan to eco above build a layout of the present RTL from
# scratch, which is not the release.

START_COMMIT ?= 198d607
START_SHA256 ?= 351f8d8a2f91f450
START_WORK   ?= build/start
PATCH_TCL    ?= $(FLOW_DIR)/patch/patch_edits.tcl
export PATCH_TCL

# Release 1.2's final database, checked against its sha256
$(FLOW_DIR)/start/inputs.sha: FORCE
	$(call stamp,$@,flow/start.sh,$(START_COMMIT) $(START_SHA256) "$$($(SYNTH_TOOL) --version)" "$$($(LAYOUT_TOOL) -version)")

$(FLOW_DIR)/start/done: $(FLOW_DIR)/start/inputs.sha
	$(call timed,start,flow/start.sh $(START_COMMIT) $(START_SHA256) $(START_WORK) $(FLOW_DIR)/start \
	    > $(FLOW_DIR)/start/start.log 2>&1 || { tail -3 $(FLOW_DIR)/start/start.log; exit 1; })
	@touch $@

# The patch is computed from the netlists by register name
# (flow/eco_patch.py), then placed, routed and repaired on the locked start
# (tools/patch.tcl)
$(FLOW_DIR)/patch/edits.sha: FORCE $(FLOW_DIR)/start/done $(FLOW_DIR)/synth/done
	$(call stamp,$@,$(FLOW_DIR)/start/csu.v $(FLOW_DIR)/synth/csu.v flow/eco_patch.py,$(PATCH_PATTERNS) $(PATCH_RARE) '$(PATCH_INSERTED)')

$(PATCH_TCL): $(FLOW_DIR)/patch/edits.sha
	@echo "== patch edits"
	@$(PYTHON_EXE) flow/eco_patch.py --new $(FLOW_DIR)/synth/csu.v --start $(FLOW_DIR)/start/csu.v \
	  --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) --inserted $(PATCH_INSERTED) --patterns $(PATCH_PATTERNS) \
	  --rare $(PATCH_RARE) --tcl $@.new --report $(FLOW_DIR)/patch/patch.txt > $(FLOW_DIR)/patch/patch.log 2>&1 \
	  || { tail -3 $(FLOW_DIR)/patch/patch.log; exit 1; }
	@mv $@.new $@
	@cat $(FLOW_DIR)/patch/patch.log

PATCH_SETTINGS = $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) '$(ECO_OPTIONS)' '$(LAYOUT_HOLD_ARGS)' \
                 $(ECO_PORT_MARGIN) $(PIN_GROUP_GAP) $(BUFFER_CHANNEL) $(SOUTH_PIN_LAYER)

$(FLOW_DIR)/patch/inputs.sha: FORCE $(PATCH_TCL)
	$(call stamp,$@,$(FLOW_DIR)/start/csu.odb $(PATCH_TCL) $(COMMON_SCRIPTS) flow/eco_apply.tcl $(PATCH_SCRIPT) \
	    flow/eco_pins.tcl flow/pin_rows.tcl flow/pin_order.tcl $(PATCH_EDITS),$(PATCH_SETTINGS))

# The stage fails if the sign-off's [frozen] except list no longer names
# exactly the cells that the patch removed and the registers it added.
$(FLOW_DIR)/patch/done: $(FLOW_DIR)/patch/inputs.sha
	$(call timed,patch,STAGE=patch $(call run_layout,$(PATCH_SCRIPT),$(FLOW_DIR)/patch/layout.log))
	@$(PYTHON_EXE) flow/frozen_except.py --cells $(FLOW_DIR)/patch/patch_cells.txt --toml signoff/csu.toml
	@touch $@

# Fill, netlist, parasitics, constraints and the merged GDS
$(FLOW_DIR)/final/inputs.sha: FORCE $(FLOW_DIR)/patch/done
	$(call stamp,$@,$(FLOW_DIR)/patch/csu.odb $(COMMON_SCRIPTS) flow/final.tcl flow/gds_merge.py \
	    $(SHIFT_SDC_FILE),$(FINAL_SETTINGS))

$(FLOW_DIR)/final/done: $(FLOW_DIR)/final/inputs.sha
	$(call timed,final,STAGE=final $(call run_layout,flow/final.tcl,$(FLOW_DIR)/final/final.log) && \
	    $(PYTHON_EXE) flow/gds_merge.py $(FLOW_DIR)/final/csu.def $(FLOW_DIR)/final/csu.gds \
	    >> $(FLOW_DIR)/final/final.log 2>&1)
	@touch $@

# LEF and Liberty at SS and FF and the clock arrivals at SS, FF and TT, one
# session a corner; then the stand-alone SDC of each mode
TYPICAL_LIBERTY = $(strip $(call liberty_set,TT))
VIEW_THREADS   ?= 4
VIEW_CORNERS    = ss ff tt

$(FLOW_DIR)/views/inputs.sha: FORCE $(FLOW_DIR)/final/done
	$(call stamp,$@,$(FLOW_DIR)/final/csu.odb $(COMMON_SCRIPTS) $(SHIFT_SDC_FILE) flow/views.tcl \
	    scripts/handoff_sdc.py,$(TYPICAL_LIBERTY))

# The thread count is the stage's own, so that it reaches no other stamp.
$(FLOW_DIR)/views/done: private THREADS = $(VIEW_THREADS)
$(FLOW_DIR)/views/done: $(FLOW_DIR)/views/inputs.sha
	$(call timed,views,for corner in $(VIEW_CORNERS); do for pass in driver pin; do \
	    STAGE=views VIEW_CORNER=$$corner VIEW_PASS=$$pass TYPICAL_LIBERTY='$(TYPICAL_LIBERTY)' \
	    $(call run_layout,flow/views.tcl,$(FLOW_DIR)/views/views_$${corner}_$$pass.log) || exit 1; done; done)
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/csu.sdc
	@for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	  $(PYTHON_EXE) scripts/handoff_sdc.py --sdc $$sdc --slow $(FLOW_DIR)/views/ports_ss.txt \
	    --fast $(FLOW_DIR)/views/ports_ff.txt --layout $(FLOW_DIR)/final/csu.odb \
	    --output $(HANDOFF_DIR)/csu_$$mode.sdc || exit 1; \
	done
	@cp $(FLOW_DIR)/final/csu.gds $(FLOW_DIR)/final/csu.v $(FLOW_DIR)/final/csu.def \
	    $(FLOW_DIR)/final/csu.spef $(FLOW_DIR)/views/csu.lef \
	    $(FLOW_DIR)/views/csu_ss.lib $(FLOW_DIR)/views/csu_ff.lib $(HANDOFF_DIR)/
	@touch $@

# Layout figures of doc/integration.rst. The IR drop is the sign-off's own
# check on the workload load, in a run of its own.
FIGURES_DIR = build/handoff_figures
IR_RUN      = build/signoff_ir

$(IR_RUN)/report.json: $(FLOW_DIR)/final/done signoff/csu.toml signoff/csu.limits.toml design.json \
                       $(wildcard tb/*) $(wildcard constraints/*.sdc)
	@signoff run signoff/csu.toml --only ir -D load=workload -j $(CHECK_THREADS) --out $(IR_RUN) \
	  > $(IR_RUN).log 2>&1 || { rm -f $@; tail -1 $(IR_RUN).log; exit 1; }

handoff-figures: views handoff-power $(IR_RUN)/report.json
	@mkdir -p $(FIGURES_DIR)
	@$(MAKE) --no-print-directory check-views > $(FIGURES_DIR)/views.log 2>&1 || { tail -5 $(FIGURES_DIR)/views.log; exit 1; }
	@$(MAKE) --no-print-directory check-floorplan > $(FIGURES_DIR)/floorplan.log 2>&1 || { tail -5 $(FIGURES_DIR)/floorplan.log; exit 1; }
	@$(PYTHON_EXE) scripts/handoff_figures.py --lef $(HANDOFF_DIR)/csu.lef --layout $(FLOW_DIR)/final/csu.odb \
	  --ports $(foreach corner,$(VIEW_CORNERS),$(corner)=$(FLOW_DIR)/views/ports_$(corner).txt) \
	  --views-log $(FIGURES_DIR)/views.log --power $(HANDOFF_DIR)/csu_power.txt --ir $(IR_RUN)/report.json \
	  --scan-log $(FIGURES_DIR)/floorplan.log --output $(HANDOFF_DIR)/figures.txt

# Pictures of the routed layout and of the patch's area
$(FLOW_DIR)/pictures/inputs.sha: FORCE $(FLOW_DIR)/final/done
	$(call stamp,$@,$(FLOW_DIR)/patch/csu.def $(FLOW_DIR)/patch/patch_cells.txt flow/picture.tcl \
	    flow/patch_picture.py,)

$(FLOW_DIR)/pictures/done: $(FLOW_DIR)/pictures/inputs.sha
	$(call timed,pictures,STAGE=pictures QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/pictures/routed.log 2>&1 && \
	    $(PYTHON_EXE) flow/patch_picture.py $(FLOW_DIR)/patch/csu.def $(FLOW_DIR)/patch/patch_cells.txt \
	      $(FLOW_DIR)/pictures/csu_patch.svg > $(FLOW_DIR)/pictures/patch.log 2>&1 && \
	    convert $(FLOW_DIR)/pictures/csu_patch.svg $(FLOW_DIR)/pictures/csu_patch.png && \
	    for view in routed patch; do \
	      convert $(FLOW_DIR)/pictures/csu_$$view.png -resize 800x -colors 32 $(FLOW_DIR)/pictures/csu_$${view}_small.png \
	      || exit 1; done)
	@touch $@

# Proof of the synthesized netlist against the RTL
SYNTH_PROOF_DIR = $(shell mkdir -p $(FLOW_DIR) && realpath $(FLOW_DIR))/equivalence

equivalence: $(FLOW_DIR)/equivalence/done

$(FLOW_DIR)/equivalence/inputs.sha: FORCE $(FLOW_DIR)/synth/done
	$(call stamp,$@,$(FLOW_DIR)/synth/csu.v $(RTL_SOURCES) tools/equivalence.yaml tools/tools.mk,)

$(FLOW_DIR)/equivalence/done: $(FLOW_DIR)/equivalence/inputs.sha
	$(call timed,equivalence,$(call run_equivalence,$(SYNTH_PROOF_DIR)/work,$(FLOW_DIR)/synth/csu.v,$(SYNTH_PROOF_DIR)/equivalence.log))
	@touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# scripts/signoff.mk, included through scripts/ci.mk at the end of this
# file, sets SIGNOFF_COMMAND to the whole run followed by the own checks.
SIGNOFF_COMMAND ?= signoff run signoff/csu.toml

signoff-checks: all
	$(SIGNOFF_COMMAND)

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Appends the figures of the stages on disk to runs/runs.csv and copies the
# small placement and routed pictures to runs/.
runs: pictures
	@tclsh flow/run_table.tcl $(FLOW_DIR) runs/runs.csv "$(RUN_NAME)"
	@cp $(FLOW_DIR)/pictures/csu_routed_small.png runs/csu_routed.png
	@cp $(FLOW_DIR)/pictures/csu_patch_small.png runs/csu_patch.png

clean:
	rm -rf $(FLOW_DIR) $(HANDOFF_DIR)

FORCE:

-include scripts/ci.mk
