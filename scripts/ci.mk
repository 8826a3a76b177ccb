# ============================================================================
# ci.mk  Continuous-integration steps
# ============================================================================

include scripts/checks.mk
include scripts/cases.mk
include scripts/rate.mk
include tools/equiv.mk
include scripts/signoff.mk
include scripts/random_start.mk

CI_JOBS        ?= 4
CI_LOGS        ?= build/ci
CI_FLOW_TARGET ?= patch

ci_signoff = signoff run signoff/csu.toml -j $(CI_JOBS)

.PHONY: ci ci-rtl ci-flow ci-route ci-early

# Each step runs whatever the one before it left, so a broken flow shows
# in every later step too.
ci:
	@$(PYTHON) scripts/run_steps.py --logs $(CI_LOGS) --title "make ci" \
	  rtl='$(MAKE) ci-rtl' \
	  flow='$(MAKE) ci-flow' \
	  route='$(MAKE) ci-route' \
	  equivalence='$(MAKE) check-equiv EQUIV_THREADS=$(CI_JOBS)' \
	  early='$(MAKE) ci-early' \
	  floorplan='$(MAKE) check-floorplan' \
	  cases='$(MAKE) check-cases' \
	  rate='$(MAKE) check-rate' \
	  random_start='$(MAKE) check-random-start; status=$$?; $(MAKE) check-random-start-case && exit $$status'

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

ci-rtl:
	$(ci_signoff) --only lock,design,bench,coverage,mutants --out build/signoff_ci

ci-flow:
	$(MAKE) $(CI_FLOW_TARGET)

# Macros, supplies, routing and slack of the routed layout, before fill
ci-route:
	$(ci_signoff) --only macros,grid,routing,slack -D stage=patch --out build/signoff_route

ci-early:
	$(ci_signoff) --early $(CHECK_PLACE_DEF) --out build/signoff_early
