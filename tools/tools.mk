# Synthesis, place and route, simulation and equivalence tools

SYNTH := gatesyn
# The layout flow adds -threads $(THREADS) itself, and laypnr refuses an option
# given twice, so PNR names the program alone.
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW = $(VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
SRAM_LIBS_SLOW = $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name)_slow_1p08V_125C.lib)

# RTL in dependency order, as the sign-off design files list it
design_files = $(shell jq -r '.files[]' $1)
TOP_RTL = $(call design_files,design.json)
BANK_RTL = $(call design_files,designs/lsm_bank.json)

empty :=
space := $(empty) $(empty)
comma := ,

# Content stamps
# A stamp holds the hashes of a stage's inputs and the words of its command,
# and is rewritten only when they change. Stages depend on stamps rather than
# on the sources, so a stage is redone when content changes and not when a
# date does.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' $3; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

.PHONY: force
force:

# Synthesis
BANK_SYNTH := $(BUILD)/lsm_bank/synth
TOP_SYNTH := $(BUILD)/lsm_top/synth
synth_version = $(shell $(SYNTH) --version)

# The top takes the partition's timing view (BANK_LIB of the layout flow) once
# the layout has made it, and until then the synthesis guesses the times at
# its pins.
bank_view = $(wildcard $(BANK_LIB))

bank_synth_words = -top lsm_bank -sdc $(BANK_SDC_FUNC) -keep_modules lsm_bank_queue_copy \
	-cell_lib $(CELL_LIB_SLOW) -macro_libs '$(SRAM_LIBS_SLOW)' -files '$(BANK_RTL)'
top_synth_words = -top lsm_top -sdc $(TOP_SDC_FUNC) -blackboxes lsm_bank -cell_lib $(CELL_LIB_SLOW) \
	-tie_cells 32 $(if $(bank_view),-macro_libs '$(bank_view)') -files '$(TOP_RTL)'

.PHONY: synth bank-synth top-synth
synth: bank-synth top-synth
bank-synth: $(BANK_SYNTH)/synth.done
top-synth: $(TOP_SYNTH)/synth.done

# The netlist is replaced only when its content changes, so that the layout
# stages after it, which go by dates, are not redone for an equal netlist.
define replace_if_changed
	if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

$(BANK_SYNTH)/inputs.sha: force $(VIEWS_LIST)
	$(call stamp,$@,$(BANK_RTL) $(BANK_SDC_FUNC) $(BANK_BUDGET) tools/synth.tcl $(VIEWS_LIST),"$(synth_version)" "$(bank_synth_words)")

$(BANK_SYNTH)/synth.done: $(BANK_SYNTH)/inputs.sha
	rm -rf $(BANK_SYNTH)/stages
	$(SYNTH) tools/synth.tcl $(bank_synth_words) -threads $(THREADS) -out $(BANK_SYNTH) \
		-netlist $(BANK_SYNTH)/lsm_bank.v.new 2> $(BANK_SYNTH)/synth.log
	$(call replace_if_changed,$(BANK_SYNTH)/lsm_bank.v)
	touch $@

$(BANK_SYNTH)/lsm_bank.v: $(BANK_SYNTH)/synth.done
	@:

$(TOP_SYNTH)/inputs.sha: force $(VIEWS_LIST)
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC_FUNC) $(bank_view) tools/synth.tcl $(VIEWS_LIST),"$(synth_version)" "$(top_synth_words)")

$(TOP_SYNTH)/synth.done: $(TOP_SYNTH)/inputs.sha
	rm -rf $(TOP_SYNTH)/stages
	$(SYNTH) tools/synth.tcl $(top_synth_words) -threads $(THREADS) -out $(TOP_SYNTH) \
		-netlist $(TOP_SYNTH)/lsm_top.v.new 2> $(TOP_SYNTH)/synth.log
	$(call replace_if_changed,$(TOP_SYNTH)/lsm_top.v)
	touch $@

$(TOP_SYNTH)/lsm_top.v: $(TOP_SYNTH)/synth.done
	@:

# Trial of another queue depth, for its cell count only
TRIAL_DEPTH ?=
BANK_TRIAL := $(BUILD)/lsm_bank/trial_depth$(TRIAL_DEPTH)

