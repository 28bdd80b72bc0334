# Layout stages of lsm_bank and lsm_top

OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES ?= runs
DOC_PICTURE ?= doc/lsm_top_small.png

FLOW_DIR := $(CURDIR)/flow
PNR_RUN = $(if $(PNR),$(PNR) -threads $(THREADS) -no_splash -exit,$(error PNR is not set: tools/tools.mk gives the place and route command))
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# Views for the GDS merge: the flow platform's where it has them, else the kit's
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_view = $(firstword $(wildcard $(PLATFORM_VIEWS)/$2/$1.$2) $(KIT_SRAM_VIEWS)/$2/$1.$2)

# lsm_bank

BANK_DIR = $(BUILD)/lsm_bank
BANK_NETLIST ?= $(BANK_DIR)/synth/lsm_bank.v
BANK_SDC ?= constraints/lsm_bank.func.sdc
BANK_LEF = $(BANK_DIR)/abstract/lsm_bank.lef
# The top reads the routed partition's slow view. The placement's stand-in
# (abstract/lsm_bank.lib) has ideal clocks.
BANK_LIB ?= $(BANK_DIR)/abstract/lsm_bank_slow.lib
BANK_COMMON = flow/common.tcl flow/scan.tcl flow/spares.tcl flow/lsm_bank/settings.tcl $(VIEWS_LIST)
BANK_GDS = $(BANK_DIR)/final/lsm_bank.gds
BANK_VIEW_CORNERS = slow typ fast
BANK_VIEW_SDC = $(BANK_DIR)/abstract/lsm_bank.views.sdc
PLATFORM_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef
BANK_GDS_LEFS = $(PLATFORM_LEFS) $(foreach sram,$(SRAM_MASTERS),$(call sram_view,$(sram),lef))
BANK_GDS_INPUTS = $(PLATFORM_VIEWS)/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(SRAM_MASTERS),$(call sram_view,$(sram),gds))

BANK_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=lsm_bank STAGE_DIR=$(abspath $(BANK_DIR)) \
	NETLIST=$(abspath $(BANK_NETLIST)) SDC=$(abspath $(BANK_SDC)) \
	SRAMS="$(SRAM_MASTERS)" EXTRA_LEFS= EXTRA_LIBS= LIBERTY_DIR=$(abspath $(VIEWS))

BANK_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/lsm_bank/settings.tcl \
	--pins flow/lsm_bank.pins --def $(BANK_DIR)/place/lsm_bank.def

.PHONY: bank-floorplan bank-pdn bank-place bank-check bank-cts bank-route bank-finish bank-views
bank-floorplan: $(BANK_DIR)/floorplan/lsm_bank.odb
bank-pdn: $(BANK_DIR)/pdn/lsm_bank.odb
bank-place: $(BANK_DIR)/place/lsm_bank.odb $(PICTURES)/lsm_bank_place.png
bank-cts: $(BANK_DIR)/cts/lsm_bank.odb
bank-route: $(BANK_DIR)/route/lsm_bank.odb
bank-finish: $(BANK_DIR)/final/lsm_bank.odb $(BANK_GDS) $(PICTURES)/lsm_bank_route.png
bank-views: $(addprefix $(BANK_DIR)/abstract/lsm_bank_,$(addsuffix .lib,$(BANK_VIEW_CORNERS)))
bank-check: $(BANK_DIR)/place/lsm_bank.odb
	$(BANK_CHECK)
	$(call check_spares,lsm_bank,place)

# Scan chains of the routed partition, traced again after the clock tree,
# repair and ECO stages have put buffers on them
.PHONY: bank-chains
bank-chains: $(BANK_DIR)/final/lsm_bank.odb
	$(PYTHON) scripts/check_floorplan.py --chains-only --settings flow/lsm_bank/settings.tcl \
	  --def $(BANK_DIR)/final/lsm_bank.def

# Spare islands and REVISION tie pairs of a level's placed or final DEF
SPARE_LEFS = --lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_MASTERS),--lef $(call sram_view,$(sram),lef))
TIE_ARGUMENTS = --ties 'u_reg_port.g_revision[{bit}].u_revision_bit.{cell}' \
	--registers 'u_reg_port.reg_rdata[[]{bit}[]]*'
check_spares = $(PYTHON) scripts/check_spares.py --settings flow/$1/settings.tcl --def $(BUILD)/$1/$2/$1.def \
	$(SPARE_LEFS) $(if $(filter lsm_top,$1),--lef $(BANK_LEF) $(TIE_ARGUMENTS))

.PHONY: bank-spares
bank-spares: $(BANK_DIR)/final/lsm_bank.odb
	$(call check_spares,lsm_bank,final)

$(BANK_DIR)/floorplan/lsm_bank.odb: flow/lsm_bank/floorplan.tcl flow/lsm_bank.pins $(BANK_COMMON) $(BANK_NETLIST) $(BANK_SDC)
	mkdir -p $(@D)
	$(BANK_ENV) $(PNR_RUN) -log $(@D)/floorplan.log $<

