# =============================================================================
# flow.mk : lane partition flow stages
# =============================================================================
include flow/lane/settings.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
LANE_THREADS ?= 8
LANE_DIR     ?= build/pcu_lane
LANE_LOGS    := $(LANE_DIR)/logs
LANE_REPORTS := $(LANE_DIR)/reports
LANE_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcu_lane.json"))["files"]))')
LANE_MODES   := func shift bist

.PHONY: lane-synth lane-floorplan lane-global lane-place lane-report lane-check FORCE
FORCE:

lane-synth:     $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-global:    $(LANE_DIR)/3_1_global.odb
lane-place:     $(LANE_DIR)/3_place.odb
lane-report:    $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/3_place_$(mode).rpt) $(LANE_DIR)/3_place.png
lane-check:     $(LANE_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py $(LANE_DIR)/3_place.odb flow/lane/settings.mk

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------
# A stage reruns only when the content of its inputs or its settings change.
# Its stamp holds their hashes and is rewritten only when they differ, and
# the stage's output depends on the stamp alone. The previous stage's output
# is an order-only prerequisite of the stamp, so it is brought up to date
# first and then judged by its content.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) && echo '$(2)'; } > $$new && { cmp -s $$new $@ || mv $$new $@; }; \
	  status=$$?; rm -f $$new; exit $$status
endef

LANE_ENV = LEVEL=pcu_lane PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LANE_THREADS) \
           VT_LIST="$(LANE_VT_LIST)" MACRO_NAMES="$(LANE_MACROS)" CORNERS=slow \
           MIN_ROUTING_LAYER=$(LANE_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(LANE_MAX_ROUTING_LAYER) \
           MIN_CLOCK_ROUTING_LAYER=M4 SDC_FILE=constraints/pcu_lane_flow.sdc
LANE_SDC = constraints/pcu_lane_flow.sdc constraints/pcu_lane_clock.sdc constraints/pcu_lane_ports.sdc
OPENROAD = openroad -no_init -exit
PYTHON_ROAD = openroad -python -exit

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
LANE_SYNTH_ENV = $(LANE_ENV) OUT_DIR=$(LANE_DIR) CLOCK_PERIOD_PS=$(LANE_PERIOD_PS) ABC_DELAY_PS=$(LANE_ABC_DELAY_PS) \
                 RTL_FILES="$(LANE_RTL)" \
                 MACRO_LIBS="$(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)"

$(LANE_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) flow/common/synth.tcl,$(LANE_SYNTH_ENV))

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.stamp
	@mkdir -p $(LANE_LOGS)
	@echo "== $@"
	@$(LANE_SYNTH_ENV) yosys -c flow/common/synth.tcl > $(LANE_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(LANE_DIR)/1_synth_cells.rpt

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Scan flops go in before the outline is sized, and the chains are stitched
# in name order until placement gives them locations.
LANE_SCAN_ENV = SCAN_ENABLE_PORT=scan_en SCAN_CHAINS="$(LANE_SCAN_CHAINS)" \
                SCAN_OUT_BUFFER=BUFx2_ASAP7_75t_$(subst VT,,$(firstword $(LANE_VT_LIST)))
LANE_FLOORPLAN_SETTINGS := LANE_UTILIZATION LANE_CELL_GROWTH LANE_CORE_SIZE LANE_SPINE_HEIGHT LANE_COLUMN_CHANNEL LANE_CORE_MARGIN \
                           LANE_PIN_CHANNEL LANE_MACRO_HALO LANE_STACK_GAP LANE_ROW_MIN_WIDTH LANE_FIFO_EDGE_GAP \
                           LANE_TAP_DISTANCE LANE_PIN_EDGE LANE_PIN_LAYER LANE_PIN_ORDER \
                           LANE_SUPPLY_PIN_LAYER LANE_MACROS
LANE_FLOORPLAN_ENV = $(foreach name,$(LANE_FLOORPLAN_SETTINGS),$(name)="$(strip $($(name)))")

$(LANE_DIR)/2_1_scan.stamp: FORCE | $(LANE_DIR)/1_synth.v
	$(call stamp,$(LANE_DIR)/1_synth.v flow/common/scan_swap.py flow/common/scan_stitch.py,$(LANE_ENV) $(LANE_SCAN_ENV))

$(LANE_DIR)/2_1_scan.odb: $(LANE_DIR)/2_1_scan.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_SCAN_ENV) $(PYTHON_ROAD) flow/common/scan_swap.py $(LANE_DIR)/1_synth.v $@.swap \
	  > $(LANE_LOGS)/2_1_scan.log 2>&1 || { tail -20 $(LANE_LOGS)/2_1_scan.log; exit 1; }
	@$(LANE_ENV) $(LANE_SCAN_ENV) $(PYTHON_ROAD) flow/common/scan_stitch.py $@.swap $@ $(LANE_DIR)/scan_chains.txt \
	  >> $(LANE_LOGS)/2_1_scan.log 2>&1 || { tail -20 $(LANE_LOGS)/2_1_scan.log; exit 1; }
	@rm -f $@.swap
	@grep "^scan_" $(LANE_LOGS)/2_1_scan.log