.PHONY: bank-depth-trial
bank-depth-trial:
	@test -n "$(TRIAL_DEPTH)" || { echo "TRIAL_DEPTH is not set"; exit 1; }
	mkdir -p $(BANK_TRIAL)
	$(SYNTH) tools/synth.tcl $(bank_synth_words) -parameters DEPTH=$(TRIAL_DEPTH) \
		-threads $(THREADS) -out $(BANK_TRIAL) 2> $(BANK_TRIAL)/synth.log
	grep -E '^(cells|registers|area) ' $(BANK_TRIAL)/results.txt

# Equivalence of a partition netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one level below. Scan is held
# off and scan_out is taken off both sides, because the chains exist only in
# the netlist. At DEPTH 6 a queue index of 6 or 7 selects no entry, an x of
# the RTL that synthesis fills in, so an x of the reference may take any value
# (golden_x: dont_care); with free x the check ended undecided. The Liberty
# files are named by their real paths, since the check runs in its own folder
# and refuses a path through a link.
BANK_EQ_NETLIST ?= $(BUILD)/lsm_bank/place/lsm_bank.v
BANK_EQ := $(BUILD)/lsm_bank/eqcheck
EQCHECK_WALL_S ?= 3600

.PHONY: bank-equivalence
bank-equivalence: $(BANK_EQ)/passed

$(BANK_EQ)/inputs.sha: force $(BANK_SYNTH)/synth.done $(BANK_EQ_NETLIST)
	$(call stamp,$@,$(BANK_RTL) $(BANK_EQ_NETLIST) $(BANK_SYNTH)/lsm_bank.v tools/drop_ports.py $(VIEWS_LIST),"$(shell $(EQCHECK) --version)" "$(EQCHECK_WALL_S)")

$(BANK_EQ)/passed: $(BANK_EQ)/inputs.sha
	rm -rf $(BANK_EQ)/inputs $(BANK_EQ)/report.json $@
	mkdir -p $(BANK_EQ)/inputs
	$(SYNTH) ref --top lsm_bank --lib $(CELL_LIB_SLOW) $(addprefix --lib ,$(SRAM_LIBS_SLOW)) \
		--remove-port scan_out --findings $(BANK_EQ)/inputs/ref.findings \
		-o $(BANK_EQ)/inputs/ref.v $(BANK_RTL) 2> $(BANK_EQ)/ref.log
	python3 tools/drop_ports.py lsm_bank scan_out < $(BANK_EQ_NETLIST) > $(BANK_EQ)/inputs/net.v
	cp -r $(BANK_SYNTH)/stages $(BANK_EQ)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lsm_bank'"; \
	  echo "verilog_design2_top: 'lsm_bank'"; \
	  echo "liberty_files: [$$(realpath $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) | paste -sd, - | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	} > $(BANK_EQ)/job.yaml
	cd "$$(realpath $(BANK_EQ))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -n 3 eqcheck.log; exit $$status
	touch $@

# Scan shift through every chain
# Sign-off shifts the final netlists, which carry the buffers of the clock
# tree, repair and ECO stages, and CI the placed ones (SCAN_STAGE=place). The
# expected chain lengths are traced from the same stage's DEFs, and the
# netlists run with the kit's cell and SRAM models.
SCAN_STAGE ?= final
KIT_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach name,$(SRAM_NAMES),$(KIT_LIBS)/sg13g2_sram/verilog/$(name).v)
chain_lengths = $(shell $(PYTHON) scripts/check_floorplan.py --chains-only $1 | sed -n 's/.*chain \([0-9]*\): scan_in.* \([0-9]*\) flops/+chain\1=\2/p' | tail -$2)
SCAN_SIM = $(SIM) sim -DFUNCTIONAL -nospecify -Itb/scan --threads 4 --build-threads 4
SCAN_BANK = $(BUILD)/lsm_bank/$(SCAN_STAGE)/lsm_bank
SCAN_TOP = $(BUILD)/lsm_top/$(SCAN_STAGE)/lsm_top