$(BANK_DIR)/pdn/lsm_bank.odb: flow/lsm_bank/pdn.tcl $(BANK_DIR)/floorplan/lsm_bank.odb $(BANK_COMMON)
	mkdir -p $(@D)
	$(BANK_ENV) $(PNR_RUN) -log $(@D)/pdn.log $<

$(BANK_DIR)/place/lsm_bank.odb: flow/lsm_bank/place.tcl $(BANK_DIR)/pdn/lsm_bank.odb $(BANK_COMMON)
	mkdir -p $(@D) $(BANK_DIR)/abstract
	$(BANK_ENV) $(PNR_RUN) -log $(@D)/place.log $<

$(BANK_DIR)/cts/lsm_bank.odb: flow/lsm_bank/cts.tcl $(BANK_DIR)/place/lsm_bank.odb $(BANK_COMMON)
	mkdir -p $(@D)
	$(BANK_ENV) $(PNR_RUN) -log $(@D)/cts.log $<

$(BANK_DIR)/route/lsm_bank.odb: flow/lsm_bank/route.tcl $(BANK_DIR)/cts/lsm_bank.odb $(BANK_COMMON)
	mkdir -p $(@D)
	$(BANK_ENV) $(PNR_RUN) -log $(@D)/route.log $<

$(BANK_DIR)/final/lsm_bank.odb: flow/lsm_bank/finish.tcl $(BANK_DIR)/route/lsm_bank.odb $(BANK_COMMON)
	mkdir -p $(@D)
	$(BANK_ENV) $(PNR_RUN) -log $(@D)/finish.log $<

# The GDS is merged from the final DEF and the cells' and SRAMs' own GDS.
$(BANK_GDS): $(BANK_DIR)/final/lsm_bank.odb flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(BANK_DIR)/final/lsm_bank.def \
	  --lef $(BANK_GDS_LEFS) --gds $(BANK_GDS_INPUTS) --map $(PLATFORM_VIEWS)/sg13g2.map --out $@

$(PICTURES)/lsm_bank_route.png: $(BANK_DIR)/final/lsm_bank.odb flow/image.tcl
	mkdir -p $(@D)
	$(BANK_ENV) DEF=$(abspath $(BANK_DIR)/final/lsm_bank.def) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(BANK_DIR)/final/image.log flow/image.tcl

# Partition views from the final layout, one session a corner
# The views' SDC leaves out the driving cells, which name the slow library
# and would be counted into every arc of every corner.
$(BANK_VIEW_SDC): $(BANK_SDC) $(BANK_BUDGET)
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints|' $< > $@

$(BANK_DIR)/abstract/lsm_bank_%.lib: flow/lsm_bank/views.tcl $(BANK_DIR)/final/lsm_bank.odb $(BANK_COMMON) $(BANK_VIEW_SDC)
	mkdir -p $(@D)
	$(BANK_ENV) VIEW_CORNER=$* VIEW_SDC=$(abspath $(BANK_VIEW_SDC)) \
	  $(PNR_RUN) -log $(BANK_DIR)/abstract/views_$*.log $<

$(BANK_LEF): $(BANK_DIR)/abstract/lsm_bank_slow.lib

$(PICTURES)/lsm_bank_place.png: $(BANK_DIR)/place/lsm_bank.odb flow/image.tcl
	mkdir -p $(@D)
	$(BANK_ENV) DEF=$(abspath $(BANK_DIR)/place/lsm_bank.def) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(BANK_DIR)/place/image.log flow/image.tcl

# lsm_top

TOP_DIR = $(BUILD)/lsm_top
TOP_NETLIST ?= $(TOP_DIR)/synth/lsm_top.v
TOP_SDC ?= constraints/lsm_top.func.sdc
TOP_COMMON = flow/common.tcl flow/scan.tcl flow/spares.tcl flow/lsm_top/settings.tcl $(VIEWS_LIST)

TOP_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=lsm_top STAGE_DIR=$(abspath $(TOP_DIR)) \
	NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
	SRAMS= EXTRA_LEFS=$(abspath $(BANK_LEF)) EXTRA_LIBS=$(abspath $(BANK_LIB)) LIBERTY_DIR=$(abspath $(VIEWS)) \
	EXTRA_VIEWS=$(abspath $(BANK_DIR))/abstract/lsm_bank_%s.lib
TOP_VIEWS = $(addprefix $(BANK_DIR)/abstract/lsm_bank_,$(addsuffix .lib,$(BANK_VIEW_CORNERS)))
TOP_GDS = $(TOP_DIR)/final/lsm_top.gds

TOP_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/lsm_top/settings.tcl \
	--top-pins flow/lsm_top.pins --def $(TOP_DIR)/place/lsm_top.def --partition-def $(BANK_DIR)/place/lsm_bank.def --partition-pins flow/lsm_bank.pins

