# ECO on a patched copy of the sources

ECO_PATCH := eco/metal_trial.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TREES := rtl tb model tests
ECO_COPIED = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-source eco-cases eco-bench eco-xcheck

# Patched copy
# The copy goes by a content stamp of the patch and of every copied file, and
# is made afresh when one changes. The patch must apply exactly (no fuzz), and
# a hunk that fails leaves no .patched mark, so the next call starts over.
eco-source: $(ECO_SRC)/.patched

$(ECO_DIR)/source.sha: force
	$(call stamp,$@,$(ECO_PATCH) $(ECO_COPIED),"$(ECO_TREES)")

$(ECO_SRC)/.patched: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "copying $(ECO_TREES) to $(ECO_SRC)"
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log
	touch $@

# Expected streams of the patched copy against the patched model
# The model runs inside the copy, so that the header line it writes names the
# same case path as the copy's own streams.
ECO_CASES := $(ECO_DIR)/cases

eco-cases: $(ECO_SRC)/.patched
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	@cd $(ECO_SRC) && failed=0; count=0; \
	for case in tests/cases/*.case; do \
	  name=$$(basename $$case .case); count=$$((count + 1)); \
	  python3 model/lsm_ref.py $$case -o $(abspath $(ECO_CASES))/$$name.expected \
	    && diff -u tests/cases/$$name.expected $(abspath $(ECO_CASES))/$$name.expected || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "eco-cases: $$count streams equal"; \
	else echo "eco-cases: a stream of the patched copy differs from the patched model"; fi; \
	exit $$failed

# Patched testbench in Verilator, with the runs of tb/bench.mk
# Each run names the case folder of this copy, because the bench's default is
# build/eco/src, where sign-off finds it, and BUILD may point elsewhere.
ECO_BENCH_DIR := $(ECO_DIR)/bench

$(ECO_BENCH_DIR)/Vlsm_tb: $(ECO_SRC)/.patched
	mkdir -p $(ECO_BENCH_DIR)
	cd $(ECO_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	  -j 4 --top-module lsm_tb -f tb/bench.f -Mdir $(abspath $(ECO_BENCH_DIR))/obj -o ../Vlsm_tb \
	  > $(abspath $(ECO_BENCH_DIR))/build.log 2>&1 || (tail -30 $(abspath $(ECO_BENCH_DIR))/build.log; exit 1)

eco-bench: $(ECO_BENCH_DIR)/Vlsm_tb
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; args="+test=$$test"; name="test=$$test"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}"; name="$$name,seed=$${run#*:}";; esac; \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH_DIR)/Vlsm_tb $$args +case_dir=$(ECO_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(ECO_BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q -E '%Error|BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log; then \
	    printf '%-24s PASS  %6d ms\n' $$name $$ms; \
	  else \
	    printf '%-24s FAIL  %6d ms  (%s)\n' $$name $$ms "$${verdict:-no verdict}"; failed=1; \
	  fi; \
	done; \
	printf '%-24s       %6d ms\n' total $$total; \
	exit $$failed

# Four-state run of the patched RTL, as the xcheck target runs the released one
eco-xcheck: $(ECO_SRC)/.patched
	$(call run_xcheck,$(ECO_RTL),$(ECO_SRC)/tb/xcheck/xcheck_tb.sv,$(ECO_DIR)/xcheck)

# Trial of the metal-only mode on the routed top
# Outside make signoff and the hand-off: the patched copy and its checks, the
# reference netlist, the ECO in metal and its fill, its sign-off and flat
# timing with the trial's top; RECORD=1 renews its sign-off record. Flat timing runs also after a failed sign-off, whose verdict
# the target then returns.
.PHONY: metal-trial
metal-trial: eco-cases eco-bench eco-synth eco-finish eco-fill eco-timing
	$(SIGNOFF) run signoff/$(ECO_DESIGN).toml -j $(THREADS) $(if $(RECORD),--record); status=$$?; \
	$(PYTHON) scripts/flat_timing.py --threads $(THREADS) --liberty $(VIEWS) --setup-target 0.10 \
	  --top $(SIGNOFF_RUNS)/$(ECO_DESIGN) --out $(BUILD)/flat_metal || status=1; \
	exit $$status
