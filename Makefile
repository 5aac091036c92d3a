# =============================================================================
# Makefile : Bosham-PCU build, flow and sign-off targets
# =============================================================================
SHELL   := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all test signoff-quick signoff-early signoff clean-build

all: test

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk

# -----------------------------------------------------------------------------
# Quick sign-off groups (every landing)
# -----------------------------------------------------------------------------
signoff-quick:
	signoff run signoff/pcu_lane.toml --only lock,design,bench
	signoff run signoff/bosham_pcu.toml --only lock,design,bench

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Function checks at both levels, the lane through placement with its
# floorplan check, and the early constraint checks of both levels. Each step
# is counted, and the last line gives the totals.
CI_STEPS := ci-lane-function ci-top-function ci-lane-flow ci-lane-early ci-top-early ci-floorplan-negative

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane-function:
	signoff run signoff/pcu_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci-lane-function

ci-top-function:
	signoff run signoff/bosham_pcu.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci-top-function

ci-lane-flow: lane-place lane-check

ci-lane-early: lane-place
	signoff run signoff/pcu_lane.toml --early build/pcu_lane/3_place.odb -j $(THREADS)

ci-top-early: top-synth
	signoff run signoff/bosham_pcu.toml --early build/bosham_pcu/1_synth.v -j $(THREADS)

# A settings copy with the lane's top layer raised to M7 must fail the check.
ci-floorplan-negative: lane-place
	@mkdir -p build/ci
	@sed 's/^LANE_MAX_ROUTING_LAYER = M6/LANE_MAX_ROUTING_LAYER = M7/' flow/lane/settings.mk > build/ci/settings_bad_layer.mk
	@if openroad -python -exit scripts/check_floorplan.py build/pcu_lane/3_place.odb build/ci/settings_bad_layer.mk > build/ci/negative.log 2>&1; \
	then echo "check_floorplan.py passed a bad layer setting"; exit 1; \
	else grep FAIL build/ci/negative.log; fi
