# ECO of lsm_top on its routed and filled database

# The start is the filled top that the stages of flow/flow.mk and flow/fill.mk
# build, and the target is the reference netlist of eco-synth. ECO_MODE
# functional copies the changed cones as synthesized into fill sites;
# ECO_MODE metal builds them from the start's spare cells and rewires tie
# cells, so that only metal and vias change.
ECO_DESIGN = lsm_top_metal
ECO_MODE = metal
ECO_TOP_DIR = $(BUILD)/$(ECO_DESIGN)
ECO_BASE_DEF = $(TOP_DIR)/fill/lsm_top.def
ECO_BASE_FRONTEND = $(TOP_DIR)/fill/lsm_top.frontend.gds
ECO_BASE_GDS = $(TOP_DIR)/fill/lsm_top.gds
ECO_BANK_GDS = $(BANK_DIR)/fill/lsm_bank.gds
ECO_START = $(TOP_DIR)/final/lsm_top.odb
ECO_START_DIR = $(ECO_TOP_DIR)/start
ECO_START_DEF = $(ECO_START_DIR)/lsm_top.def
ECO_PREFIX = metal_trial_
ECO_GDS = $(ECO_TOP_DIR)/final/lsm_top.gds
ECO_FILL = $(ECO_TOP_DIR)/fill
ECO_FILLED_DEF = $(ECO_FILL)/lsm_top.def
ECO_FILLED_GDS = $(ECO_FILL)/lsm_top.gds
ECO_LIBERTY = $(VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib

# The start and the partition's views and GDS are a release's, taken as they
# are: they are no prerequisites, so that a newer source or script never
# rebuilds the layout that the ECO changes, and a stage stops if one is missing.
ECO_GIVEN = $(ECO_START) $(TOP_DIR)/final/lsm_top.def $(TOP_DIR)/final/lsm_top.spef $(TOP_VIEWS) $(BANK_LEF) \
	$(BANK_GDS) $(BANK_DIR)/place/lsm_bank.def $(BANK_DIR)/place/lsm_bank.v \
	$(ECO_BASE_DEF) $(ECO_BASE_FRONTEND) $(ECO_BASE_GDS) $(ECO_BANK_GDS)
eco_given = @for file in $(ECO_GIVEN); do test -f $$file || { echo "eco: $$file is missing"; exit 1; }; done

# Registers whose cones the ECO builds anew. The trial rebuilds the cone of
# one retry controller register from spares, with its function unchanged.
ECO_REGISTERS = 'u_retry_ctrl1.armed$$_DFFE_PP_'

# Metal mode: the cell types of a spare island, and how far a spare may lie
# from the register that its cone feeds (um, Manhattan)
SPARE_CELLS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
	sg13g2_mux2_1 sg13g2_xor2_1
SPARE_REACH_UM = 150

ECO_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=lsm_top STAGE_DIR=$(abspath $(ECO_TOP_DIR)) \
	SDC=$(abspath $(TOP_SDC)) SRAMS= EXTRA_LEFS=$(abspath $(BANK_LEF)) EXTRA_LIBS=$(abspath $(BANK_LIB)) \
	LIBERTY_DIR=$(abspath $(VIEWS)) EXTRA_VIEWS=$(abspath $(BANK_DIR))/abstract/lsm_bank_%s.lib \
	ECO_DIR=$(abspath $(ECO_TOP_DIR)) ECO_START=$(abspath $(ECO_START)) \
	ECO_CONES=$(abspath $(ECO_TOP_DIR))/cones.tcl ECO_SPARES=$(abspath $(ECO_TOP_DIR))/spares.tcl \
	ECO_PREFIX=$(ECO_PREFIX)

ifeq ($(ECO_MODE),metal)
ECO_EDIT = flow/lsm_top/eco_metal.tcl $(ECO_TOP_DIR)/spares.tcl
ECO_CHECKED = $(ECO_TOP_DIR)/final/metal_check.txt
else ifeq ($(ECO_MODE),functional)
ECO_EDIT = flow/lsm_top/eco_edit.tcl $(ECO_TOP_DIR)/cones.tcl
ECO_CHECKED =
else
$(error ECO_MODE is functional or metal, not $(ECO_MODE))
endif

.PHONY: eco-start eco-cones eco-edit eco-route eco-finish eco-fill eco-timing eco-pictures
eco-start: $(ECO_START_DEF)
eco-cones: $(ECO_TOP_DIR)/cones.tcl
eco-edit: $(ECO_TOP_DIR)/edit/lsm_top.def
eco-route: $(ECO_TOP_DIR)/route/lsm_top.def
eco-finish: $(ECO_TOP_DIR)/final/lsm_top.odb $(ECO_GDS) $(ECO_CHECKED)
eco-fill: $(ECO_FILLED_GDS) $(ECO_FILL)/kept_fill.txt
eco-timing: $(ECO_TOP_DIR)/final/registers_timing.tsv
eco-pictures: $(PICTURES)/$(ECO_DESIGN)_route.png $(PICTURES)/$(ECO_DESIGN)_cells.png

# Start without fill
# The base's Metal1 to Metal5 fill is dropped, so that it neither blocks the
# router nor touches a new wire, and is made again after the ECO. TopMetal1
# and TopMetal2, which the router does not reach, keep the base's fill, which
# is set aside here and put back. The edit reads the routed database, which
# holds no fill, so the base's DEF without its fill must be the DEF that this
# database wrote. The stamp redoes the start when the base's content changes.
ECO_KEPT_LAYERS = TopMetal1 TopMetal2
ECO_REFILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
ECO_KEPT_FILLS = $(ECO_START_DIR)/lsm_top.kept.fills

$(ECO_START_DIR)/base.sha: force
	$(eco_given)
	$(call stamp,$@,$(ECO_BASE_DEF),"$(ECO_KEPT_LAYERS)" "$(ECO_REFILL_LAYERS)")

$(ECO_START_DEF): $(ECO_START_DIR)/base.sha scripts/eco_fill.py
	$(PYTHON) scripts/eco_fill.py split --def $(ECO_BASE_DEF) --keep $(ECO_KEPT_LAYERS) \
	  --drop $(ECO_REFILL_LAYERS) --out $@.new --kept $(ECO_KEPT_FILLS)
	cmp -s $@.new $(TOP_DIR)/final/lsm_top.def \
	  || { echo "eco: $(ECO_BASE_DEF) without fill is not the DEF of $(ECO_START)"; exit 1; }
	mv $@.new $@

# Cones of the changed registers in the reference netlist
$(ECO_TOP_DIR)/cones.tcl: $(ECO_SYNTH)/lsm_top.v scripts/eco_cones.py $(VIEWS_LIST)
	mkdir -p $(@D)/cone
	$(PYTHON) scripts/eco_cones.py --liberty $(ECO_LIBERTY) --netlist $< $(addprefix --register ,$(ECO_REGISTERS)) \
	  --prefix $(ECO_PREFIX) --verilog $(@D)/cone/cone.sv -o $@

# The cones from the island cells alone
$(ECO_TOP_DIR)/cone/cone.v: $(ECO_TOP_DIR)/cones.tcl tools/cone.tcl
	$(call synth_cone,$(ECO_TOP_DIR)/cone/cone.sv,$(SPARE_CELLS),$@)

# A spare for each gate, and the nets of its pins
$(ECO_TOP_DIR)/spares.tcl: scripts/eco_spares.py scripts/eco_layout.py $(ECO_TOP_DIR)/cone/cone.v \
	$(ECO_SYNTH)/lsm_top.v $(ECO_START_DEF)
	$(eco_given)
	$(PYTHON) scripts/eco_spares.py --def $(ECO_START_DEF) --lef $(PLATFORM_LEFS) $(BANK_LEF) \
	  --liberty $(ECO_LIBERTY) --cone $(ECO_TOP_DIR)/cone/cone.v --ports $(ECO_TOP_DIR)/cone/cone.ports \
	  --reference $(ECO_SYNTH)/lsm_top.v --reach $(SPARE_REACH_UM) --prefix $(ECO_PREFIX) \
	  --report $(ECO_TOP_DIR)/spares.rpt -o $@

# Netlist and placement on the routed database
$(ECO_TOP_DIR)/edit/lsm_top.def: $(ECO_EDIT) $(TOP_COMMON) $(ECO_START_DEF)
	$(eco_given)
	mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) -log $(@D)/edit.log $<

