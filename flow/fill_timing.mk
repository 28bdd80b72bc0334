# Timing of both levels and flat on the filled layout, beside the unfilled one

FILL_TIMING := $(BUILD)/fill_timing
FILL_SETUP_TARGET ?= 0.10

.PHONY: fill-timing
fill-timing: $(BANK_FILL)/lsm_bank.def $(TOP_FILL)/lsm_top.def
	$(PYTHON) scripts/fill_timing.py --build $(BUILD) --signoff $(SIGNOFF_RUNS) --out $(FILL_TIMING) \
	  --openroad $(OPENROAD) --threads $(THREADS) --setup-target $(FILL_SETUP_TARGET)
