# Views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CORNERS := slow typ fast
SIGNOFF ?= signoff

# The sign-off command keeps its runs under build/signoff, whatever BUILD is.
SIGNOFF_RUNS := build/signoff
BANK_SIGNOFF := $(SIGNOFF_RUNS)/lsm_bank
TOP_SIGNOFF := $(SIGNOFF_RUNS)/lsm_top

# Release 1.9 changes the bank arbitration, so REVISION takes its number.
HANDOFF_RELEASE := 1.9
LOGIC_REVISION := 1.9
HANDOFF_TOP_DIR = $(TOP_DIR)

# Sign-off's names of the corners
signoff_corner = $(subst slow,slow_1p08V_125C,$(subst typ,typ_1p20V_25C,$(subst fast,fast_1p32V_m40C,$1)))

# Sign-off runs
# The netlists and parasitics that are handed over are the ones the sign-off
# runs exported and timed. An input newer than a report starts a whole run of
# that level, which takes up to an hour.
BENCH_FILES = $(shell jq -r '.bench.files[]' design.json)

BANK_SIGNOFF_INPUTS = signoff/lsm_bank.toml signoff/lsm_bank.limits.toml signoff/lsm_bank.feed_r0.toml \
	signoff/power.signoff.toml designs/lsm_bank.json \
	$(TOP_RTL) $(BENCH_FILES) $(BANK_NETLIST) $(BANK_SDC_FUNC) $(BANK_SDC_SHIFT) $(BANK_BUDGET) \
	$(BANK_FILL)/lsm_bank.def $(BANK_FILLED_GDS)
