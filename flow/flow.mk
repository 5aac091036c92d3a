# =============================================================================
# flow.mk : lane partition flow stages
# =============================================================================
include flow/lane/settings.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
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
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

LANE_ENV = LEVEL=pcu_lane PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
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
LANE_FLOORPLAN_SETTINGS := LANE_UTILIZATION LANE_CELL_GROWTH LANE_SPINE_HEIGHT LANE_COLUMN_CHANNEL LANE_CORE_MARGIN \
                           LANE_PIN_CHANNEL LANE_MACRO_HALO LANE_ROW_MIN_WIDTH LANE_FIFO_EDGE_GAP \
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
	$(call stamp,$(LANE_DIR)/3_2_scan.odb flow/common/open.tcl flow/common/detail_place.tcl $(LANE_SDC),$(LANE_ENV))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_place.stamp
	@echo "== $@"
	@$(LANE_ENV) IN_DB=$(LANE_DIR)/3_2_scan.odb OUT_DB=$@ \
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
