# Functional ECO of lsm_top on its routed database
#
# Release 1.4 adds the REVISION register. The start is release 1.3's routed
# top, which the stages of flow/flow.mk rebuild from the frozen sources.

ECO_TOP_DIR = $(BUILD)/lsm_top_eco
ECO_START = $(TOP_DIR)/final/lsm_top.odb
ECO_START_DEF = $(TOP_DIR)/final/lsm_top.def
ECO_PREFIX = eco_1_4_
# The read data registers whose next state the patch changes
ECO_REGISTERS = 'u_reg_port.reg_rdata[2]$$_DFF_PP0_' 'u_reg_port.reg_rdata[8]$$_DFF_PP0_'
ECO_GDS = $(ECO_TOP_DIR)/final/lsm_top.gds

ECO_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=lsm_top STAGE_DIR=$(abspath $(ECO_TOP_DIR)) \
	SDC=$(abspath $(TOP_SDC)) SRAMS= EXTRA_LEFS=$(abspath $(BANK_LEF)) EXTRA_LIBS=$(abspath $(BANK_LIB)) \
	LIBERTY_DIR=$(abspath $(VIEWS)) EXTRA_VIEWS=$(abspath $(BANK_DIR))/abstract/lsm_bank_%s.lib \
	ECO_DIR=$(abspath $(ECO_TOP_DIR)) ECO_START=$(abspath $(ECO_START)) \
	ECO_CONES=$(abspath $(ECO_TOP_DIR))/cones.tcl ECO_PREFIX=$(ECO_PREFIX)

.PHONY: eco-cones eco-edit eco-route eco-finish
eco-cones: $(ECO_TOP_DIR)/cones.tcl
eco-edit: $(ECO_TOP_DIR)/edit/lsm_top.def
eco-route: $(ECO_TOP_DIR)/route/lsm_top.def
eco-finish: $(ECO_TOP_DIR)/final/lsm_top.odb $(ECO_GDS) $(PICTURES)/lsm_top_eco_route.png \
	$(PICTURES)/lsm_top_eco_cells.png

# Cones of the changed registers in the resynthesized netlist
$(ECO_TOP_DIR)/cones.tcl: $(ECO_TOP_DIR)/synth/lsm_top.v scripts/eco_cones.py $(VIEWS_LIST)
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --liberty $(VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --netlist $< $(addprefix --register ,$(ECO_REGISTERS)) --prefix $(ECO_PREFIX) -o $@

# New cones, sweep, placement and repair of the new logic
$(ECO_TOP_DIR)/edit/lsm_top.def: flow/lsm_top/eco_edit.tcl $(ECO_TOP_DIR)/cones.tcl $(ECO_START) $(TOP_COMMON) $(TOP_VIEWS)
	mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) -log $(@D)/edit.log $<

# The changed nets alone, every other net held
$(ECO_TOP_DIR)/route/lsm_top.def: flow/lsm_top/eco_route.tcl $(ECO_TOP_DIR)/edit/lsm_top.def $(TOP_COMMON)
	mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) -log $(@D)/route.log $<

$(ECO_TOP_DIR)/final/lsm_top.def: scripts/eco_splice.py $(ECO_TOP_DIR)/route/lsm_top.def $(ECO_TOP_DIR)/edit/lsm_top.def $(ECO_START_DEF)
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_splice.py --start $(ECO_START_DEF) --edited $(ECO_TOP_DIR)/edit/lsm_top.def \
	  --routed $(ECO_TOP_DIR)/route/lsm_top.def --nets $(ECO_TOP_DIR)/edit/lsm_top.nets \
	  --report $(@D)/lsm_top.nets.rpt -o $@

$(ECO_TOP_DIR)/final/lsm_top.odb: flow/lsm_top/eco_finish.tcl $(ECO_TOP_DIR)/final/lsm_top.def $(TOP_COMMON) $(TOP_VIEWS)
	mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) -log $(@D)/finish.log $<