$(LANE_DIR)/2_2_macros.stamp: FORCE | $(LANE_DIR)/2_1_scan.odb
	$(call stamp,$(LANE_DIR)/2_1_scan.odb flow/lane/floorplan.py,$(LANE_ENV) $(LANE_FLOORPLAN_ENV))

$(LANE_DIR)/2_2_macros.odb: $(LANE_DIR)/2_2_macros.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_FLOORPLAN_ENV) $(PYTHON_ROAD) flow/lane/floorplan.py $(LANE_DIR)/2_1_scan.odb $@ \
	  > $(LANE_LOGS)/2_2_macros.log 2>&1 || { tail -20 $(LANE_LOGS)/2_2_macros.log; exit 1; }
	@grep -E "^floorplan|TAP-000" $(LANE_LOGS)/2_2_macros.log

$(LANE_DIR)/2_floorplan.stamp: FORCE | $(LANE_DIR)/2_2_macros.odb
	$(call stamp,$(LANE_DIR)/2_2_macros.odb flow/lane/pdn.tcl,$(LANE_ENV) $(LANE_FLOORPLAN_ENV))

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_FLOORPLAN_ENV) IN_DB=$(LANE_DIR)/2_2_macros.odb OUT_DB=$@ \
	  $(OPENROAD) flow/lane/pdn.tcl > $(LANE_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/2_floorplan.log; exit 1; }

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
LANE_PLACE_ENV = PLACE_DENSITY=$(LANE_PLACE_DENSITY)

$(LANE_DIR)/3_1_global.stamp: FORCE | $(LANE_DIR)/2_floorplan.odb
	$(call stamp,$(LANE_DIR)/2_floorplan.odb flow/common/open.tcl flow/common/global_place.tcl $(LANE_SDC),$(LANE_ENV) $(LANE_PLACE_ENV))

$(LANE_DIR)/3_1_global.odb: $(LANE_DIR)/3_1_global.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_PLACE_ENV) IN_DB=$(LANE_DIR)/2_floorplan.odb OUT_DB=$@ \
	  $(OPENROAD) flow/common/global_place.tcl > $(LANE_LOGS)/3_1_global.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/3_1_global.log; exit 1; }
	@grep -E "^(worst slack|tns)" $(LANE_LOGS)/3_1_global.log

$(LANE_DIR)/3_2_scan.stamp: FORCE | $(LANE_DIR)/3_1_global.odb
	$(call stamp,$(LANE_DIR)/3_1_global.odb flow/common/scan_stitch.py,$(LANE_ENV) $(LANE_SCAN_ENV))

$(LANE_DIR)/3_2_scan.odb: $(LANE_DIR)/3_2_scan.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_SCAN_ENV) $(PYTHON_ROAD) flow/common/scan_stitch.py $(LANE_DIR)/3_1_global.odb $@ \
	  $(LANE_DIR)/scan_chains.txt > $(LANE_LOGS)/3_2_scan.log 2>&1 || { tail -20 $(LANE_LOGS)/3_2_scan.log; exit 1; }
	@grep "^scan_" $(LANE_LOGS)/3_2_scan.log

