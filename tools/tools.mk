# Commands of synthesis, layout, simulation and equivalence checking, included by the Makefile.
# Versions and the step each tool runs are in tools/README.rst.

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4

# $(call synthesize,LEVEL,OUT_DIR,SOURCES)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_THREADS=$(LAYOUT_THREADS) laypnr -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# $(call equivalence,JOB)
equivalence = eqcheck --config $(1)

tool_versions = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# simulation
include tools/simulation.mk

# The simulator's target above comes ahead of the Makefile's own, so the
# default goal is cleared here for the Makefile's first target to take it.
.DEFAULT_GOAL :=