.PHONY: top-floorplan top-pdn top-place top-check top-cts top-route top-finish
top-floorplan: $(TOP_DIR)/floorplan/lsm_top.odb
top-pdn: $(TOP_DIR)/pdn/lsm_top.odb
top-place: $(TOP_DIR)/place/lsm_top.odb $(PICTURES)/lsm_top_place.png
top-cts: $(TOP_DIR)/cts/lsm_top.odb
top-route: $(TOP_DIR)/route/lsm_top.odb
top-finish: $(TOP_DIR)/final/lsm_top.odb $(TOP_GDS) $(PICTURES)/lsm_top_route.png $(DOC_PICTURE)
top-check: $(TOP_DIR)/place/lsm_top.odb
	$(TOP_CHECK)
	$(call check_spares,lsm_top,place)

# Scan chains of the routed top through the routed partitions
.PHONY: top-chains
top-chains: $(TOP_DIR)/final/lsm_top.odb $(BANK_DIR)/final/lsm_bank.odb
	$(PYTHON) scripts/check_floorplan.py --chains-only --settings flow/lsm_top/settings.tcl \
	  --def $(TOP_DIR)/final/lsm_top.def --partition-def $(BANK_DIR)/final/lsm_bank.def

.PHONY: top-spares
top-spares: $(TOP_DIR)/final/lsm_top.odb
	$(call check_spares,lsm_top,final)

$(TOP_DIR)/floorplan/lsm_top.odb: flow/lsm_top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(BANK_LEF) $(BANK_LIB)
	mkdir -p $(@D)
	$(TOP_ENV) $(PNR_RUN) -log $(@D)/floorplan.log $<

$(TOP_DIR)/pdn/lsm_top.odb: flow/lsm_top/pdn.tcl $(TOP_DIR)/floorplan/lsm_top.odb $(TOP_COMMON)
	mkdir -p $(@D)
	$(TOP_ENV) $(PNR_RUN) -log $(@D)/pdn.log $<

$(TOP_DIR)/place/lsm_top.odb: flow/lsm_top/place.tcl $(TOP_DIR)/pdn/lsm_top.odb $(TOP_COMMON)
	mkdir -p $(@D)
	$(TOP_ENV) $(PNR_RUN) -log $(@D)/place.log $<

$(TOP_DIR)/cts/lsm_top.odb: flow/lsm_top/cts.tcl $(TOP_DIR)/place/lsm_top.odb $(TOP_COMMON) $(TOP_VIEWS)
	mkdir -p $(@D)
	$(TOP_ENV) $(PNR_RUN) -log $(@D)/cts.log $<

$(TOP_DIR)/route/lsm_top.odb: flow/lsm_top/route.tcl $(TOP_DIR)/cts/lsm_top.odb $(TOP_COMMON) $(TOP_VIEWS)
	mkdir -p $(@D)
	$(TOP_ENV) $(PNR_RUN) -log $(@D)/route.log $<

$(TOP_DIR)/final/lsm_top.odb: flow/lsm_top/finish.tcl $(TOP_DIR)/route/lsm_top.odb $(TOP_COMMON) $(TOP_VIEWS)
	mkdir -p $(@D)
	$(TOP_ENV) $(PNR_RUN) -log $(@D)/finish.log $<

# The partitions come into the top's GDS as their own finished layout, in
# place of the abstract that the DEF names.
$(TOP_GDS): $(TOP_DIR)/final/lsm_top.odb $(BANK_GDS) flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(TOP_DIR)/final/lsm_top.def \
	  --lef $(PLATFORM_LEFS) $(abspath $(BANK_LEF)) --gds $(PLATFORM_VIEWS)/gds/sg13g2_stdcell.gds \
	  --partition $(abspath $(BANK_GDS)) \
	  --map $(PLATFORM_VIEWS)/sg13g2.map --out $@

$(PICTURES)/lsm_top_route.png: $(TOP_DIR)/final/lsm_top.odb flow/image.tcl
	mkdir -p $(@D)
	$(TOP_ENV) DEF=$(abspath $(TOP_DIR)/final/lsm_top.def) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(TOP_DIR)/final/image.log flow/image.tcl

$(PICTURES)/lsm_top_place.png: $(TOP_DIR)/place/lsm_top.odb flow/image.tcl
	mkdir -p $(@D)
	$(TOP_ENV) DEF=$(abspath $(TOP_DIR)/place/lsm_top.def) IMAGE=$(abspath $@) IMAGE_WIDTH=1000 \
	  $(IMAGE_RUN) -gui -log $(TOP_DIR)/place/image.log flow/image.tcl

# Small picture of the top for the README
.PHONY: top-picture
top-picture: $(DOC_PICTURE)

$(DOC_PICTURE): $(TOP_DIR)/final/lsm_top.odb flow/image.tcl
	$(TOP_ENV) DEF=$(abspath $(TOP_DIR)/final/lsm_top.def) IMAGE=$(abspath $@) IMAGE_WIDTH=500 \
	  $(IMAGE_RUN) -gui -log $(TOP_DIR)/final/image_small.log flow/image.tcl