$(LANE_DIR)/3_place.stamp: FORCE | $(LANE_DIR)/3_2_scan.odb
	$(call stamp,$(LANE_DIR)/3_2_scan.odb flow/common/open.tcl flow/common/detail_place.tcl $(LANE_SDC),$(LANE_ENV) DONT_USE_CELLS="$(LANE_DONT_USE)")

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_place.stamp
	@echo "== $@"
	@$(LANE_ENV) DONT_USE_CELLS="$(LANE_DONT_USE)" IN_DB=$(LANE_DIR)/3_2_scan.odb OUT_DB=$@ \
	  $(OPENROAD) flow/common/detail_place.tcl > $(LANE_LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/3_place.log; exit 1; }
	@grep -E "^(worst slack|tns)" $(LANE_LOGS)/3_place.log

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
$(LANE_REPORTS)/3_place_%.rpt: $(LANE_DIR)/3_place.odb $(LANE_SDC) constraints/pcu_lane_%.sdc flow/common/report.tcl
	@mkdir -p $(LANE_REPORTS)
	@echo "== $@"
	@$(LANE_ENV) IN_DB=$(LANE_DIR)/3_place.odb SDC_FILE=constraints/pcu_lane_$*.sdc MODE=$* REPORT=$@ \
	  $(OPENROAD) flow/common/report.tcl > $(LANE_LOGS)/3_report_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/3_report_$*.log; exit 1; }
	@echo "$*:"; grep -E "^(worst slack|tns)" $@.summary

$(LANE_DIR)/3_place.png: $(LANE_DIR)/3_place.odb flow/common/image.tcl
	@echo "== $@"
	@IN_DB=$(LANE_DIR)/3_place.odb IMAGE=$@.full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl > $(LANE_LOGS)/3_image.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/3_image.log; exit 1; }
	@convert $@.full.png -resize 640x -colors 32 $@
	@rm -f $@.full.png

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree and the repair after it run with both corners loaded, so hold is
# repaired at the fast corner while setup holds at the slow one.
LANE_BOTH_CORNERS = CORNERS="slow fast"
LANE_CTS_ENV = CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) CTS_BUFFERS="$(LANE_CTS_BUFFERS)" \
               CTS_ROOT_BUFFER=$(LANE_CTS_ROOT_BUFFER) CTS_MACRO_BUFFER=$(LANE_CTS_MACRO_BUFFER) \
               CTS_MACRO_LEAD_PS=$(LANE_CTS_MACRO_LEAD_PS) CTS_DELAY_BUFFER=$(LANE_CTS_DELAY_BUFFER) \
               CTS_DELAY_STEP_PS=$(LANE_CTS_DELAY_STEP_PS) CTS_CLUSTER_DIAMETER=$(LANE_CTS_CLUSTER_DIAMETER) \
               CTS_SPLIT_BUFFERS="$(LANE_CTS_SPLIT_BUFFERS)"
LANE_REPAIR_ENV = CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) SETUP_MARGIN_PS=$(LANE_SETUP_MARGIN_PS) \
                  HOLD_MARGIN_PS=$(LANE_HOLD_MARGIN_PS) DONT_USE_CELLS="$(LANE_DONT_USE)" \
                  CTS_SPLIT_BUFFERS="$(LANE_CTS_SPLIT_BUFFERS)" CTS_SPLIT_SLEW_PS=$(LANE_CTS_SPLIT_SLEW_PS)
LANE_CPUS = taskset -c $(LANE_CPU_LIST)
LANE_CPU_LIST ?= 0-$$(($(LANE_THREADS) - 1))

.PHONY: lane-cts lane-groute lane-route lane-final lane-views lane-early-views lane-eco

lane-cts: $(LANE_DIR)/4_cts.odb $(LANE_REPORTS)/4_cts_clock_slow.rpt $(LANE_REPORTS)/4_cts_clock_fast.rpt \
          $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/4_cts_$(mode).rpt)

$(LANE_DIR)/4_1_tree.stamp: FORCE | $(LANE_DIR)/3_place.odb
	$(call stamp,$(LANE_DIR)/3_place.odb flow/common/open.tcl flow/common/clock_sinks.tcl flow/common/clock_tree.tcl $(LANE_SDC),$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_CTS_ENV))

$(LANE_DIR)/4_1_tree.odb: $(LANE_DIR)/4_1_tree.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_CTS_ENV) IN_DB=$(LANE_DIR)/3_place.odb OUT_DB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/clock_tree.tcl > $(LANE_LOGS)/4_1_tree.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_1_tree.log; exit 1; }
	@grep "^clock_tree:" $(LANE_LOGS)/4_1_tree.log

