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
	BUILD=$(BUILD) THREADS=$(THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff.sh

include flow/handoff.mk
