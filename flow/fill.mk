# Fill of both levels, after the final route and GDS (flow/fill.py)
#
# Each level's fill lies in its own top cell: the metal fill as the FILLS of
# its DEF under $(BUILD)/lsm_X/fill, and the front-end fill in that folder's
# lsm_X.frontend.gds. The filled GDS is merged again from the filled DEF and
# the front-end fill. The top fills TopMetal2 over the whole die and every
# other layer outside the partitions, and merges the filled partition.

FILL_KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
# The SRAM halo of the partition's floorplan
SRAM_HALO = $(shell sed -n 's/^set sram_halo //p' flow/lsm_bank/settings.tcl)
# Cell rows of the kit's cells: 3.78 um high, with 0.44 um rails on the row
# edges (the cells' LEF)
FILL_ARGS = --lef $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef --rules $(FILL_KIT_RULES) \
	--sram-halo $(SRAM_HALO) --row 3.78 --rail 0.44 --tile 100
FILL_FRONTEND = Activ GatPoly
FILL_METALS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
BANK_FILL = $(BANK_DIR)/fill
TOP_FILL = $(TOP_DIR)/fill
BANK_FILLED_GDS = $(BANK_FILL)/lsm_bank.gds
TOP_FILLED_GDS = $(TOP_FILL)/lsm_top.gds
# The top's settings, which the metal-only ECO fills again with
TOP_FILL_ARGS = $(FILL_ARGS) --sram $(SRAM_MASTERS) --partition lsm_bank --partition-layers $(FILL_FRONTEND) $(FILL_METALS)

.PHONY: fill bank-fill top-fill
fill: bank-fill top-fill
bank-fill: $(BANK_FILLED_GDS) $(BANK_FILL)/lsm_bank.density.json
top-fill: $(TOP_FILLED_GDS) $(TOP_FILL)/lsm_top.density.json

# The partition fills what it owns: Metal1 to Metal5, TopMetal1, and the
# front-end layers where a rule needs them
bank_fill = $(KLAYOUT_PYTHON) flow/fill.py $(FILL_ARGS) --gds $(BANK_GDS) --def $(BANK_DIR)/final/lsm_bank.def \
	--sram $(SRAM_MASTERS) --layers $(FILL_FRONTEND) $(FILL_METALS) \
	--def-out $1/lsm_bank.def --frontend $1/lsm_bank.frontend.gds --report $1/lsm_bank.fill.json > $1/fill.log

$(BANK_FILL)/lsm_bank.def: $(BANK_GDS) flow/fill.py flow/lsm_bank/settings.tcl
	@mkdir -p $(@D)
	$(call bank_fill,$(BANK_FILL))

# The stage repeats exactly: the partition's fill made again in a folder of
# its own has the same hash
.PHONY: fill-repeat
fill-repeat: $(BANK_FILL)/lsm_bank.def
	rm -rf $(BANK_FILL)/repeat
	mkdir -p $(BANK_FILL)/repeat
	$(call bank_fill,$(BANK_FILL)/repeat)
	cd $(BANK_FILL) && sha256sum lsm_bank.def lsm_bank.frontend.gds
	cmp $(BANK_FILL)/lsm_bank.def $(BANK_FILL)/repeat/lsm_bank.def
	cmp $(BANK_FILL)/lsm_bank.frontend.gds $(BANK_FILL)/repeat/lsm_bank.frontend.gds
	@echo "fill-repeat: the partition's fill is the same twice"

$(BANK_FILLED_GDS): $(BANK_FILL)/lsm_bank.def flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BANK_FILL)/lsm_bank.def \
	  --lef $(BANK_GDS_LEFS) --gds $(BANK_GDS_INPUTS) --map $(PLATFORM_VIEWS)/sg13g2.map \
	  --extra $(BANK_FILL)/lsm_bank.frontend.gds --out $@