$(LANE_DIR)/4_cts.stamp: FORCE | $(LANE_DIR)/4_1_tree.odb
	$(call stamp,$(LANE_DIR)/4_1_tree.odb flow/common/open.tcl flow/common/clock_sinks.tcl flow/common/split_slews.tcl flow/common/clock_repair.tcl $(LANE_SDC),$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_REPAIR_ENV))

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_cts.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_REPAIR_ENV) IN_DB=$(LANE_DIR)/4_1_tree.odb OUT_DB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/clock_repair.tcl > $(LANE_LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_cts.log; exit 1; }
	@grep -E "^clock_tree:|^corner|^clk |^tns|^Design area" $(LANE_LOGS)/4_cts.log

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# M2 keeps half its tracks for pin access, and the upper layers a quarter
# for the straps and vias.
LANE_GROUTE_ENV = GROUTE_ADJUSTMENT=$(LANE_GROUTE_ADJUSTMENT) GROUTE_M2_ADJUSTMENT=$(LANE_GROUTE_M2_ADJUSTMENT) \
                  SLEW_MARGIN_PCT=$(LANE_SLEW_MARGIN_PCT) REPORT_DIR=$(LANE_REPORTS) $(LANE_REPAIR_ENV)

lane-groute: $(LANE_DIR)/5_1_groute.odb $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/5_1_groute_$(mode).rpt)

$(LANE_DIR)/5_1_groute.stamp: FORCE | $(LANE_DIR)/4_cts.odb
	$(call stamp,$(LANE_DIR)/4_cts.odb flow/common/open.tcl flow/common/global_route.tcl $(LANE_SDC),$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_GROUTE_ENV))

$(LANE_DIR)/5_1_groute.odb: $(LANE_DIR)/5_1_groute.stamp
	@echo "== $@"
	@mkdir -p $(LANE_REPORTS)
	@$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_GROUTE_ENV) IN_DB=$(LANE_DIR)/4_cts.odb OUT_DB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/global_route.tcl > $(LANE_LOGS)/5_1_groute.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/5_1_groute.log; exit 1; }
	@grep -E "GRT-0096|GRT-0097|^Total |^corner|^clk |^tns|^Design area" $(LANE_LOGS)/5_1_groute.log | tail -12

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The lane has converged in five to thirteen passes; sixteen bound a run
# that does not.
LANE_ROUTE_ITERATIONS ?= 16
LANE_ROUTE_ENV = REPORT_DIR=$(LANE_REPORTS) ANTENNA_DIODE="$(LANE_ANTENNA_DIODE)" ROUTE_ITERATIONS=$(LANE_ROUTE_ITERATIONS)

lane-route: $(LANE_DIR)/5_2_route.odb

$(LANE_DIR)/5_2_route.stamp: FORCE | $(LANE_DIR)/5_1_groute.odb
	$(call stamp,$(LANE_DIR)/5_1_groute.odb flow/common/open.tcl flow/common/detail_route.tcl,$(LANE_ENV) $(LANE_ROUTE_ENV))

$(LANE_DIR)/5_2_route.odb: $(LANE_DIR)/5_2_route.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_ROUTE_ENV) IN_DB=$(LANE_DIR)/5_1_groute.odb OUT_DB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/detail_route.tcl > $(LANE_LOGS)/5_2_route.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/5_2_route.log; exit 1; }
	@grep -E "DRT-0199|violations|ANT-|^Design area" $(LANE_LOGS)/5_2_route.log | tail -6

# -----------------------------------------------------------------------------
# Final database, GDS and picture
# -----------------------------------------------------------------------------
# The fakeram and fakeregfile macros have no layout in the kit, so their
# cells stay empty in the GDS.
LANE_FINAL_ENV = FILL_CELLS="$(LANE_FILL_CELLS)" OUT_DEF=$(LANE_DIR)/6_final.def \
                 OUT_VERILOG=$(LANE_DIR)/6_final.v OUT_SPEF=$(LANE_DIR)/6_final.spef