.PHONY: bank-scan-shift top-scan-shift
bank-scan-shift: $(SCAN_BANK).odb
	mkdir -p $(BUILD)/scan
	@echo "scan shift of $(SCAN_BANK).v"
	$(SCAN_SIM) tb/scan/scan_shift_bank_tb.sv $(SCAN_BANK).v $(KIT_MODELS) \
	  --top scan_shift_bank_tb $(or $(CHAINS),$(call chain_lengths,--settings flow/lsm_bank/settings.tcl --def $(SCAN_BANK).def,4)) \
	  > $(BUILD)/scan/bank.log 2>&1; tail -6 $(BUILD)/scan/bank.log; grep -qx 'SCAN PASS' $(BUILD)/scan/bank.log

top-scan-shift: $(SCAN_TOP).odb $(SCAN_BANK).odb
	mkdir -p $(BUILD)/scan
	@echo "scan shift of $(SCAN_TOP).v with $(SCAN_BANK).v"
	$(SCAN_SIM) tb/scan/scan_shift_top_tb.sv $(SCAN_TOP).v $(SCAN_BANK).v \
	  $(KIT_MODELS) --top scan_shift_top_tb $(or $(CHAINS),$(call chain_lengths,--settings flow/lsm_top/settings.tcl --def $(SCAN_TOP).def --partition-def $(SCAN_BANK).def,8)) \
	  > $(BUILD)/scan/top.log 2>&1; tail -10 $(BUILD)/scan/top.log; grep -qx 'SCAN PASS' $(BUILD)/scan/top.log

# Four-state run of the RTL: no control output unknown after reset
# run_xcheck takes the RTL files, the bench and the output folder, so that the
# ECO's patched copy runs the same way.
define run_xcheck
	mkdir -p $3
	$(SIM) sim -DFUNCTIONAL --threads 4 --build-threads 4 $1 $2 $(KIT_MODELS) \
	  --top xcheck_tb $(XCHECK_ARGS) > $3/run.log 2>&1; tail -3 $3/run.log; \
	  grep -qx 'XCHECK PASS' $3/run.log
endef

.PHONY: xcheck
xcheck:
	$(call run_xcheck,$(TOP_RTL),tb/xcheck/xcheck_tb.sv,$(BUILD)/xcheck)

# Synthesis of an ECO's patched RTL
# The same words as the top's synthesis, on the patched copy that eco-source
# makes under $(BUILD)/eco/src. The netlist is the ECO's reference netlist,
# from which the layout's ECO stage takes the changed cones.
ECO_SYNTH := $(BUILD)/eco/synth
ECO_TOP_RTL = $(call design_files,eco/design.json)
eco_synth_words = -top lsm_top -sdc $(TOP_SDC_FUNC) -blackboxes lsm_bank -cell_lib $(CELL_LIB_SLOW) \
	-tie_cells 32 $(if $(bank_view),-macro_libs '$(bank_view)') -files '$(ECO_TOP_RTL)'

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.done

$(ECO_SYNTH)/inputs.sha: force $(VIEWS_LIST) $(BUILD)/eco/src/.patched
	$(call stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC_FUNC) $(bank_view) tools/synth.tcl $(VIEWS_LIST),"$(synth_version)" "$(eco_synth_words)")

$(ECO_SYNTH)/synth.done: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	$(SYNTH) tools/synth.tcl $(eco_synth_words) -threads $(THREADS) -out $(ECO_SYNTH) \
		-netlist $(ECO_SYNTH)/lsm_top.v.new 2> $(ECO_SYNTH)/synth.log
	$(call replace_if_changed,$(ECO_SYNTH)/lsm_top.v)
	touch $@

$(ECO_SYNTH)/lsm_top.v: $(ECO_SYNTH)/synth.done
	@:

# Cone of a metal-only ECO from the island cells
# synth_cone takes the cone's module, the cells allowed and the netlist, and
# writes its log beside the netlist.
define synth_cone
	$(SYNTH) tools/cone.tcl -cell_lib $(CELL_LIB_SLOW) -cells '$2' -files $1 -netlist $3 \
	  -threads $(THREADS) > $(basename $3).log 2>&1 || { tail -20 $(basename $3).log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(basename $3).log
endef
