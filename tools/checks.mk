# Simulator commands of the project checks in scripts/checks.mk

CHECK_SIM_THREADS ?= 3

# The exit status goes to a file, so the judging step can tell a simulator
# failure from a failed check and report both.
# $(call check_simulate,WORK_DIR,TESTBENCH_TOP)
check_simulate = cd $(1) && poppy sim -f files.f --top $(2) --seed 1 --threads 1 \
  --build-threads $(CHECK_SIM_THREADS) > sim.log 2>&1; echo $$? > sim.status