LANE_GDS_FILES = $(foreach vt,$(LANE_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
LANE_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(LANE_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
                 $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

lane-final: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds $(LANE_DIR)/6_final.png \
            $(LANE_REPORTS)/6_final_clock_slow.rpt $(LANE_REPORTS)/6_final_clock_fast.rpt \
            $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/6_final_$(mode).rpt)

$(LANE_DIR)/6_final.stamp: FORCE | $(LANE_DIR)/5_2_route.odb
	$(call stamp,$(LANE_DIR)/5_2_route.odb flow/common/open.tcl flow/common/final.tcl $(LANE_SDC),$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_FINAL_ENV))

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/6_final.stamp
	@echo "== $@"
	@$(LANE_ENV) $(LANE_BOTH_CORNERS) $(LANE_FINAL_ENV) IN_DB=$(LANE_DIR)/5_2_route.odb OUT_DB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/final.tcl > $(LANE_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/6_final.log; exit 1; }
	@grep -E "^corner|^clk |^tns|^Design area" $(LANE_LOGS)/6_final.log

$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef: $(LANE_DIR)/6_final.odb

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def flow/common/stream.py
	@echo "== $@"
	@GDS_ALLOW_EMPTY='$(LANE_GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/common/stream.py --def $< --top pcu_lane \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_LEF_FILES) --gds $(LANE_GDS_FILES) --out $@ \
	  > $(LANE_LOGS)/6_gds.log 2>&1 || { tail -20 $(LANE_LOGS)/6_gds.log; exit 1; }
	@grep "^stream" $(LANE_LOGS)/6_gds.log

$(LANE_DIR)/6_final.png $(LANE_DIR)/6_1_eco.png: $(LANE_DIR)/%.png: $(LANE_DIR)/%.odb flow/common/image.tcl
	@echo "== $@"
	@IN_DB=$< IMAGE=$@.full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl > $(LANE_LOGS)/$*_image.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/$*_image.log; exit 1; }
	@convert $@.full.png -resize 640x -colors 32 $@
	@rm -f $@.full.png

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------
# Each mode is timed at both corners, on placement estimates after the tree,
# on routed estimates after global route and on the extracted SPEF at the end.
LANE_REPORT_ENV = $(LANE_BOTH_CORNERS) CLOCK_TREE_BUILT=1 CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER)

$(LANE_REPORTS)/4_cts_%.rpt: $(LANE_DIR)/4_cts.odb $(LANE_SDC) constraints/pcu_lane_%.sdc flow/common/report.tcl
	@echo "== $@"
	@$(LANE_ENV) $(LANE_REPORT_ENV) IN_DB=$< SDC_FILE=constraints/pcu_lane_$*.sdc MODE=$* REPORT=$@ \
	  PARASITICS=placement $(LANE_CPUS) $(OPENROAD) flow/common/report.tcl > $(LANE_LOGS)/4_report_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_report_$*.log; exit 1; }
	@echo "$*:"; grep -E "^(worst slack|tns|corner|clk )" $@.summary

$(LANE_REPORTS)/5_1_groute_%.rpt: $(LANE_DIR)/5_1_groute.odb $(LANE_SDC) constraints/pcu_lane_%.sdc flow/common/report.tcl
	@echo "== $@"
	@$(LANE_ENV) $(LANE_REPORT_ENV) IN_DB=$< SDC_FILE=constraints/pcu_lane_$*.sdc MODE=$* REPORT=$@ \
	  PARASITICS=global_route $(LANE_CPUS) $(OPENROAD) flow/common/report.tcl > $(LANE_LOGS)/5_1_report_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/5_1_report_$*.log; exit 1; }
	@echo "$*:"; grep -E "^(worst slack|tns|corner|clk )" $@.summary

$(LANE_REPORTS)/6_final_%.rpt: $(LANE_DIR)/6_final.odb $(LANE_SDC) constraints/pcu_lane_%.sdc flow/common/report.tcl
	@echo "== $@"
	@$(LANE_ENV) $(LANE_REPORT_ENV) IN_DB=$< SDC_FILE=constraints/pcu_lane_$*.sdc MODE=$* REPORT=$@ \
	  PARASITICS=$(LANE_DIR)/6_final.spef $(LANE_CPUS) $(OPENROAD) flow/common/report.tcl > $(LANE_LOGS)/6_report_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/6_report_$*.log; exit 1; }
	@echo "$*:"; grep -E "^(worst slack|tns|corner|clk )" $@.summary

# Clock arrival by kind of sink, one corner a session.
$(LANE_REPORTS)/4_cts_clock_%.rpt: $(LANE_DIR)/4_cts.odb flow/common/clock_report.tcl flow/common/clock_sinks.tcl
	@echo "== $@"
	@$(LANE_ENV) CORNERS=$* CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) IN_DB=$< SDC_FILE=constraints/pcu_lane_func.sdc \
	  PARASITICS=placement REPORT=$@ $(LANE_CPUS) $(OPENROAD) flow/common/clock_report.tcl \
	  > $(LANE_LOGS)/4_clock_$*.log 2>&1 || { tail -20 $(LANE_LOGS)/4_clock_$*.log; exit 1; }
	@cat $@

