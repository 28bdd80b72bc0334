# Celadonite-LSM build

BUILD ?= build
# Every tool runs on this many threads, since placement repeats exactly only
# at a fixed count
THREADS ?= 4

# Timing views of the cells and SRAMs: the kit's own Liberty, whose cell views
# must be of this revision. Synthesis, every layout stage, sign-off, flat
# timing and the hand-off read them from the links in $(VIEWS).
LIBERTY_REVISION = 0.1.4
VIEWS = $(BUILD)/views
VIEWS_LIST = $(VIEWS)/views.txt
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: all
all: bank-place top-place

include tools/tools.mk
include constraints/constraints.mk
include flow/flow.mk
include flow/eco.mk
include model/model.mk
include tb/bench.mk
include eco/eco.mk

.PHONY: views
views: $(VIEWS_LIST)

$(VIEWS_LIST): force
	python3 scripts/link_views.py --revision $(LIBERTY_REVISION) \
	  --cells $(KIT_REF)/sg13g2_stdcell/lib --srams $(KIT_REF)/sg13g2_sram/lib \
	  --sram-names $(SRAM_MASTERS) --out $(VIEWS)

.PHONY: ci
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

.PHONY: signoff
signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff.sh

# The sign-off and hand-off rules read the filled layouts, so the fill's
# names come first
include flow/fill.mk
include flow/handoff.mk
include flow/supply.mk
include flow/fill_timing.mk