TOP_SIGNOFF_INPUTS = signoff/lsm_top.toml signoff/lsm_top.limits.toml signoff/lsm_top.feed.toml \
	signoff/power.signoff.toml design.json \
	$(TOP_RTL) $(BENCH_FILES) $(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
	$(TOP_FILL)/lsm_top.def $(TOP_FILLED_GDS) $(BANK_FILLED_GDS) $(BANK_LEF) $(BANK_BOUND_VIEWS) \
	$(BANK_SIGNOFF)/report.json

$(BANK_SIGNOFF)/report.json: $(BANK_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/lsm_bank.toml

$(TOP_SIGNOFF)/report.json: $(TOP_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/lsm_top.toml

# Flat timing of both levels in four contexts, with the worst paths
FLAT := $(BUILD)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

$(FLAT)/flat_timing.csv: scripts/flat_timing.py flow/flat_timing.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
		$(BANK_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json $(VIEWS_LIST)
	$(PYTHON) scripts/flat_timing.py --threads $(THREADS) --top $(TOP_SIGNOFF) --bank $(BANK_SIGNOFF) \
	  --liberty $(VIEWS) --setup-target 0.10 --out $(@D) || { rm -f $@; exit 1; }

# Top views, one session a corner
# The view SDC leaves out the driving cells, which name the slow library and
# would be counted into every arc of every corner.
TOP_VIEW_SDC = $(HANDOFF_TOP_DIR)/abstract/lsm_top.views.sdc
TOP_LEF = $(HANDOFF_TOP_DIR)/abstract/lsm_top.lef
TOP_HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/abstract/lsm_top_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_HANDOFF_VIEWS)

$(TOP_VIEW_SDC): $(TOP_SDC_FUNC)
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' $< > $@

$(HANDOFF_TOP_DIR)/abstract/lsm_top_%.lib: flow/lsm_top/views.tcl $(HANDOFF_TOP_DIR)/final/lsm_top.odb $(TOP_COMMON) \
		$(TOP_VIEW_SDC) $(TOP_VIEWS) $(TOP_SIGNOFF)/report.json
	mkdir -p $(@D)
	$(TOP_ENV) VIEW_CORNER=$* VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) \
	  VIEW_SPEF=$(abspath $(TOP_SIGNOFF)/parasitics/$(call signoff_corner,$*).spef) \
	  $(PNR_RUN) -log $(@D)/views_$*.log $<

$(TOP_LEF): $(HANDOFF_TOP_DIR)/abstract/lsm_top_slow.lib

# Stand-alone SDCs, written from the project's SDC as loaded on the routed
# database, so that they source neither sign-off's SDC script nor the budget file.
# A second session reads the written file back, and the SDC is removed again
# if any port's slack moved.
BANK_STANDALONE = $(BANK_DIR)/standalone
TOP_STANDALONE = $(HANDOFF_TOP_DIR)/standalone
STANDALONE_SCRIPTS = flow/standalone_sdc.tcl flow/port_slack.tcl flow/common.tcl

define write_standalone_sdc
	mkdir -p $(@D)
	$($1) $3 SPEF_DIR=$(abspath $2/parasitics) MODE_SDC=$(abspath $<) OUT_SDC=$(abspath $@) \
	  $(PNR_RUN) -log $(@D)/standalone_$*.log flow/standalone_sdc.tcl
	$($1) SPEF_DIR=$(abspath $2/parasitics) WRITTEN_SDC=$(abspath $@) LOADED_SLACKS=$(abspath $@).ports.tsv \
	  WRITTEN_SLACKS=$(abspath $@).readback.tsv \
	  $(PNR_RUN) -log $(@D)/standalone_$*_readback.log flow/standalone_sdc.tcl || { rm -f $@; exit 1; }
endef

$(BANK_STANDALONE)/lsm_bank.%.sdc: constraints/lsm_bank.%.sdc $(BANK_BUDGET) $(STANDALONE_SCRIPTS) \
		$(BANK_DIR)/final/lsm_bank.odb $(BANK_SIGNOFF)/report.json
	$(call write_standalone_sdc,BANK_ENV,$(BANK_SIGNOFF))

$(TOP_STANDALONE)/lsm_top.%.sdc: constraints/lsm_top.%.sdc $(STANDALONE_SCRIPTS) \
		$(HANDOFF_TOP_DIR)/final/lsm_top.odb $(TOP_VIEWS) $(TOP_SIGNOFF)/report.json
	$(call write_standalone_sdc,TOP_ENV,$(TOP_SIGNOFF),PICK_CORNERS=slow)

# Views that bound their netlists
# The layout tool's views come within a few picoseconds of the routed netlist
# at most ports, but up to 0.1 ns short at some and 2.9 ns at the top's
# asynchronous reset, and their clock tree path gives the mean arrival. Each
# arc is moved by what its port lacks against the netlist, in the worse mode,
# plus a guard. The top is signed off on the moved partition views, while its
# layout keeps the ones it was built with.
BANK_BOUND = $(BANK_DIR)/bound
TOP_BOUND = $(HANDOFF_TOP_DIR)/bound
BANK_BOUND_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(BANK_BOUND)/lsm_bank_$(corner).lib)
TOP_BOUND_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BOUND)/lsm_top_$(corner).lib)
ACCURACY_SCRIPTS = scripts/view_accuracy.py flow/view_accuracy.tcl scripts/check_handoff.py $(VIEWS_LIST)

# Hand-off names of a level's netlist, parasitics, SDCs and written views
accuracy_files = $1.v=$2/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).spef=$2/parasitics/$(call signoff_corner,$(corner)).spef \
	  $1_$(corner).lib=$3/abstract/$1_$(corner).lib) \
	$(foreach mode,func shift,$1.$(mode).sdc=$3/standalone/$1.$(mode).sdc)

