# ============================================================================
# signoff.mk  Whole sign-off run, then the project's own checks
# ============================================================================

# Three jobs keep a whole run of this block under 25 GB (run 4).
SIGNOFF_JOBS   ?= 3
SIGNOFF_OUT    ?= build/signoff_full
SIGNOFF_LOGS   ?= build/signoff_steps
# SIGNOFF_RECORD=1 writes the run's main figures to runs/signoff.csv, for a
# run whose figures are to be committed.
SIGNOFF_RECORD ?=

# The flow's signoff target runs this command once the final stage is built.
SIGNOFF_COMMAND = $(PYTHON) scripts/run_steps.py --logs $(SIGNOFF_LOGS) --title "make signoff" \
  signoff='signoff run signoff/csu.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT)' \
  ir_drop='$(PYTHON) scripts/signoff_item.py $(SIGNOFF_OUT)/report.json ir' \
  floorplan='$(MAKE) check-floorplan' \
  clocks='$(MAKE) check-clocks' \
  vt_mix='$(MAKE) check-vt' \
  clock_gating='$(MAKE) check-gating' \
  utilisation='$(MAKE) check-utilisation' \
  scan_shift='$(MAKE) check-scan-shift' \
  reset_x='$(MAKE) check-reset-x' \
  power='$(MAKE) check-power' \
  views='$(MAKE) check-views'