$(LANE_REPORTS)/6_final_clock_%.rpt: $(LANE_DIR)/6_final.odb flow/common/clock_report.tcl flow/common/clock_sinks.tcl
	@echo "== $@"
	@$(LANE_ENV) CORNERS=$* CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) IN_DB=$< SDC_FILE=constraints/pcu_lane_func.sdc \
	  PARASITICS=$(LANE_DIR)/6_final.spef REPORT=$@ $(LANE_CPUS) $(OPENROAD) flow/common/clock_report.tcl \
	  > $(LANE_LOGS)/6_clock_$*.log 2>&1 || { tail -20 $(LANE_LOGS)/6_clock_$*.log; exit 1; }
	@cat $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Views come from the routed database after its threshold-swap ECO,
# 6_1_eco. Each timing view is written in a session with its own corner
# loaded, from the views constraints, which leave the clock port undriven.
LANE_VIEWS_DIR  = $(LANE_DIR)/views
LANE_HANDOFF    ?= 6_1_eco
LANE_VIEWS_SDC  = constraints/pcu_lane_views.sdc
LANE_VIEW_FILES = $(addprefix $(LANE_VIEWS_DIR)/pcu_lane,.lef _SS.lib _TT.lib _FF.lib .v _SS.spef _TT.spef _FF.spef .sdc .gds)

lane-views: $(LANE_VIEW_FILES)

$(LANE_VIEWS_DIR)/views.stamp: FORCE | $(LANE_DIR)/$(LANE_HANDOFF).odb
	$(call stamp,$(LANE_DIR)/$(LANE_HANDOFF).odb $(LANE_DIR)/$(LANE_HANDOFF).spef flow/common/open.tcl flow/common/views.tcl flow/top/lane_view.py $(LANE_VIEWS_SDC) $(LANE_SDC),$(LANE_ENV) $(LANE_HANDOFF))

$(LANE_VIEWS_DIR)/pcu_lane_SS.lib: $(LANE_VIEWS_DIR)/views.stamp
	@echo "== $@"
	@$(LANE_ENV) CORNERS=slow IN_DB=$(LANE_DIR)/$(LANE_HANDOFF).odb SPEF=$(LANE_DIR)/$(LANE_HANDOFF).spef \
	  SDC_FILE=$(LANE_VIEWS_SDC) LIBRARY_NAME=pcu_lane_SS OUT_LIB=$@ \
	  OUT_LEF=$(LANE_VIEWS_DIR)/pcu_lane.lef OUT_SDC=$(LANE_VIEWS_DIR)/pcu_lane.sdc \
	  $(LANE_CPUS) $(OPENROAD) flow/common/views.tcl > $(LANE_LOGS)/views_SS.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_SS.log; exit 1; }
	@$(PYTHON_ROAD) flow/top/lane_view.py --lane-db $(LANE_DIR)/$(LANE_HANDOFF).odb --abstract $(LANE_VIEWS_DIR)/pcu_lane.lef \
	  >> $(LANE_LOGS)/views_SS.log 2>&1 || { tail -20 $(LANE_LOGS)/views_SS.log; exit 1; }

$(LANE_VIEWS_DIR)/pcu_lane.lef $(LANE_VIEWS_DIR)/pcu_lane.sdc: $(LANE_VIEWS_DIR)/pcu_lane_SS.lib

$(LANE_VIEWS_DIR)/pcu_lane_FF.lib: $(LANE_VIEWS_DIR)/views.stamp
	@echo "== $@"
	@$(LANE_ENV) CORNERS=fast IN_DB=$(LANE_DIR)/$(LANE_HANDOFF).odb SPEF=$(LANE_DIR)/$(LANE_HANDOFF).spef \
	  SDC_FILE=$(LANE_VIEWS_SDC) LIBRARY_NAME=pcu_lane_FF OUT_LIB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/views.tcl > $(LANE_LOGS)/views_FF.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_FF.log; exit 1; }

$(LANE_VIEWS_DIR)/pcu_lane_TT.lib: $(LANE_VIEWS_DIR)/views.stamp
	@echo "== $@"
	@$(LANE_ENV) CORNERS=typical IN_DB=$(LANE_DIR)/$(LANE_HANDOFF).odb SPEF=$(LANE_DIR)/$(LANE_HANDOFF).spef \
	  SDC_FILE=$(LANE_VIEWS_SDC) LIBRARY_NAME=pcu_lane_TT OUT_LIB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/views.tcl > $(LANE_LOGS)/views_TT.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_TT.log; exit 1; }

