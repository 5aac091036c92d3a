# =============================================================================
# unit.mk : every unit testbench run, counted in one line
# =============================================================================
# Paths are relative to the repository root.

UNIT_BUILD       ?= build/unit
UNIT_JOBS        ?= 3
UNIT_FLOW_HOME   := $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
UNIT_ARITH_UNITS := 6 7 8 9 10
UNIT_ARITH_RUNS  := fma_unit_tb $(addprefix lane_core_tb-,$(UNIT_ARITH_UNITS)) check_ranges

# The lane list comes from lane.mk and is handed down by the unit recipe
UNIT_LANE_RUNS   ?=

.PHONY: unit unit-runs unit-top

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# A run passes only with a result of ok. A run whose bench did not build or
# run has no result and counts as failed, and so does a bench file that no
# run uses.
unit:
	@start=$$(date +%s); \
	mkdir -p $(UNIT_BUILD)/top $(UNIT_BUILD)/lane $(UNIT_BUILD)/arith; \
	rm -f $(UNIT_BUILD)/*/*.result $(UNIT_BUILD)/top/*.log; \
	top_runs=$$($(MAKE) -s --no-print-directory -C tests/unit/top runs FLOW_HOME=$(UNIT_FLOW_HOME)); \
	lane_runs=$$($(MAKE) -s --no-print-directory -f tests/unit/lane/lane.mk lane-runs FLOW_HOME=$(UNIT_FLOW_HOME)); \
	$(MAKE) --no-print-directory -k -j$(UNIT_JOBS) -f tests/unit/unit.mk unit-runs \
	  UNIT_BUILD=$(UNIT_BUILD) UNIT_LANE_RUNS="$$lane_runs" > $(UNIT_BUILD)/make.log 2>&1; \
	pass=0; fail=0; \
	for group in top lane arith; do \
	  case $$group in \
	    top)   runs=$$top_runs ;; \
	    lane)  runs=$$lane_runs ;; \
	    arith) runs="$(UNIT_ARITH_RUNS)" ;; \
	  esac; \
	  if [ -z "$$runs" ]; then \
	    fail=$$((fail + 1)); echo "FAILED  $$group: no runs listed"; \
	  fi; \
	  for run in $$runs; do \
	    result=$$(cat $(UNIT_BUILD)/$$group/$$run.result 2>/dev/null || echo "FAILED no result"); \
	    case "$$result" in \
	      ok*) pass=$$((pass + 1)) ;; \
	      *)   fail=$$((fail + 1)); echo "FAILED  $$group/$$run$${result#FAILED}" ;; \
	    esac; \
	  done; \
	  for bench in tests/unit/$$group/tb_*.sv tests/unit/$$group/*_tb.sv; do \
	    [ -f "$$bench" ] || continue; \
	    stem=$$(basename $$bench .sv); stem=$${stem#tb_}; \
	    case " $$runs " in \
	      *" $$stem "*|*" $$stem-"*) ;; \
	      *) fail=$$((fail + 1)); echo "FAILED  $$bench: no run" ;; \
	    esac; \
	  done; \
	done; \
	echo "unit: $$pass passed, $$fail failed, $$(( $$(date +%s) - start )) s (logs in $(UNIT_BUILD))"; \
	test $$fail -eq 0

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The slow arithmetic runs are listed first so that they start first.
define UNIT_RUN_RULE
.PHONY: unit-$(1)-$(2)
unit-runs: unit-$(1)-$(2)
unit-$(1)-$(2):
	@mkdir -p $(UNIT_BUILD)/$(1)
	@if $(3) > $(UNIT_BUILD)/$(1)/$(2).make.log 2>&1; then echo ok; else echo FAILED; fi > $(UNIT_BUILD)/$(1)/$(2).result
endef

$(eval $(call UNIT_RUN_RULE,arith,fma_unit_tb,$$(MAKE) -f model/model.mk arith-fma ARITH_BUILD=$(UNIT_BUILD)/arith FLOW_HOME=$(UNIT_FLOW_HOME)))

$(foreach units,$(UNIT_ARITH_UNITS),$(eval $(call UNIT_RUN_RULE,arith,lane_core_tb-$(units),$$(MAKE) -f model/model.mk arith-lane ARITH_UNITS=$(units) ARITH_BUILD=$(UNIT_BUILD)/arith FLOW_HOME=$(UNIT_FLOW_HOME))))
$(eval $(call UNIT_RUN_RULE,arith,check_ranges,$$(MAKE) -f model/model.mk arith-ranges ARITH_BUILD=$(UNIT_BUILD)/arith))

$(foreach run,$(UNIT_LANE_RUNS),$(eval $(call UNIT_RUN_RULE,lane,$(run),$$(MAKE) -f tests/unit/lane/lane.mk lane-$(run) LANE_UNIT_BUILD=$(UNIT_BUILD)/lane FLOW_HOME=$(UNIT_FLOW_HOME))))

# The top benches share their builds, so one make takes all their runs and
# writes a result for each.
unit-runs: unit-top

unit-top:
	@mkdir -p $(UNIT_BUILD)/top
	-$(MAKE) -k -C tests/unit/top results OUT=$(abspath $(UNIT_BUILD))/top FLOW_HOME=$(UNIT_FLOW_HOME) > $(UNIT_BUILD)/top/make.log 2>&1
