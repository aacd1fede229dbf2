# Testbenches: bfc_top's runs, two-state for sign-off and four-state, and the bank's own

RTL_FILES ?= rtl/bfc_pkg.sv $(filter-out rtl/bfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_DIR ?= $(BUILD)/tb
BENCH_FILES = $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) model/bfc_model.sv tb/bfc_tb.sv
BENCH_RUNS ?= workload flows walks limits backpressure flush ring resets review random
BENCH_SEED ?= 1
BENCH_THREADS ?= 3
BENCH_PERIOD_1350 := 0.7407
BENCH_PERIOD_1450 := 0.6897
BENCH_PERIOD ?= $(BENCH_PERIOD_$(GRADE))
BENCH_BINARY := $(BENCH_DIR)/verilator/bfc_tb

.PHONY: bench bench-four-state bench-list bench-bank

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

# bank partition alone, judged at its response port
BANK_BENCH_DIR ?= $(BUILD)/tb_bank
BANK_BENCH_RUNS ?= test=random,seed=1 test=random,seed=2 test=random,seed=3 test=buffer,seed=1 test=fill,seed=1
BANK_BENCH_FILES = rtl/bfc_pkg.sv $(filter rtl/bfc_bank%.sv,$(sort $(wildcard rtl/*.sv))) rtl/bfc_clock_gate.sv \
  rtl/bfc_sram_256x128.sv $(sort $(wildcard tb/models/*.sv)) model/bfc_bank_model.sv tests/bfc_bank_tb.sv
BANK_BENCH_BINARY := $(BANK_BENCH_DIR)/verilator/bfc_bank_tb

$(BANK_BENCH_BINARY): $(BANK_BENCH_FILES)
	@mkdir -p $(BANK_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --top-module bfc_bank_tb \
	  -Mdir $(BANK_BENCH_DIR)/verilator -o bfc_bank_tb $(BANK_BENCH_FILES) > $(BANK_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BANK_BENCH_DIR)/build.log; exit 1; }

# BANK_BENCH_ARGS adds plusargs to every run, e.g. +latency=6 to see the checks fail.
bench-bank: $(BANK_BENCH_BINARY)
	@failed=""; \
	for run in $(BANK_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(BANK_BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) $$args $(BANK_BENCH_ARGS) \
	    +period_ns=$(BENCH_PERIOD) > $(BANK_BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BANK_BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-20s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-bank failed:$$failed"; exit 1; fi