# The kit has one set of extraction rules, so every corner shares a SPEF.
$(LANE_VIEWS_DIR)/pcu_lane_%.spef: $(LANE_VIEWS_DIR)/views.stamp
	@cp $(LANE_DIR)/$(LANE_HANDOFF).spef $@

$(LANE_VIEWS_DIR)/pcu_lane.v: $(LANE_VIEWS_DIR)/views.stamp
	@cp $(LANE_DIR)/$(LANE_HANDOFF).v $@

$(LANE_VIEWS_DIR)/pcu_lane.gds: $(LANE_VIEWS_DIR)/views.stamp $(LANE_DIR)/$(LANE_HANDOFF).gds
	@cp $(LANE_DIR)/$(LANE_HANDOFF).gds $@

# The abstract's obstructions are those of the top's working view of the
# lane (flow/top/lane_view.py), so that the top is placed, routed and signed
# off on one abstract whatever the lane's routes and fill.
#
# Early views from the global-routed database, with global-route
# parasitics, on which the top's tree and global route can run beside the
# lane's detailed route. The final views replace them from the top's final
# stage on. On R28's lane the early view's clock tree path is 533.0 ps at SS
# and 335.4 ps at FF against the final view's 506.1 and 325.1 ps (574.0 ps
# at SS from placement parasitics), so a top built on it has its registers
# that much later against the lanes' until it is timed on the final views.
LANE_EARLY_DIR = $(LANE_DIR)/views_early

lane-early-views: $(LANE_EARLY_DIR)/pcu_lane_SS.lib $(LANE_EARLY_DIR)/pcu_lane_FF.lib

$(LANE_EARLY_DIR)/views.stamp: FORCE | $(LANE_DIR)/5_1_groute.odb
	$(call stamp,$(LANE_DIR)/5_1_groute.odb flow/common/open.tcl flow/common/views.tcl flow/top/lane_view.py $(LANE_VIEWS_SDC) $(LANE_SDC),$(LANE_ENV))

$(LANE_EARLY_DIR)/pcu_lane_SS.lib: $(LANE_EARLY_DIR)/views.stamp
	@echo "== $@"
	@$(LANE_ENV) CORNERS=slow IN_DB=$(LANE_DIR)/5_1_groute.odb SPEF=global_route \
	  SDC_FILE=$(LANE_VIEWS_SDC) LIBRARY_NAME=pcu_lane_SS OUT_LIB=$@ \
	  OUT_LEF=$(LANE_EARLY_DIR)/pcu_lane.lef OUT_SDC=$(LANE_EARLY_DIR)/pcu_lane.sdc \
	  $(LANE_CPUS) $(OPENROAD) flow/common/views.tcl > $(LANE_LOGS)/views_early_SS.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_early_SS.log; exit 1; }
	@$(PYTHON_ROAD) flow/top/lane_view.py --lane-db $(LANE_DIR)/5_1_groute.odb --abstract $(LANE_EARLY_DIR)/pcu_lane.lef \
	  >> $(LANE_LOGS)/views_early_SS.log 2>&1 || { tail -20 $(LANE_LOGS)/views_early_SS.log; exit 1; }

$(LANE_EARLY_DIR)/pcu_lane.lef: $(LANE_EARLY_DIR)/pcu_lane_SS.lib

