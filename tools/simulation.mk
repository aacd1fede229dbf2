# Four-state simulator for the testbench: $(call bench_four_state,FILE_LIST,SEED,PLUSARGS)
bench_four_state = poppy sim -f $(1) --top bfc_tb --seed $(2) --threads 1 --build-threads 3 $(3)

.PHONY: bench-poppy
bench-poppy: bench-four-state