# The views are moved again only when the content of their inputs changes, and
# a view is replaced only when its content does, so that a later sign-off run
# of the same layout, as the release bars make one, does not date the top's
# sign-off.
define bound_views
	rm -rf $(@D)/work $(@D)/new
	$(PYTHON) scripts/view_accuracy.py --levels $1 --handoff $(@D)/work --work $(@D)/work --threads $(THREADS) \
	  --liberty $(VIEWS) --correct-into $(@D)/new --table $(@D)/accuracy.csv --replace $2 > $(@D)/accuracy.log \
	  || { cat $(@D)/accuracy.log; exit 1; }
	for view in $(@D)/new/*.lib; do cmp -s $$view $(@D)/$$(basename $$view) || mv $$view $(@D)/; done
	touch $@
endef

bank_bound_files = $(call accuracy_files,lsm_bank,$(BANK_SIGNOFF),$(BANK_DIR))
top_bound_files = $(call accuracy_files,lsm_top,$(TOP_SIGNOFF),$(HANDOFF_TOP_DIR)) \
	$(foreach corner,$(HANDOFF_CORNERS),lsm_bank_$(corner).lib=$(BANK_BOUND)/lsm_bank_$(corner).lib)
bound_inputs = $(ACCURACY_SCRIPTS) $(foreach item,$1,$(lastword $(subst =, ,$(item))))

$(BANK_BOUND)/inputs.sha: force $(TOP_VIEWS) $(BANK_SIGNOFF)/report.json \
		$(BANK_STANDALONE)/lsm_bank.func.sdc $(BANK_STANDALONE)/lsm_bank.shift.sdc
	$(call stamp,$@,$(call bound_inputs,$(bank_bound_files)))

$(BANK_BOUND)/done: $(BANK_BOUND)/inputs.sha
	$(call bound_views,lsm_bank,$(bank_bound_files))

$(TOP_BOUND)/inputs.sha: force $(TOP_HANDOFF_VIEWS) $(BANK_BOUND_VIEWS) $(TOP_SIGNOFF)/report.json \
		$(TOP_STANDALONE)/lsm_top.func.sdc $(TOP_STANDALONE)/lsm_top.shift.sdc
	$(call stamp,$@,$(call bound_inputs,$(top_bound_files)))

$(TOP_BOUND)/done: $(TOP_BOUND)/inputs.sha
	$(call bound_views,lsm_top,$(top_bound_files))

$(BANK_BOUND_VIEWS): $(BANK_BOUND)/done
$(TOP_BOUND_VIEWS): $(TOP_BOUND)/done

.PHONY: bank-bound-views top-bound-views
bank-bound-views: $(BANK_BOUND_VIEWS)
top-bound-views: $(TOP_BOUND_VIEWS)

# Hand-off
# Each file goes in under its hand-off name, with the log or script of the
# run that made it, and the manifest lists them. The read-back then loads
# the views in fresh sessions of the open tools, and its failure fails the
# hand-off.
bank_spef = $(BANK_SIGNOFF)/parasitics/$(call signoff_corner,$1).spef
top_spef = $(TOP_SIGNOFF)/parasitics/$(call signoff_corner,$1).spef
BANK_EXTRACTION_LOG = $(BANK_SIGNOFF)/parasitics/slow_1p08V_125C.log
TOP_EXTRACTION_LOG = $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.log

# Hand-off abstracts
# The layout flow and sign-off read the abstracts as written, with every used
# layer obstructed over the whole outline. Chip integration gets a copy that is
# opened around each pin by the layer's spacing, or its flow cannot reach them.
# A supply strap that ends within 10 um of the edge also gets a corridor of its
# width plus the spacing out to that edge, where the chip's strap joins it.
# Fill keeps out of every such opening, so it lies under the obstructions.
TECH_LEF = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef
BANK_HANDOFF_LEF = $(BANK_DIR)/abstract/lsm_bank.handoff.lef
TOP_HANDOFF_LEF = $(HANDOFF_TOP_DIR)/abstract/lsm_top.handoff.lef

$(BANK_HANDOFF_LEF) $(TOP_HANDOFF_LEF): %.handoff.lef: %.lef scripts/cut_abstract.py
	$(PYTHON) scripts/cut_abstract.py $< --tech $(TECH_LEF) --out $@ > $*.cut.log || { rm -f $@; exit 1; }

HANDOFF_FILES = \
	lsm_bank.lef $(BANK_HANDOFF_LEF) $(BANK_DIR)/abstract/lsm_bank.cut.log \
	lsm_bank.gds $(BANK_FILLED_GDS) flow/merge_gds.py \
	$(foreach corner,$(HANDOFF_CORNERS),lsm_bank_$(corner).lib $(BANK_BOUND)/lsm_bank_$(corner).lib \
	  $(BANK_BOUND)/accuracy.log) \
	lsm_bank.v $(BANK_SIGNOFF)/layout/final.v $(BANK_SIGNOFF)/layout/export.log \
	$(foreach corner,$(HANDOFF_CORNERS),lsm_bank_$(corner).spef $(call bank_spef,$(corner)) $(BANK_EXTRACTION_LOG)) \
	$(foreach mode,func shift,lsm_bank.$(mode).sdc $(BANK_STANDALONE)/lsm_bank.$(mode).sdc \
	  $(BANK_STANDALONE)/standalone_$(mode).log) \
	lsm_bank.budget.tcl $(BANK_BUDGET) repository \
	lsm_bank.pins flow/lsm_bank.pins repository \
	lsm_top.pins flow/lsm_top.pins repository \
	lsm_top.gds $(TOP_FILLED_GDS) flow/merge_gds.py \
	lsm_top.lef $(TOP_HANDOFF_LEF) $(HANDOFF_TOP_DIR)/abstract/lsm_top.cut.log \
	$(foreach corner,$(HANDOFF_CORNERS),lsm_top_$(corner).lib $(TOP_BOUND)/lsm_top_$(corner).lib \
	  $(TOP_BOUND)/accuracy.log) \
	lsm_top.v $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/export.log \
	$(foreach corner,$(HANDOFF_CORNERS),lsm_top_$(corner).spef $(call top_spef,$(corner)) $(TOP_EXTRACTION_LOG)) \
	$(foreach mode,func shift,lsm_top.$(mode).sdc $(TOP_STANDALONE)/lsm_top.$(mode).sdc \
	  $(TOP_STANDALONE)/standalone_$(mode).log) \
	flat_timing.csv $(FLAT)/flat_timing.csv $(FLAT)/func_slow.log \
	$(foreach run,$(FLAT_RUNS),flat_$(run)_paths.rpt $(FLAT)/$(run)_paths.rpt $(FLAT)/$(run).log)

HANDOFF_INPUTS = $(BANK_HANDOFF_LEF) $(BANK_FILLED_GDS) $(BANK_BOUND_VIEWS) $(BANK_SIGNOFF)/report.json \
	$(BANK_STANDALONE)/lsm_bank.func.sdc $(BANK_STANDALONE)/lsm_bank.shift.sdc \
	$(TOP_FILLED_GDS) $(TOP_HANDOFF_LEF) $(TOP_BOUND_VIEWS) $(TOP_SIGNOFF)/report.json \
	$(TOP_STANDALONE)/lsm_top.func.sdc $(TOP_STANDALONE)/lsm_top.shift.sdc \
	$(FLAT)/flat_timing.csv

VIEW_ACCURACY = $(PYTHON) scripts/view_accuracy.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK)/view_accuracy \
	--threads $(THREADS) --liberty $(VIEWS) --table $(HANDOFF_CHECK)/view_accuracy.csv

# Every fill shape of a hand-off GDS under an obstruction of its layer in the
# hand-off LEF, and no obstruction in a pin's access
ABSTRACT_FILL = $(KLAYOUT_PYTHON) scripts/check_abstract_fill.py --tech $(TECH_LEF) --map $(PLATFORM_VIEWS)/sg13g2.map \
	$(foreach level,lsm_bank lsm_top,--pair $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).gds)

READ_BACK = $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --signoff $(BANK_SIGNOFF) $(TOP_SIGNOFF) \
	--work $(HANDOFF_CHECK) --threads $(THREADS) --liberty $(VIEWS) --klayout-python $(KLAYOUT_PYTHON) --pnr "$(PNR)"

.PHONY: handoff handoff-check
handoff: $(HANDOFF_INPUTS) scripts/handoff_manifest.py scripts/check_handoff.py flow/check_handoff.tcl flow/pins_release_1_2.tsv $(VIEWS_LIST) \
		flow/chip_trial.tcl scripts/check_abstract_fill.py
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) --signoff $(BANK_SIGNOFF) $(TOP_SIGNOFF) \
	  --release $(HANDOFF_RELEASE) --logic-revision $(LOGIC_REVISION) --views $(VIEWS_LIST) --files $(HANDOFF_FILES)
	$(ABSTRACT_FILL)
	$(READ_BACK)
	$(VIEW_ACCURACY)

# The read-back alone, on the hand-off as it stands
handoff-check:
	$(ABSTRACT_FILL)
	$(READ_BACK)
	$(VIEW_ACCURACY)
