# Flat timing recipe, included by scripts/flat_timing.mk.
# $(call flat_timing,MODE,OUT_DIR)
flat_timing = FLAT_MODE=$(1) FLAT_OUT=$(2) laypnr -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(2)/flat_timing.log 2>&1
