# =============================================================================
# tb.mk : top-level testbench vectors and local Verilator runs
# =============================================================================
# Paths are relative to the repository root.

BENCH_BUILD   ?= build/bench
BENCH_VECTORS := tests/cases/bench
BENCH_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow
BENCH_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_FIRST   := rtl/pcu_pkg.sv rtl/lane_sched_pkg.sv
BENCH_RTL     := $(BENCH_FIRST) $(filter-out $(BENCH_FIRST),$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := tb/models/pcu_fault_pkg.sv \
                 $(filter-out tb/models/pcu_fault_pkg.sv,$(sort $(wildcard tb/models/*.sv)))
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_CELLS) tb/pcu_tb_pkg.sv tb/bosham_pcu_tb.sv

# One run a line in design.json; a comma separates plusargs here
BENCH_RUNS := test=workload test=idle test=quarter test=latency test=frames test=link \
              test=apb test=resets,seed=1 test=mbist,tck_period_ns=10 test=mbistload,tck_period_ns=10 \
              test=resetvalid

BENCH_PERIOD_NS ?= 0.9375

.PHONY: bench-vectors bench-vectors-check bench-build bench-run

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
bench-vectors:
	python3 model/gen_vectors.py --out $(BENCH_VECTORS)
	python3 tb/reset_valid_vectors.py --out $(BENCH_VECTORS)

# Fails when the committed vectors differ from what the model writes now
bench-vectors-check:
	rm -rf $(BENCH_BUILD)/vectors-check
	python3 model/gen_vectors.py --out $(BENCH_BUILD)/vectors-check
	python3 tb/reset_valid_vectors.py --out $(BENCH_BUILD)/vectors-check
	diff -r $(BENCH_VECTORS) $(BENCH_BUILD)/vectors-check

# -----------------------------------------------------------------------------
# Local Verilator build and runs
# -----------------------------------------------------------------------------
$(BENCH_BUILD)/obj/tb: $(BENCH_SOURCES)
	@test -f $(BENCH_CELLS) || { echo "missing cell models $(BENCH_CELLS)"; exit 1; }
	verilator --binary --timing --assert -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
	  --top-module bosham_pcu_tb -Mdir $(BENCH_BUILD)/obj -o tb $(BENCH_SOURCES)

bench-build: $(BENCH_BUILD)/obj/tb

bench-run: $(BENCH_BUILD)/obj/tb
	@mkdir -p $(BENCH_BUILD)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_BUILD)/logs/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/obj/tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  if grep -q "BENCH FAIL" $$log || ! grep -v "^- \|^$$" $$log | tail -1 | grep -q "^BENCH PASS$$"; then \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s)"; grep -m5 "ERROR" $$log; \
	  else \
	    passed=$$((passed + 1)); echo "pass $$run ($$seconds s)"; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/     /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