# The top fills TopMetal2 over the whole die, and the rest outside the
# partitions, whose outlines it keeps back from by half the filler spacing
$(TOP_FILL)/lsm_top.def: $(TOP_GDS) flow/fill.py flow/lsm_bank/settings.tcl
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/fill.py $(TOP_FILL_ARGS) --gds $(TOP_GDS) --def $(TOP_DIR)/final/lsm_top.def \
	  --layers $(FILL_FRONTEND) $(FILL_METALS) TopMetal2 \
	  --def-out $@ --frontend $(TOP_FILL)/lsm_top.frontend.gds --report $(TOP_FILL)/lsm_top.fill.json \
	  > $(TOP_FILL)/fill.log

$(TOP_FILLED_GDS): $(TOP_FILL)/lsm_top.def $(BANK_FILLED_GDS) flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(TOP_FILL)/lsm_top.def \
	  --lef $(PLATFORM_LEFS) $(abspath $(BANK_LEF)) --gds $(PLATFORM_VIEWS)/gds/sg13g2_stdcell.gds \
	  --partition $(abspath $(BANK_FILLED_GDS)) \
	  --extra $(TOP_FILL)/lsm_top.frontend.gds --map $(PLATFORM_VIEWS)/sg13g2.map --out $@

# Density of every layer of the density rules, before and after fill
$(BANK_FILL)/lsm_bank.density.json: $(BANK_FILLED_GDS) flow/density.py
	$(KLAYOUT_PYTHON) flow/density.py --jobs $(THREADS) $(BANK_GDS) --json $(BANK_FILL)/lsm_bank.before.json > $(BANK_FILL)/density.log
	$(KLAYOUT_PYTHON) flow/density.py --jobs $(THREADS) $(BANK_FILLED_GDS) --json $@ >> $(BANK_FILL)/density.log

$(TOP_FILL)/lsm_top.density.json: $(TOP_FILLED_GDS) flow/density.py
	$(KLAYOUT_PYTHON) flow/density.py --jobs $(THREADS) $(TOP_GDS) --json $(TOP_FILL)/lsm_top.before.json > $(TOP_FILL)/density.log
	$(KLAYOUT_PYTHON) flow/density.py --jobs $(THREADS) $(TOP_FILLED_GDS) --json $@ >> $(TOP_FILL)/density.log

# No fill in an SRAM's footprint or halo, on the partition and on the merged
# top, whose SRAMs lie in the four partitions
.PHONY: fill-check
fill-check: $(BANK_FILLED_GDS) $(TOP_FILLED_GDS)
	$(PYTHON) scripts/check_fill.py $(BANK_FILLED_GDS) --sram $(SRAM_MASTERS) --halo $(SRAM_HALO) \
	  --report $(BANK_FILL)/keepout.txt
	$(PYTHON) scripts/check_fill.py $(TOP_FILLED_GDS) --sram $(SRAM_MASTERS) --halo $(SRAM_HALO) \
	  --report $(TOP_FILL)/keepout.txt

# Density along the top's die edges and the distance that a chip's fill keeps
# from them, as the tables of the integration notes
.PHONY: edge-density
edge-density: $(TOP_FILLED_GDS) scripts/edge_density.py
	$(KLAYOUT_PYTHON) scripts/edge_density.py $(TOP_FILLED_GDS) --rules $(FILL_KIT_RULES) \
	  --json $(TOP_FILL)/edge_density.json > $(TOP_FILL)/edge_density.rst

# Crops of the filled layouts: the corner of an SRAM with its keep-out in the
# partition, where Metal5 fill runs over the SRAM and Metal1 and Metal4 fill
# stop at the halo, and the spine's edge at the top with its TopMetal2 fill
.PHONY: fill-pictures
fill-pictures: $(PICTURES)/lsm_bank_fill.png $(PICTURES)/lsm_top_fill.png

$(PICTURES)/lsm_bank_fill.png: $(BANK_FILLED_GDS) flow/fill_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/fill_picture.py $< --box 1035 505 1095 545 \
	  --layers Metal1 Metal4 Metal5 --out $@

$(PICTURES)/lsm_top_fill.png: $(TOP_FILLED_GDS) flow/fill_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/fill_picture.py $< --box 1540 760 1700 850 \
	  --layers Metal3 TopMetal2 --out $@
