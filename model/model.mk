# =============================================================================
# model.mk : schedule generation and arithmetic unit benches
# =============================================================================

PYTHON      ?= python3
IVERILOG    ?= iverilog
VVP         ?= vvp
ARITH_BUILD ?= build/arith

# The kit's own cell models give the clock gate its latch behaviour in Icarus.
ASAP7_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LANE_CORE_RTL = rtl/pcu_pkg.sv rtl/lane_sched_pkg.sv rtl/pcu_icg.sv rtl/fma_unit.sv \
                rtl/lane_sfu.sv rtl/fma_array.sv rtl/lane_precull.sv rtl/lane_post.sv \
                rtl/lane_core.sv

ARITH_UNITS ?= 6 7 8 9 10

.PHONY: schedule arith-vectors arith-unit arith-fma arith-lane arith-ranges

# ------------------------------------------------------------------------------
# Generated package
# ------------------------------------------------------------------------------
schedule:
	$(PYTHON) model/scheduler.py --check 50 --write rtl/lane_sched_pkg.sv

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------
arith-vectors:
	$(PYTHON) tests/unit/arith/gen_vectors.py fma 100000
	$(PYTHON) tests/unit/arith/gen_vectors.py lane 400

arith-fma:
	mkdir -p $(ARITH_BUILD)
	$(IVERILOG) -g2012 -s fma_unit_tb -o $(ARITH_BUILD)/fma_unit_tb \
	  tests/unit/arith/fma_unit_tb.sv rtl/fma_unit.sv rtl/pcu_icg.sv $(ASAP7_CELLS)
	$(VVP) -n $(ARITH_BUILD)/fma_unit_tb | tee $(ARITH_BUILD)/fma_unit_tb.log
	grep -q "UNIT PASS" $(ARITH_BUILD)/fma_unit_tb.log

arith-lane:
	mkdir -p $(ARITH_BUILD)
	for units in $(ARITH_UNITS); do \
	  $(IVERILOG) -g2012 -s lane_core_tb -P lane_core_tb.FMA_UNITS=$$units \
	    -o $(ARITH_BUILD)/lane_core_tb_$$units $(LANE_CORE_RTL) $(ASAP7_CELLS) \
	    tests/unit/arith/lane_core_tb.sv || exit 1; \
	  $(VVP) -n $(ARITH_BUILD)/lane_core_tb_$$units | tee $(ARITH_BUILD)/lane_core_tb_$$units.log; \
	  grep -q "UNIT PASS" $(ARITH_BUILD)/lane_core_tb_$$units.log || exit 1; \
	done

# Saturation of the program's intermediates over splats inside the rows of
# Specification 3.3, on the reference model
arith-ranges:
	mkdir -p $(ARITH_BUILD)
	$(PYTHON) tests/unit/arith/check_ranges.py --count 20000 | tee $(ARITH_BUILD)/check_ranges.log
	grep -q "^RANGES PASS" $(ARITH_BUILD)/check_ranges.log

arith-unit: arith-fma arith-lane arith-ranges