$(ECO_GDS): $(ECO_TOP_DIR)/final/lsm_top.odb $(BANK_GDS) flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_TOP_DIR)/final/lsm_top.def \
	  --lef $(PLATFORM_LEFS) $(abspath $(BANK_LEF)) --gds $(PLATFORM_VIEWS)/gds/sg13g2_stdcell.gds \
	  --partition $(abspath $(BANK_GDS)) \
	  --map $(PLATFORM_VIEWS)/sg13g2.map --out $@

$(PICTURES)/lsm_top_eco_route.png: $(ECO_TOP_DIR)/final/lsm_top.odb flow/image.tcl
	mkdir -p $(@D)
	$(ECO_ENV) DEF=$(abspath $(ECO_TOP_DIR)/final/lsm_top.def) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(ECO_TOP_DIR)/final/image.log flow/image.tcl

$(PICTURES)/lsm_top_eco_cells.png: $(ECO_TOP_DIR)/final/lsm_top.odb flow/eco_image.tcl
	mkdir -p $(@D)
	$(ECO_ENV) DEF=$(abspath $(ECO_TOP_DIR)/final/lsm_top.def) NETS=$(abspath $(ECO_TOP_DIR)/edit/lsm_top.nets) \
	  IMAGE=$(abspath $@) IMAGE_WIDTH=1000 $(IMAGE_RUN) -gui -log $(ECO_TOP_DIR)/final/image_cells.log flow/eco_image.tcl

# Floorplan and scan targets on the ECO's layout, and its scan chains in the
# order of the start's
ECO_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/lsm_top/settings.tcl --top-pins flow/lsm_top.pins \
	--partition-def $(BANK_DIR)/place/lsm_bank.def --partition-pins flow/lsm_bank.pins

.PHONY: eco-check eco-scan-shift
eco-check: $(ECO_TOP_DIR)/final/lsm_top.odb $(ECO_START)
	$(ECO_CHECK) --def $(ECO_START_DEF) --chain-order $(ECO_TOP_DIR)/final/start_chains.txt > $(ECO_TOP_DIR)/final/start_check.log
	$(ECO_CHECK) --def $(ECO_TOP_DIR)/final/lsm_top.def --chain-order $(ECO_TOP_DIR)/final/chains.txt
	cmp $(ECO_TOP_DIR)/final/start_chains.txt $(ECO_TOP_DIR)/final/chains.txt
	@echo "eco-check: $$(wc -l < $(ECO_TOP_DIR)/final/chains.txt) chain elements in the start's order"

# Scan shift through every chain of the ECO's final netlist
eco-scan-shift: $(ECO_TOP_DIR)/final/lsm_top.odb $(BANK_DIR)/place/lsm_bank.odb
	mkdir -p $(BUILD)/scan
	$(SCAN_SIM) tb/scan/scan_shift_top_tb.sv $(ECO_TOP_DIR)/final/lsm_top.v $(BANK_DIR)/place/lsm_bank.v \
	  $(KIT_MODELS) --top scan_shift_top_tb $(or $(CHAINS),$(call chain_lengths,--settings flow/lsm_top/settings.tcl --def $(ECO_TOP_DIR)/final/lsm_top.def --partition-def $(BANK_DIR)/place/lsm_bank.def,8)) \
	  > $(BUILD)/scan/top_eco.log 2>&1; tail -10 $(BUILD)/scan/top_eco.log; grep -qx 'SCAN PASS' $(BUILD)/scan/top_eco.log

# Four-state run of the ECO's final netlist, with the partition's
.PHONY: eco-xcheck-netlist
eco-xcheck-netlist: $(ECO_TOP_DIR)/final/lsm_top.odb
	$(call run_xcheck,$(ECO_TOP_DIR)/final/lsm_top.v $(SIGNOFF_RUNS)/lsm_bank/layout/final.v,tb/xcheck/xcheck_tb.sv,$(BUILD)/xcheck_eco_netlist)
