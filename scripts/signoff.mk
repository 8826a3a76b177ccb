# ============================================================================
# signoff.mk  Whole sign-off run, then the project's own checks
# ============================================================================

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  ?= build/signoff_full
SIGNOFF_LOGS ?= build/signoff_steps

# The flow's signoff target runs this command once the final stage is built.
SIGNOFF_COMMAND = $(PYTHON) scripts/run_steps.py --logs $(SIGNOFF_LOGS) --title "make signoff" \
  signoff='signoff run signoff/csu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)' \
  ir_drop='$(PYTHON) scripts/signoff_item.py $(SIGNOFF_OUT)/report.json ir' \
  floorplan='$(MAKE) check-floorplan' \
  clocks='$(MAKE) check-clocks' \
  vt_mix='$(MAKE) check-vt' \
  clock_gating='$(MAKE) check-gating' \
  utilisation='$(MAKE) check-utilisation' \
  scan_shift='$(MAKE) check-scan-shift' \
  reset_x='$(MAKE) check-reset-x' \
  power='$(MAKE) check-power'