# The changed nets alone, every other net held
$(ECO_TOP_DIR)/route/lsm_top.def: flow/lsm_top/eco_route.tcl $(ECO_TOP_DIR)/edit/lsm_top.def $(TOP_COMMON)
	mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) -log $(@D)/route.log $<

$(ECO_TOP_DIR)/final/lsm_top.def: scripts/eco_splice.py $(ECO_TOP_DIR)/route/lsm_top.def $(ECO_TOP_DIR)/edit/lsm_top.def
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_splice.py --start $(ECO_START_DEF) --edited $(ECO_TOP_DIR)/edit/lsm_top.def \
	  --routed $(ECO_TOP_DIR)/route/lsm_top.def --nets $(ECO_TOP_DIR)/edit/lsm_top.nets \
	  --report $(@D)/lsm_top.nets.rpt -o $@

$(ECO_TOP_DIR)/final/lsm_top.odb: flow/lsm_top/eco_finish.tcl $(ECO_TOP_DIR)/final/lsm_top.def $(TOP_COMMON)
	mkdir -p $(@D)
	$(ECO_ENV) $(PNR_RUN) -log $(@D)/finish.log $<

# Every cell as at the start, and the spares taken within reach
$(ECO_TOP_DIR)/final/metal_check.txt: scripts/eco_metal_check.py $(ECO_TOP_DIR)/final/lsm_top.def
	$(PYTHON) scripts/eco_metal_check.py --start $(ECO_START_DEF) --final $(ECO_TOP_DIR)/final/lsm_top.def \
	  --lef $(PLATFORM_LEFS) $(BANK_LEF) --liberty $(ECO_LIBERTY) --reach $(SPARE_REACH_UM) \
	  --report $(@D)/spares_reach.tsv > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Setup and hold at the registers fed by the ECO's cones, at the start and
