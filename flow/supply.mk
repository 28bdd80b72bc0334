# Supply feed, current bound and electromigration of both levels

SUPPLY := $(BUILD)/supply
SUPPLY_PHASES := read full_write half_write
KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Glitches are left out of the zero-delay activity, so every current of the
# bound is scaled by this factor (a quarter more than the logic's whole power,
# see the plan's section on electromigration).
GLITCH_SCALE := 1.25

FEED_FILES = signoff/lsm_top.feed.toml signoff/lsm_bank.feed_r0.toml signoff/lsm_bank.feed_mx.toml

# Feed points
# The committed settings must equal those read from the top's final layout.
# make feed-update writes them again after a change to either grid.
.PHONY: feed feed-check feed-update
feed: $(SUPPLY)/feed/feed.log

$(SUPPLY)/feed/feed.log: flow/feed_points.tcl $(TOP_DIR)/final/lsm_top.odb
	mkdir -p $(@D)
	TOP_ODB=$(abspath $(TOP_DIR))/final/lsm_top.odb FEED_DIR=$(abspath $(@D)) $(PNR_RUN) -log $@ $<

feed-check: $(SUPPLY)/feed/feed.log
	@for file in $(FEED_FILES); do \
	  cmp -s $$file $(SUPPLY)/feed/$$(basename $$file) || { \
	    echo "$$file differs from the top's layout (make feed-update)"; exit 1; }; \
	done
	@echo "feed points equal the top's layout: $(FEED_FILES)"

feed-update: $(SUPPLY)/feed/feed.log
	cp $(addprefix $(SUPPLY)/feed/,$(notdir $(FEED_FILES))) signoff/

# Supply geometry of a final layout
supply_shapes = SHAPES_ODB=$(abspath $2) SHAPES_OUT=$(abspath $1) $(PNR_RUN) -log $(1:.tsv=.log) flow/supply_shapes.tcl

$(SUPPLY)/lsm_bank.shapes.tsv: flow/supply_shapes.tcl $(BANK_DIR)/final/lsm_bank.odb
	mkdir -p $(@D)
	$(call supply_shapes,$@,$(BANK_DIR)/final/lsm_bank.odb)

$(SUPPLY)/lsm_top.shapes.tsv: flow/supply_shapes.tcl $(TOP_DIR)/final/lsm_top.odb
	mkdir -p $(@D)
	$(call supply_shapes,$@,$(TOP_DIR)/final/lsm_top.odb)

# Power and IR runs beside sign-off
# The partition is run again fed as placed MX, and at the fast corner in each
# steady phase of the workload. Its bound takes the phase that draws the most,
# every SRAM charged one more access a cycle, in both orientations. The top's
# phase runs take each partition at its sign-off power, and its bound takes
# each partition at the power of the partition's bound.
bank_power_run = $(SIGNOFF) run signoff/lsm_bank.toml $2 --only $3 --out $(SUPPLY)/$1
top_power_run = $(SIGNOFF) run signoff/lsm_top.toml $2 --only $3 --out $(SUPPLY)/$1

BANK_SUPPLY_RUNS = lsm_bank_mx $(addprefix lsm_bank_,$(SUPPLY_PHASES)) lsm_bank_bound_r0 lsm_bank_bound_mx
TOP_SUPPLY_RUNS = $(addprefix lsm_top_,$(SUPPLY_PHASES)) lsm_top_bound

.PHONY: bank-supply top-supply $(BANK_SUPPLY_RUNS) $(TOP_SUPPLY_RUNS)
bank-supply: $(BANK_SUPPLY_RUNS)
top-supply: $(TOP_SUPPLY_RUNS)

lsm_bank_mx:
	$(call bank_power_run,$@,-D orientation=mx,power$(comma)ir)

$(addprefix lsm_bank_,$(SUPPLY_PHASES)):
	$(call bank_power_run,$@,-D power=power.$(@:lsm_bank_%=%),power)

lsm_bank_bound_r0 lsm_bank_bound_mx:
	$(call bank_power_run,$@,-D power=lsm_bank.power_bound -D orientation=$(@:lsm_bank_bound_%=%),power$(comma)ir)

$(addprefix lsm_top_,$(SUPPLY_PHASES)):
	$(call top_power_run,$@,-D power=power.$(@:lsm_top_%=%),power)

