# Early sign-off of each level's placed layout: constraints and taps, before routing.

BUILD ?= build
SIGNOFF ?= signoff
EARLY_CORES ?= 4

.PHONY: early-bank early-top

early-bank: $(BUILD)/bank/place.def
	$(SIGNOFF) run signoff/$(BANK_CONFIG).toml -j $(EARLY_CORES) --early $< --out $(BUILD)/signoff-early/bfc_bank

early-top: $(BUILD)/top/place.def
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml -j $(EARLY_CORES) --early $< --out $(BUILD)/signoff-early/bfc_top
