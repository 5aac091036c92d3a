# =============================================================================
# checks.mk : the project's own netlist, layout and simulation checks
# =============================================================================
CHECK_LANE_NETLIST ?= build/pcu_lane/1_synth.v
CHECK_TOP_NETLIST  ?= build/bosham_pcu/1_synth.v
CHECK_BUILD        := build/checks
CHECK_CASES        := tests/cases/checks

# Final views and databases. A SPEF name holds {corner} (SS or FF) or
# {role} (slow or fast).
FINAL_LANE_NETLIST ?= build/pcu_lane/views/pcu_lane.v
FINAL_LANE_SPEF    ?= build/pcu_lane/views/pcu_lane_{corner}.spef
FINAL_TOP_NETLIST  ?= build/bosham_pcu/6_final.v
FINAL_TOP_SPEF     ?= build/bosham_pcu/6_final_{role}.spef
FINAL_LANE_DB      ?= build/pcu_lane/$(LANE_HANDOFF).odb
FINAL_TOP_DB       ?= build/bosham_pcu/6_final.odb

# Power runs of the three workloads, one sign-off folder each and level
POWER_RUNS ?= build/signoff/power

.PHONY: check-gating check-vt power-table check-reset4 check-reset4-netlist check-final-netlists \
        check-flat-timing check-partitions power-runs check-power-ratios check-sram-enable check-scan check-mbist \
        check-bad-inputs check-equiv

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------
check-gating:
	python3 scripts/check_gating.py $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

check-vt:
	python3 scripts/check_vt.py $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# The same checks on the final netlists
check-final-netlists:
	$(MAKE) --no-print-directory check-gating check-vt check-reset4-netlist \
	  CHECK_LANE_NETLIST=$(FINAL_LANE_NETLIST) CHECK_TOP_NETLIST=$(FINAL_TOP_NETLIST)

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------
check-reset4:
	python3 scripts/check_reset4.py --build $(CHECK_BUILD)/reset4

check-reset4-netlist:
	python3 scripts/check_reset4.py --build $(CHECK_BUILD)/reset4_netlist \
	  --netlist $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# -----------------------------------------------------------------------------
# RTL equivalence
# -----------------------------------------------------------------------------
# Rewritten modules against the RTL that the lane was hardened from
EQUIV_COMMIT ?= 25c6d47

check-equiv:
	python3 scripts/check_equiv.py --commit $(EQUIV_COMMIT) --build $(CHECK_BUILD)/equiv

# -----------------------------------------------------------------------------
# Flat timing, floorplan and power
# -----------------------------------------------------------------------------
check-flat-timing:
	python3 scripts/check_flat_timing.py --build $(CHECK_BUILD)/flat_timing \
	  --top $(FINAL_TOP_NETLIST) --top-spef $(FINAL_TOP_SPEF) \
	  --partition $(FINAL_LANE_NETLIST) --partition-spef $(FINAL_LANE_SPEF)

# Both checks run, and the target fails if either does.
check-partitions:
	@status=0; \
	openroad -python -exit scripts/check_floorplan.py $(FINAL_LANE_DB) flow/lane/settings.mk || status=1; \
	openroad -python -exit scripts/check_channels.py $(FINAL_TOP_DB) || status=1; \
	exit $$status

# Each level's power check on each workload, with its bench run and window
# chosen by the configurations' test and window variables
POWER_WORKLOADS := workload:fullload idle:idle quarter:quarter

power-runs:
	for level in pcu_lane bosham_pcu; do \
	  for pair in $(POWER_WORKLOADS); do \
	    signoff run signoff/$$level.toml --only power -D test=$${pair%%:*} -D window=$${pair##*:} \
	      -j $(THREADS) --out $(POWER_RUNS)/$$level-$${pair%%:*} || exit 1; \
	  done; \
	done

check-power-ratios:
	python3 scripts/check_power_ratios.py --runs $(POWER_RUNS)

power-table:
	python3 scripts/power_table.py --runs $(POWER_RUNS)
	python3 scripts/power_table.py --runs $(POWER_RUNS) --format markdown

# -----------------------------------------------------------------------------
# Gate-level simulations
# -----------------------------------------------------------------------------
check-sram-enable:
	python3 scripts/check_sram_enable.py --build $(CHECK_BUILD)/netlist_bench $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)

check-mbist:
	python3 scripts/check_mbist.py --build $(CHECK_BUILD)/netlist_bench $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)

check-scan:
	python3 scripts/check_scan.py --build $(CHECK_BUILD)/scan_lane $(FINAL_LANE_NETLIST)
	python3 scripts/check_scan.py --build $(CHECK_BUILD)/scan_top $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on its bad input and print the expected reason, so a
# crash or an unrelated failure does not count as the expected failure.
expect_failure = mkdir -p $(CHECK_BUILD)/cases; \
  { $(2); } > $(CHECK_BUILD)/cases/$(1).log 2>&1; status=$$?; \
  cat $(CHECK_BUILD)/cases/$(1).log; \
  test $$status -ne 0 && grep -q "$(3)" $(CHECK_BUILD)/cases/$(1).log && echo "expected failure: $(1)"

FLAT_CASE = python3 scripts/check_flat_timing.py --top $(CHECK_CASES)/flat_top.v --top-spef $(CHECK_CASES)/flat_top.spef \
            --partition $(CHECK_CASES)/flat_part.v --modes func
CASES     = $(CHECK_BUILD)/cases

# The program with c11's doubled inner sums, as it was before its scales
# were moved into the c11 chain, saturates i0 inside the rows.
RANGES_DOUBLED = --count 4000 --scale i2=0 --scale i1a=0 --scale i0a=0 --scale i1=1 --scale i0b=1 \
                 --scale i0=1 --scale c11a=0 --scale c11b=0 --scale c11=0