# after the ECO
ECO_TIMING = $(ECO_ENV) ECO_REGISTERS_FILE=$(abspath $(ECO_TOP_DIR))/edit/lsm_top.registers

$(ECO_TOP_DIR)/final/registers_timing.tsv: flow/lsm_top/eco_timing.tcl $(ECO_TOP_DIR)/final/lsm_top.odb
	$(ECO_TIMING) TIMING_DB=$(abspath $(ECO_START)) TIMING_SPEF=$(abspath $(TOP_DIR))/final/lsm_top.spef \
	  TIMING_REPORT=$(abspath $(@D))/start_registers_timing.tsv $(PNR_RUN) -log $(@D)/start_timing.log $<
	$(ECO_TIMING) TIMING_DB=$(abspath $(ECO_TOP_DIR))/final/lsm_top.odb TIMING_SPEF=$(abspath $(@D))/lsm_top.spef \
	  TIMING_REPORT=$(abspath $@) $(PNR_RUN) -log $(@D)/timing.log $<
	paste $(@D)/start_registers_timing.tsv $@

$(ECO_GDS): $(ECO_TOP_DIR)/final/lsm_top.odb flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_TOP_DIR)/final/lsm_top.def \
	  --lef $(PLATFORM_LEFS) $(abspath $(BANK_LEF)) --gds $(PLATFORM_VIEWS)/gds/sg13g2_stdcell.gds \
	  --partition $(abspath $(BANK_GDS)) \
	  --map $(PLATFORM_VIEWS)/sg13g2.map --out $@

# Fill
# Metal1 to Metal5 are filled again around the ECO's wires with the top's
# settings, and the base's TopMetal1 and TopMetal2 fill is added to the DEF.
# The GDS takes the filled partition and the base's front-end fill, which a
# change in metal cannot touch. fill.py also writes a front-end GDS, which
# stays empty here and is not merged.
$(ECO_FILL)/given.sha: force
	$(eco_given)
	$(call stamp,$@,$(ECO_BASE_FRONTEND) $(ECO_BASE_GDS) $(ECO_BANK_GDS),"$(FILL_FRONTEND)")

$(ECO_FILL)/lsm_top.metal.def: $(ECO_GDS) flow/fill.py flow/lsm_bank/settings.tcl
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/fill.py $(TOP_FILL_ARGS) --gds $(ECO_GDS) --def $(ECO_TOP_DIR)/final/lsm_top.def \
	  --layers $(ECO_REFILL_LAYERS) \
	  --def-out $@ --frontend $(@D)/lsm_top.metal_frontend.gds --report $(@D)/lsm_top.fill.json \
	  > $(@D)/fill.log || { cat $(@D)/fill.log; exit 1; }
	cat $(@D)/fill.log

$(ECO_FILLED_DEF): $(ECO_FILL)/lsm_top.metal.def $(ECO_START_DEF) scripts/eco_fill.py
	$(PYTHON) scripts/eco_fill.py join --def $< --kept $(ECO_KEPT_FILLS) --out $@

$(ECO_FILLED_GDS): $(ECO_FILLED_DEF) $(ECO_FILL)/given.sha flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_FILLED_DEF) \
	  --lef $(PLATFORM_LEFS) $(abspath $(BANK_LEF)) --gds $(PLATFORM_VIEWS)/gds/sg13g2_stdcell.gds \
	  --partition $(abspath $(ECO_BANK_GDS)) \
	  --extra $(ECO_BASE_FRONTEND) --map $(PLATFORM_VIEWS)/sg13g2.map --out $@

