# Celadonite-LSM build

BUILD ?= build
THREADS ?= 8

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
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/signoff.sh