# The cases below the hand-written ones edit copies of the final netlists and
# the top's floorplan database, and take about half an hour in all.
check-bad-inputs:
	@$(call expect_failure,ranges_doubled,python3 tests/unit/arith/check_ranges.py $(RANGES_DOUBLED),i0 .*saturated [1-9])
	@$(call expect_failure,gating_low,python3 scripts/check_gating.py $(CHECK_CASES)/gating_low.v,FAIL  gating_low clock gating 90.91 %)
	@$(call expect_failure,gating_missing,python3 scripts/check_gating.py $(CASES)/absent.v,FAIL  .*netlist missing)
	@$(call expect_failure,vt_lane,python3 scripts/check_vt.py $(CHECK_CASES)/vt_lane.v $(CHECK_CASES)/vt_top.v,FAIL  vt_lane .* 40.00 %)
	@$(call expect_failure,vt_missing,python3 scripts/check_vt.py $(CASES)/absent.v $(CHECK_CASES)/vt_top.v,FAIL  .*netlist missing)
	@$(call expect_failure,reset4_unreset,python3 scripts/check_reset4.py --build $(CASES) \
	  --dut reset4_unreset --sources $(CHECK_CASES)/reset4_unreset.v,FAIL  lk_valid is x)
	@$(call expect_failure,equiv_operator,python3 $(CHECK_CASES)/equiv_operator.py rtl/lane_post.sv $(CASES)/equiv_operator.sv \
	  && python3 scripts/check_equiv.py --build $(CASES)/equiv_operator --new $(CASES)/equiv_operator.sv lane_post,FAIL  equiv: lane_post .* cells unproven)
	@$(call expect_failure,flat_missing,$(FLAT_CASE) --build $(CASES)/flat_missing \
	  --partition-spef $(CASES)/absent_{corner}.spef --sdc $(CHECK_CASES)/flat_good.sdc,FAIL  flat timing: missing)
	@$(call expect_failure,flat_partial,$(FLAT_CASE) --build $(CASES)/flat_partial \
	  --partition-spef $(CHECK_CASES)/flat_part_partial.spef --sdc $(CHECK_CASES)/flat_good.sdc,6 nets without parasitics)
	@$(call expect_failure,flat_tight,$(FLAT_CASE) --build $(CASES)/flat_tight \
	  --partition-spef $(CHECK_CASES)/flat_part.spef --sdc $(CHECK_CASES)/flat_tight.sdc,setup_wns -128.1 ps)
	@$(call expect_failure,flat_unconstrained,$(FLAT_CASE) --build $(CASES)/flat_unconstrained \
	  --partition-spef $(CHECK_CASES)/flat_part.spef --sdc $(CHECK_CASES)/flat_unconstrained.sdc,There is 1 unconstrained endpoint)
	@$(call expect_failure,power_missing,python3 scripts/check_power_ratios.py --runs $(CASES)/absent,FAIL  power ratios: .*missing)
	@$(call expect_failure,power_table_missing,python3 scripts/power_table.py --runs $(CASES)/absent,FAIL  power table: .*missing)
	@$(call expect_failure,power_high,python3 scripts/check_power_ratios.py --runs $(CHECK_CASES)/power_high,FAIL  idle / full load)
	@$(call expect_failure,ir_broken,python3 scripts/ir_map.py drop --run $(CHECK_CASES)/ir_broken --supply 0.7 --die 208.332 163.62 \
	  --out $(CASES)/ir_broken_{net}.png,FAIL  ir map: .*line 4 has 5 fields)
	@$(call expect_failure,scan_missing,python3 scripts/check_scan.py --build $(CASES)/scan_missing $(CASES)/absent.v,FAIL  scan: netlist .* missing)
	@$(call expect_failure,sram_missing,python3 scripts/check_sram_enable.py --build $(CASES)/sram_missing $(CASES)/absent.v,FAIL  sram enable: netlist .* missing)
	@$(call expect_failure,channel_wide,openroad -python -exit $(CHECK_CASES)/channel_wide.py build/bosham_pcu/2_floorplan.odb \
	  $(CASES)/channel_wide.odb && openroad -python -exit scripts/check_channels.py $(CASES)/channel_wide.odb,FAIL  south row gap 3)
	@$(call expect_failure,scan_break,python3 $(CHECK_CASES)/scan_break.py $(FINAL_LANE_NETLIST) $(CASES)/scan_break.v \
	  && python3 scripts/check_scan.py --build $(CASES)/scan_break $(CASES)/scan_break.v,chain 1: .* bits differ)
	@$(call expect_failure,sram_always_on,python3 $(CHECK_CASES)/sram_always_on.py $(FINAL_LANE_NETLIST) $(CASES)/sram_on.v \
	  && python3 scripts/check_sram_enable.py --build $(CASES)/sram_on $(CASES)/sram_on.v $(FINAL_TOP_NETLIST),cov32_b0: [0-9]* reads)
	@$(call expect_failure,mbist_unexpected,python3 scripts/check_mbist.py --build $(CHECK_BUILD)/netlist_bench \
	  --marches unexpected $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST),MBIST register reads)
	@$(call expect_failure,mbist_idcode,python3 scripts/check_mbist.py --build $(CHECK_BUILD)/netlist_bench \
	  --marches tap --idcode 0x1B05C003 $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST),from power-up reads 1b05c001)
	@$(call expect_failure,mbist_short_reset,python3 scripts/check_mbist.py --build $(CHECK_BUILD)/netlist_bench \
	  --marches short $(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST),after 4 TMS-high edges from TAP_SHIFT_DR)
