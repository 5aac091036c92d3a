# =============================================================================
# checks.mk : clock-gating, SLVT and four-state reset checks
# =============================================================================
CHECK_LANE_NETLIST ?= build/pcu_lane/1_synth.v
CHECK_TOP_NETLIST  ?= build/bosham_pcu/1_synth.v
CHECK_BUILD        := build/checks
CHECK_CASES        := tests/cases/checks

.PHONY: check-gating check-vt check-reset4 check-reset4-netlist check-bad-inputs

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------
check-gating:
	python3 scripts/check_gating.py $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

check-vt:
	python3 scripts/check_vt.py $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------
check-reset4:
	python3 scripts/check_reset4.py --build $(CHECK_BUILD)/reset4

check-reset4-netlist:
	python3 scripts/check_reset4.py --build $(CHECK_BUILD)/reset4_netlist \
	  --netlist $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on its bad input and print the expected reason, so a
# crash or an unrelated failure does not count as the expected failure.
expect_failure = mkdir -p $(CHECK_BUILD)/cases; \
  $(2) > $(CHECK_BUILD)/cases/$(1).log 2>&1; status=$$?; \
  cat $(CHECK_BUILD)/cases/$(1).log; \
  test $$status -ne 0 && grep -q "$(3)" $(CHECK_BUILD)/cases/$(1).log && echo "expected failure: $(1)"

check-bad-inputs:
	@$(call expect_failure,gating_low,python3 scripts/check_gating.py $(CHECK_CASES)/gating_low.v,FAIL  gating_low clock gating 90.91 %)
	@$(call expect_failure,gating_missing,python3 scripts/check_gating.py $(CHECK_BUILD)/cases/absent.v,FAIL  .*netlist missing)
	@$(call expect_failure,vt_lane,python3 scripts/check_vt.py $(CHECK_CASES)/vt_lane.v $(CHECK_CASES)/vt_top.v,FAIL  vt_lane .* 40.00 %)
	@$(call expect_failure,vt_missing,python3 scripts/check_vt.py $(CHECK_BUILD)/cases/absent.v $(CHECK_CASES)/vt_top.v,FAIL  .*netlist missing)
	@$(call expect_failure,reset4_unreset,python3 scripts/check_reset4.py --build $(CHECK_BUILD)/cases \
	  --dut reset4_unreset --sources $(CHECK_CASES)/reset4_unreset.v,FAIL  lk_valid is x)
