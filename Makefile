# Celadonite-LSM build

BUILD ?= build
# Every tool runs on this many threads, since placement repeats exactly only
# at a fixed count
THREADS ?= 4

.PHONY: all
all: bank-place top-place

include tools/tools.mk
include constraints/constraints.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk

.PHONY: ci
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

.PHONY: signoff
signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) RECORD=$(RECORD) scripts/signoff.sh

# Views for chip integration, from the final layouts and the sign-off runs
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff:
	mkdir -p $(HANDOFF)
	cp $(BUILD)/lsm_top/final/lsm_top.gds $(BUILD)/lsm_top/final/lsm_top.v $(BUILD)/lsm_top/final/lsm_top.spef $(HANDOFF)/
	cp $(BUILD)/lsm_bank/final/lsm_bank.gds $(BUILD)/lsm_bank/final/lsm_bank.v $(BUILD)/lsm_bank/final/lsm_bank.spef $(HANDOFF)/
	cp $(BUILD)/lsm_bank/abstract/lsm_bank.lef $(BUILD)/lsm_bank/abstract/lsm_bank_slow.lib \
	  $(BUILD)/lsm_bank/abstract/lsm_bank_typ.lib $(BUILD)/lsm_bank/abstract/lsm_bank_fast.lib $(HANDOFF)/
	cp constraints/lsm_top.func.sdc constraints/lsm_top.shift.sdc constraints/lsm_bank.func.sdc \
	  constraints/lsm_bank.shift.sdc constraints/lsm_bank.budget.tcl flow/lsm_bank.pins $(HANDOFF)/
	cp $(BUILD)/flat/flat_timing.csv $(HANDOFF)/
	ls -l $(HANDOFF)
