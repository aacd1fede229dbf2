# Testbench of bfc_top: every run, two-state for sign-off and four-state

RTL_FILES ?= rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_DIR ?= build/tb
BENCH_FILES = $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) model/bfc_model.sv tb/bfc_tb.sv
BENCH_RUNS ?= workload flows walks limits backpressure flush ring resets review random
BENCH_SEED ?= 1
BENCH_THREADS ?= 3
BENCH_PERIOD ?= 0.7407
BENCH_BINARY := $(BENCH_DIR)/verilator/bfc_tb

.PHONY: bench bench-four-state bench-list

$(BENCH_DIR)/bench.f: $(BENCH_FILES) tb/bfc_runs.svh
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +incdir+tb $(BENCH_FILES) > $@

# Random register contents at time 0 stand for a start from any state.
$(BENCH_BINARY): $(BENCH_DIR)/bench.f
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module bfc_tb \
	  -Mdir $(BENCH_DIR)/verilator -o bfc_tb -f $(BENCH_DIR)/bench.f

# A run passes only when its last line of its own is BENCH PASS; the
# simulator's closing report lines start with "- " and are skipped.
bench: $(BENCH_BINARY)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# The four-state command, bench_four_state, comes from the tool fragments.
bench-four-state: $(BENCH_DIR)/bench.f
	@if [ -z '$(value bench_four_state)' ]; then echo "bench-four-state: no four-state simulator command defined"; exit 1; fi
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_four_state,$(BENCH_DIR)/bench.f,$(BENCH_SEED),+test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/$$run.four_state.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.four_state.log | tail -n 1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-four-state failed:$$failed"; exit 1; fi

bench-list:
	@printf '%s\n' $(BENCH_RUNS)