# The kept fill, shape for shape as in the base: front-end, TopMetal1 and
# TopMetal2
$(ECO_FILL)/kept_fill.txt: $(ECO_FILLED_GDS) scripts/compare_fill.py
	$(KLAYOUT_PYTHON) scripts/compare_fill.py --base $(ECO_BASE_GDS) --trial $(ECO_FILLED_GDS) \
	  --layers $(FILL_FRONTEND) $(ECO_KEPT_LAYERS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# No fill in an SRAM's keep-out, as fill-check holds the base
.PHONY: eco-fill-check
eco-fill-check: $(ECO_FILLED_GDS)
	$(PYTHON) scripts/check_fill.py $(ECO_FILLED_GDS) --sram $(SRAM_MASTERS) --halo $(SRAM_HALO) \
	  --report $(ECO_FILL)/keepout.txt

$(PICTURES)/$(ECO_DESIGN)_route.png: $(ECO_TOP_DIR)/final/lsm_top.odb flow/image.tcl
	mkdir -p $(@D)
	$(ECO_ENV) DEF=$(abspath $(ECO_TOP_DIR)/final/lsm_top.def) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(ECO_TOP_DIR)/final/image.log flow/image.tcl

$(PICTURES)/$(ECO_DESIGN)_cells.png: $(ECO_TOP_DIR)/final/lsm_top.odb flow/eco_image.tcl
	mkdir -p $(@D)
	$(ECO_ENV) DEF=$(abspath $(ECO_TOP_DIR)/final/lsm_top.def) NETS=$(abspath $(ECO_TOP_DIR)/edit/lsm_top.nets) \
	  CELLS=$(abspath $(ECO_TOP_DIR)/edit/lsm_top.cells) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(ECO_TOP_DIR)/final/image_cells.log flow/eco_image.tcl

# Floorplan and scan targets on the ECO's layout, and its scan chains in the
# order of the start's
ECO_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/lsm_top/settings.tcl --top-pins flow/lsm_top.pins \
	--partition-def $(BANK_DIR)/place/lsm_bank.def --partition-pins flow/lsm_bank.pins

.PHONY: eco-check eco-scan-shift
eco-check: $(ECO_TOP_DIR)/final/lsm_top.odb
	$(eco_given)
	$(ECO_CHECK) --def $(ECO_START_DEF) --chain-order $(ECO_TOP_DIR)/final/start_chains.txt > $(ECO_TOP_DIR)/final/start_check.log
	$(ECO_CHECK) --def $(ECO_TOP_DIR)/final/lsm_top.def --chain-order $(ECO_TOP_DIR)/final/chains.txt
	cmp $(ECO_TOP_DIR)/final/start_chains.txt $(ECO_TOP_DIR)/final/chains.txt
	@echo "eco-check: $$(wc -l < $(ECO_TOP_DIR)/final/chains.txt) chain elements in the start's order"

# Scan shift through every chain of the ECO's final netlist
eco-scan-shift: $(ECO_TOP_DIR)/final/lsm_top.odb
	$(eco_given)
	mkdir -p $(BUILD)/scan
	$(SCAN_SIM) tb/scan/scan_shift_top_tb.sv $(ECO_TOP_DIR)/final/lsm_top.v $(BANK_DIR)/place/lsm_bank.v \
	  $(KIT_MODELS) --top scan_shift_top_tb $(or $(CHAINS),$(call chain_lengths,--settings flow/lsm_top/settings.tcl --def $(ECO_TOP_DIR)/final/lsm_top.def --partition-def $(BANK_DIR)/place/lsm_bank.def,8)) \
	  > $(BUILD)/scan/$(ECO_DESIGN).log 2>&1; tail -10 $(BUILD)/scan/$(ECO_DESIGN).log; grep -qx 'SCAN PASS' $(BUILD)/scan/$(ECO_DESIGN).log

# Four-state run of the ECO's final netlist, with the partition's
.PHONY: eco-xcheck-netlist
eco-xcheck-netlist: $(ECO_TOP_DIR)/final/lsm_top.odb
	$(call run_xcheck,$(ECO_TOP_DIR)/final/lsm_top.v $(SIGNOFF_RUNS)/lsm_bank/layout/final.v,tb/xcheck/xcheck_tb.sv,$(BUILD)/xcheck_$(ECO_DESIGN))