$(LANE_EARLY_DIR)/pcu_lane_FF.lib: $(LANE_EARLY_DIR)/views.stamp
	@echo "== $@"
	@$(LANE_ENV) CORNERS=fast IN_DB=$(LANE_DIR)/5_1_groute.odb SPEF=global_route \
	  SDC_FILE=$(LANE_VIEWS_SDC) LIBRARY_NAME=pcu_lane_FF OUT_LIB=$@ \
	  $(LANE_CPUS) $(OPENROAD) flow/common/views.tcl > $(LANE_LOGS)/views_early_FF.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_early_FF.log; exit 1; }

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------
# Repairs the setup that the extracted timing of 6_final still misses by
# threshold swaps, which keep every wire, and writes the 6_1_eco views beside
# 6_final. The hand-off views and sign-off take it with LANE_HANDOFF=6_1_eco
# and -D handoff=6_1_eco.
LANE_ECO_ENV = $(LANE_ENV) $(LANE_BOTH_CORNERS) DONT_USE_CELLS="$(LANE_DONT_USE)" \
               ECO_SETUP_MARGIN_PS=$(LANE_ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(LANE_ECO_HOLD_MARGIN_PS) \
               SPEF=$(LANE_DIR)/6_final.spef \
               SWAP_FILE=$(LANE_REPORTS)/6_1_eco_swaps.txt CLOCK_SWAP_FILE=$(LANE_REPORTS)/6_1_eco_clock_swaps.txt \
               ECO_CLOCK_SLEW_PS=$(LANE_ECO_CLOCK_SLEW_PS) ECO_MAX_SLEW_PS=$(LANE_ECO_MAX_SLEW_PS) \
               IN_DB=$(LANE_DIR)/6_final.odb

lane-eco: $(LANE_DIR)/6_1_eco.odb $(LANE_DIR)/6_1_eco.gds \
          $(foreach mode,$(LANE_MODES),$(LANE_REPORTS)/6_1_eco_$(mode).rpt)

$(LANE_DIR)/6_1_eco.stamp: FORCE | $(LANE_DIR)/6_final.odb
	$(call stamp,$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef flow/common/open.tcl flow/common/eco_swap.tcl $(LANE_SDC),$(LANE_ECO_ENV))

$(LANE_DIR)/6_1_eco.odb: $(LANE_DIR)/6_1_eco.stamp
	@echo "== $@"
	@$(LANE_ECO_ENV) CORNERS=typical ECO_STEP=clock \
	  $(LANE_CPUS) $(OPENROAD) flow/common/eco_swap.tcl > $(LANE_LOGS)/6_1_eco_clock.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/6_1_eco_clock.log; exit 1; }
	@$(LANE_ECO_ENV) ECO_STEP=find \
	  $(LANE_CPUS) $(OPENROAD) flow/common/eco_swap.tcl > $(LANE_LOGS)/6_1_eco_find.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/6_1_eco_find.log; exit 1; }
	@$(LANE_ECO_ENV) ECO_STEP=apply OUT_DB=$@ OUT_DEF=$(LANE_DIR)/6_1_eco.def \
	  OUT_VERILOG=$(LANE_DIR)/6_1_eco.v OUT_SPEF=$(LANE_DIR)/6_1_eco.spef \
	  $(LANE_CPUS) $(OPENROAD) flow/common/eco_swap.tcl > $(LANE_LOGS)/6_1_eco.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/6_1_eco.log; exit 1; }
	@grep -E "^eco_swap:" $(LANE_LOGS)/6_1_eco_clock.log $(LANE_LOGS)/6_1_eco_find.log $(LANE_LOGS)/6_1_eco.log
	@grep -E "^corner|^clk |^tns|^Design area" $(LANE_LOGS)/6_1_eco.log

$(LANE_DIR)/6_1_eco.def $(LANE_DIR)/6_1_eco.v $(LANE_DIR)/6_1_eco.spef: $(LANE_DIR)/6_1_eco.odb

$(LANE_DIR)/6_1_eco.gds: $(LANE_DIR)/6_1_eco.def flow/common/stream.py
	@echo "== $@"
	@GDS_ALLOW_EMPTY='$(LANE_GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/common/stream.py --def $< --top pcu_lane \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_LEF_FILES) --gds $(LANE_GDS_FILES) --out $@ \
	  > $(LANE_LOGS)/6_1_eco_gds.log 2>&1 || { tail -20 $(LANE_LOGS)/6_1_eco_gds.log; exit 1; }
	@grep "^stream" $(LANE_LOGS)/6_1_eco_gds.log

$(LANE_REPORTS)/6_1_eco_%.rpt: $(LANE_DIR)/6_1_eco.odb $(LANE_SDC) constraints/pcu_lane_%.sdc flow/common/report.tcl
	@echo "== $@"
	@$(LANE_ENV) $(LANE_REPORT_ENV) IN_DB=$< SDC_FILE=constraints/pcu_lane_$*.sdc MODE=$* REPORT=$@ \
	  PARASITICS=$(LANE_DIR)/6_1_eco.spef $(LANE_CPUS) $(OPENROAD) flow/common/report.tcl > $(LANE_LOGS)/6_1_report_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/6_1_report_$*.log; exit 1; }
	@echo "$*:"; grep -E "^(worst slack|tns|corner|clk )" $@.summary
