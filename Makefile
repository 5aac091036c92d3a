# =============================================================================
# Makefile : Bosham-PCU build, flow and sign-off targets
# =============================================================================
SHELL   := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all test signoff-quick signoff handoff

all: test

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk
-include tests/unit/unit.mk
-include scripts/march_ir.mk
-include scripts/top_ir.mk
-include scripts/ir_maps.mk

# -----------------------------------------------------------------------------
# Quick sign-off groups (every landing)
# -----------------------------------------------------------------------------
signoff-quick:
	signoff run signoff/pcu_lane.toml --only lock,design,bench
	signoff run signoff/bosham_pcu.toml --only lock,design,bench

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------
# Rebuilds both levels to GDS from the checkout, runs the sign-off command at
# each level into its default folder, where the top's levels check finds the
# lane's run, and then the project's own checks on the final views. Steps run
# side by side where their inputs allow. The top is placed on a working view
# of the lane's floorplan while the lane is built on cores 0 to 7 with eight
# threads. The top's tree and global route then run on the lane's hand-off
# views, on cores 8 to 14 with seven threads, beside the lane's sign-off on
# 0 to 7, because the global route's hold repair must see the lanes' outputs
# as they are signed off. The top's detailed route follows on all fifteen
# cores with fourteen threads. A failed step does not stop the others, and
# the last line counts them. The top's sign-off runs on 0 to 11 after the
# lane's, and the project's own checks only after it, because the sign-off
# run and the checks side by side need more memory than the machine has.
SIGNOFF_BUILD  := lane-floorplan top-place signoff-lane-route signoff-top-tree signoff-top-route \
                  signoff-lane-build signoff-lane signoff-top-build signoff-top
SIGNOFF_CHECKS := check-final-netlists check-flat-timing check-partitions power-runs check-power-ratios \
                  check-sram-enable check-mbist check-scan check-reset4 check-bad-inputs
SIGNOFF_STEPS  := $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS)
SIGNOFF_LANE_CPUS ?= 0-7
SIGNOFF_MAKE  := $(MAKE) --no-print-directory -j1 TOP_CPUS=8-11 TOP_ROUTE_CPUS=0-14 TOP_ROUTE_THREADS=14 THREADS=4 LANE_THREADS=8 \
                 TOP_TREE_CPUS=8-14 TOP_TREE_THREADS=7 SIGNOFF_TOP_CPUS=0-11 SIGNOFF_TOP_THREADS=12

.PHONY: $(SIGNOFF_STEPS)

signoff:
	@rm -rf build/signoff/steps
	@mkdir -p build/signoff/steps
	@date +%s > build/signoff/steps/start
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-step-,$(SIGNOFF_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -e build/signoff/steps/$$step.passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "make signoff took $$(( ($$(date +%s) - $$(cat build/signoff/steps/start)) / 60 )) minutes"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-step-%:
	@if $(SIGNOFF_MAKE) $* > build/signoff/steps/$*.log 2>&1; \
	then touch build/signoff/steps/$*.passed; echo "SIGNOFF STEP $* passed $$(date +%H:%M)"; \
	else echo "SIGNOFF STEP $* FAILED $$(date +%H:%M)"; tail -5 build/signoff/steps/$*.log; fi
	@grep -h "^SIGNOFF " build/signoff/steps/$*.log || true

# Step order
signoff-step-top-place signoff-step-signoff-lane-route: signoff-step-lane-floorplan
signoff-step-signoff-top-tree: signoff-step-top-place signoff-step-signoff-lane-build
signoff-step-signoff-lane-build: signoff-step-signoff-lane-route
signoff-step-signoff-lane: signoff-step-signoff-lane-build
signoff-step-signoff-top-route: signoff-step-signoff-top-tree signoff-step-signoff-lane
signoff-step-signoff-top-build: signoff-step-signoff-top-route
signoff-step-signoff-top: signoff-step-signoff-top-build signoff-step-signoff-lane
$(addprefix signoff-step-,$(SIGNOFF_CHECKS)): signoff-step-signoff-top
signoff-step-check-power-ratios: signoff-step-power-runs

signoff-lane-route: lane-route

signoff-top-tree: top-cut

signoff-top-route: top-route

signoff-lane-build: lane-final lane-eco lane-views

signoff-lane:
	taskset -c $(SIGNOFF_LANE_CPUS) signoff run signoff/pcu_lane.toml -j 3

signoff-top-build: top-final top-final-report top-handoff

SIGNOFF_TOP_CPUS    ?= $(TOP_CPUS)
SIGNOFF_TOP_THREADS ?= $(THREADS)

signoff-top:
	taskset -c $(SIGNOFF_TOP_CPUS) signoff run signoff/bosham_pcu.toml -j $(SIGNOFF_TOP_THREADS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
handoff: lane-views top-handoff

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Function checks at both levels, the lane through placement with its
# floorplan check, and the early constraint checks of both levels. The three
# groups run side by side, each step is counted, and a step that did not run
# counts as failed. The last line gives the totals.
CI_STEPS        := ci-top-function ci-lane-function ci-lane-flow ci-lane-early ci-floorplan-negative ci-top-early
CI_GROUPS       := ci-group-top ci-group-lane ci-group-flow
CI_TOP_THREADS  ?= 7
CI_LANE_THREADS ?= 4

.PHONY: ci $(CI_STEPS) $(CI_GROUPS)

ci:
	@rm -rf build/ci/status
	@mkdir -p build/ci/status
	@$(MAKE) --no-print-directory -k -j 3 $(CI_GROUPS) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e build/ci/status/$$step.passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

define ci_step
	@if $(MAKE) --no-print-directory $(1) $(2) > build/ci/$(1).log 2>&1; \
	then touch build/ci/status/$(1).passed; echo "CI $(1) passed"; \
	else echo "CI $(1) FAILED"; tail -30 build/ci/$(1).log; fi
endef

ci-group-top:
	$(call ci_step,ci-top-function,THREADS=$(CI_TOP_THREADS))

ci-group-lane:
	$(call ci_step,ci-lane-function,THREADS=$(CI_LANE_THREADS))

ci-group-flow:
	$(call ci_step,ci-lane-flow,THREADS=$(CI_LANE_THREADS) LANE_THREADS=$(CI_LANE_THREADS))
	$(call ci_step,ci-lane-early,THREADS=$(CI_LANE_THREADS) LANE_THREADS=$(CI_LANE_THREADS))
	$(call ci_step,ci-floorplan-negative,THREADS=$(CI_LANE_THREADS) LANE_THREADS=$(CI_LANE_THREADS))
	$(call ci_step,ci-top-early,THREADS=$(CI_LANE_THREADS) LANE_THREADS=$(CI_LANE_THREADS))

ci-lane-function:
	signoff run signoff/pcu_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-lane-function

ci-top-function:
	signoff run signoff/bosham_pcu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-top-function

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
