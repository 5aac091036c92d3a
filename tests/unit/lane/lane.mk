# =============================================================================
# lane.mk : unit testbenches of the lane shell
# =============================================================================
# Run from the repository root: make -f tests/unit/lane/lane.mk lane-unit

LANE_UNIT_DIR   := tests/unit/lane
LANE_UNIT_BUILD ?= build/unit/lane
LANE_CELLS      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LANE_MODELS := rtl/pcu_pkg.sv \
               tb/models/pcu_fault_pkg.sv \
               tb/models/fakeram_256x128.sv \
               tb/models/fakeram_256x64.sv \
               tb/models/fakeram7_256x32.sv \
               tb/models/fakeregfile_64x64.sv

LANE_WRAPPERS := rtl/sram_256x128.sv \
                 rtl/sram_256x64.sv \
                 rtl/sram_256x32.sv \
                 rtl/sram_64x64_2p.sv

LANE_VERILATOR := verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

# ---------------------------------------------------------------------------
# Sources of each bench
# ---------------------------------------------------------------------------
sram_tb_SOURCES      := $(LANE_MODELS) $(LANE_WRAPPERS)
cb_server_tb_SOURCES := $(LANE_MODELS) $(LANE_WRAPPERS) rtl/pcu_icg.sv rtl/cb_server.sv $(LANE_CELLS)
lane_rx_tb_SOURCES   := $(LANE_MODELS) $(LANE_WRAPPERS) rtl/pcu_icg.sv rtl/lane_rx.sv $(LANE_CELLS)
lane_mbist_tb_SOURCES := $(LANE_MODELS) $(LANE_WRAPPERS) rtl/pcu_icg.sv rtl/lane_mbist.sv $(LANE_CELLS)

LANE_CORE_SOURCES ?= rtl/lane_sched_pkg.sv rtl/lane_core.sv rtl/lane_precull.sv \
                     rtl/fma_array.sv rtl/fma_unit.sv rtl/lane_sfu.sv rtl/lane_post.sv

pcu_lane_tb_SOURCES := $(LANE_MODELS) $(LANE_WRAPPERS) rtl/pcu_icg.sv \
                       rtl/lane_rx.sv rtl/cb_server.sv rtl/lane_mbist.sv \
                       $(LANE_CORE_SOURCES) rtl/pcu_lane.sv $(LANE_CELLS)

LANE_BENCHES := sram_tb cb_server_tb lane_rx_tb lane_mbist_tb pcu_lane_tb

LANE_TRAFFIC_UNITS := 6 7 8 9 10
LANE_TRAFFIC_TESTS := conic rotated late_small late_large late_culled
LANE_TRAFFIC_RUNS  := $(addprefix lane_traffic_tb-,$(LANE_TRAFFIC_UNITS))

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
.PHONY: lane-unit lane-runs lane-cases $(addprefix lane-,$(LANE_BENCHES) $(LANE_TRAFFIC_RUNS))

# Every run, each made by the target lane-RUN
lane-runs:
	@echo $(LANE_BENCHES) pcu_lane_tb-icarus $(LANE_TRAFFIC_RUNS)

lane-unit: $(addprefix lane-,$(LANE_BENCHES) $(LANE_TRAFFIC_RUNS))

define LANE_BENCH_RULE
$(LANE_UNIT_BUILD)/$(1)/V$(1): $$($(1)_SOURCES) $(LANE_UNIT_DIR)/$(1).sv
	mkdir -p $(LANE_UNIT_BUILD)/$(1)
	$(LANE_VERILATOR) --top-module $(1) --Mdir $(LANE_UNIT_BUILD)/$(1) -o V$(1) \
	  $$($(1)_SOURCES) $(LANE_UNIT_DIR)/$(1).sv

lane-$(1): $(LANE_UNIT_BUILD)/$(1)/V$(1)
	$(LANE_UNIT_BUILD)/$(1)/V$(1) | tee $(LANE_UNIT_BUILD)/$(1)/run.log
	grep -q "^UNIT PASS $(1)" $(LANE_UNIT_BUILD)/$(1)/run.log
endef

$(foreach bench,$(LANE_BENCHES),$(eval $(call LANE_BENCH_RULE,$(bench))))

# ---------------------------------------------------------------------------
# Four-state run of the lane bench
# ---------------------------------------------------------------------------
# Icarus reads the concurrent assertions only with -gsupported-assertions.
.PHONY: lane-pcu_lane_tb-icarus

lane-unit: lane-pcu_lane_tb-icarus

lane-pcu_lane_tb-icarus: $(pcu_lane_tb_SOURCES) $(LANE_UNIT_DIR)/pcu_lane_tb.sv
	mkdir -p $(LANE_UNIT_BUILD)/pcu_lane_tb_icarus
	iverilog -g2012 -gsupported-assertions -s pcu_lane_tb \
	  -o $(LANE_UNIT_BUILD)/pcu_lane_tb_icarus/pcu_lane_tb.vvp \
	  $(pcu_lane_tb_SOURCES) $(LANE_UNIT_DIR)/pcu_lane_tb.sv
	vvp -n $(LANE_UNIT_BUILD)/pcu_lane_tb_icarus/pcu_lane_tb.vvp | tee $(LANE_UNIT_BUILD)/pcu_lane_tb_icarus/run.log
	grep -q "^UNIT PASS pcu_lane_tb" $(LANE_UNIT_BUILD)/pcu_lane_tb_icarus/run.log

# ---------------------------------------------------------------------------
# Traffic bench, one build for each FMA_UNITS value
# ---------------------------------------------------------------------------
# Icarus runs this bench, as it runs the arithmetic benches, because the
# lane's results under Verilator differ from the model's. Every test of a
# build runs in one target, so that parallel runs never share a build folder,
# and the slow rate test runs only at FMA_UNITS 10.
define LANE_TRAFFIC_RULE
$(LANE_UNIT_BUILD)/lane_traffic_tb_$(1)/lane_traffic_tb.vvp: $$(pcu_lane_tb_SOURCES) $(LANE_UNIT_DIR)/lane_traffic_tb.sv
	mkdir -p $(LANE_UNIT_BUILD)/lane_traffic_tb_$(1)
	iverilog -g2012 -gsupported-assertions -s lane_traffic_tb -P lane_traffic_tb.FMA_UNITS=$(1) \
	  -o $$@ $$(pcu_lane_tb_SOURCES) $(LANE_UNIT_DIR)/lane_traffic_tb.sv

lane-lane_traffic_tb-$(1): $(LANE_UNIT_BUILD)/lane_traffic_tb_$(1)/lane_traffic_tb.vvp
	@failed=0; \
	for test in $(LANE_TRAFFIC_TESTS) $(if $(filter 10,$(1)),rate); do \
	  vvp -n $$< +test=$$$$test | tee $(LANE_UNIT_BUILD)/lane_traffic_tb_$(1)/$$$$test.log; \
	  grep -q "^UNIT PASS lane_traffic_tb" $(LANE_UNIT_BUILD)/lane_traffic_tb_$(1)/$$$$test.log || failed=1; \
	done; \
	test $$$$failed -eq 0
endef

$(foreach units,$(LANE_TRAFFIC_UNITS),$(eval $(call LANE_TRAFFIC_RULE,$(units))))

lane-cases:
	python3 $(LANE_UNIT_DIR)/gen_cases.py