lsm_top_bound:
	$(call top_power_run,$@,-D power=lsm_top.power_bound,power$(comma)ir)

# The bound's settings against the phase runs and the SRAMs' fast views
SRAM_FAST_LIBS = $(foreach name,$(SRAM_MASTERS),$(VIEWS)/$(name)_fast_1p32V_m55C.lib)

.PHONY: bank-bound-check top-bound-check
bank-bound-check:
	$(PYTHON) scripts/check_bound.py --level lsm_bank --settings signoff/lsm_bank.power_bound.toml \
	  --limits signoff/lsm_bank.limits.toml --sram-libs $(SRAM_FAST_LIBS) \
	  --signoff $(BANK_SIGNOFF)/report.json --phases $(addprefix $(SUPPLY)/lsm_bank_,$(SUPPLY_PHASES)) \
	  --bound $(SUPPLY)/lsm_bank_bound_r0/report.json --glitch-scale $(GLITCH_SCALE) --tsv $(SUPPLY)/lsm_bank_power.tsv

top-bound-check:
	$(PYTHON) scripts/check_bound.py --level lsm_top --settings signoff/lsm_top.power_bound.toml \
	  --limits signoff/lsm_top.limits.toml --partition-bound $(SUPPLY)/lsm_bank_bound_r0/report.json \
	  --signoff $(TOP_SIGNOFF)/report.json --phases $(addprefix $(SUPPLY)/lsm_top_,$(SUPPLY_PHASES)) \
	  --bound $(SUPPLY)/lsm_top_bound/report.json --glitch-scale $(GLITCH_SCALE) --tsv $(SUPPLY)/lsm_top_power.tsv

# Electromigration of each run, and the current at each feed point
check_em = $(PYTHON) scripts/check_em.py --shapes $(SUPPLY)/$1.shapes.tsv --ir $2/ir --lef $(KIT_TECH_LEF) \
	--scale $3 --tsv $(SUPPLY)/em_$4.tsv
feed_currents = $(PYTHON) scripts/feed_currents.py --feed signoff/$1 --ir $2/ir --strap-axis $3 --scale $4 \
	--expect-ma $$($(PYTHON) scripts/check_bound.py --current-ma $2/report.json) --tsv $(SUPPLY)/feed_$5.tsv

.PHONY: bank-em top-em
bank-em: $(SUPPLY)/lsm_bank.shapes.tsv
	$(call check_em,lsm_bank,$(BANK_SIGNOFF),1.0,lsm_bank_r0)
	$(call check_em,lsm_bank,$(SUPPLY)/lsm_bank_mx,1.0,lsm_bank_mx)
	$(call check_em,lsm_bank,$(SUPPLY)/lsm_bank_bound_r0,$(GLITCH_SCALE),lsm_bank_bound_r0)
	$(call check_em,lsm_bank,$(SUPPLY)/lsm_bank_bound_mx,$(GLITCH_SCALE),lsm_bank_bound_mx)
	$(call feed_currents,lsm_bank.feed_r0.toml,$(BANK_SIGNOFF),x,1.0,lsm_bank_r0)
	$(call feed_currents,lsm_bank.feed_mx.toml,$(SUPPLY)/lsm_bank_mx,x,1.0,lsm_bank_mx)
	$(call feed_currents,lsm_bank.feed_r0.toml,$(SUPPLY)/lsm_bank_bound_r0,x,$(GLITCH_SCALE),lsm_bank_bound_r0)
	$(call feed_currents,lsm_bank.feed_mx.toml,$(SUPPLY)/lsm_bank_bound_mx,x,$(GLITCH_SCALE),lsm_bank_bound_mx)

top-em: $(SUPPLY)/lsm_top.shapes.tsv
	$(call check_em,lsm_top,$(TOP_SIGNOFF),1.0,lsm_top)
	$(call check_em,lsm_top,$(SUPPLY)/lsm_top_bound,$(GLITCH_SCALE),lsm_top_bound)
	$(call feed_currents,lsm_top.feed.toml,$(TOP_SIGNOFF),y,1.0,lsm_top)
	$(call feed_currents,lsm_top.feed.toml,$(SUPPLY)/lsm_top_bound,y,$(GLITCH_SCALE),lsm_top_bound)
