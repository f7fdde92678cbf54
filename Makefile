DESIGN_JSON ?= design.json
NTAPS ?=
THREADS ?= 4

TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FLOW := constraints/flow.sdc

VARIANT := $(if $(NTAPS),/ntaps$(NTAPS))
SYNTH_DIR := build/synth$(VARIANT)
FLOW_DIR := build/flow$(VARIANT)
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
include checks.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place timing ci ci-flow equivalence size check-floorplan check-floorplan-bad picture clean-flow FORCE
all: place

# STAGE HASHES
# A stage is redone only when the content of its inputs changes. Its hash file is rewritten
# only then, so make sees a new date exactly when the content moved.
# $(1): hash file, $(2): input files, $(3): settings words
define stamp
mkdir -p $(dir $(1)); { sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(call stamp,$@,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(SDC_FUNC),$(TOP) $(NTAPS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "$(SYNTH_TOOL): $(TOP) $(if $(NTAPS),NTAPS=$(NTAPS),default NTAPS)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(call synthesize,$(SYNTH_DIR))
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/query.tcl flow/checks.tcl $(SDC_FUNC) $(SDC_FLOW) tools/tools.mk tools/layout_hook.tcl
STAGES := 01_floorplan 02_scan_swap 03_pins 04_grid 05_global_place 06_scan_stitch 07_detail_place
SCRIPT_01_floorplan := flow/floorplan.tcl
SCRIPT_02_scan_swap := flow/scan_swap.tcl
SCRIPT_03_pins := flow/pins.tcl
SCRIPT_04_grid := flow/grid.tcl
SCRIPT_05_global_place := flow/global_place.tcl
SCRIPT_06_scan_stitch := flow/scan_stitch.tcl
SCRIPT_07_detail_place := flow/detail_place.tcl
INPUT_01_floorplan := $(NETLIST)
INPUT_02_scan_swap := $(FLOW_DIR)/01_floorplan.odb
INPUT_03_pins := $(FLOW_DIR)/02_scan_swap.odb
INPUT_04_grid := $(FLOW_DIR)/03_pins.odb
INPUT_05_global_place := $(FLOW_DIR)/04_grid.odb
INPUT_06_scan_stitch := $(FLOW_DIR)/05_global_place.odb
INPUT_07_detail_place := $(FLOW_DIR)/06_scan_stitch.odb

# Stages whose layout is read by other tools also write DEF.
DEF_STAGES := 01_floorplan 04_grid 07_detail_place
FLOW_ENV = FLOW_NETLIST=$(NETLIST) FLOW_TOP=$(TOP) FLOW_SDC=$(SDC_FLOW) FLOW_REPORTS=$(FLOW_DIR)/reports FLOW_OVERRIDE=$(FLOW_OVERRIDE)

define layout_stage
$(FLOW_DIR)/$(1).sha: $(INPUT_$(1)) FORCE
	@$$(call stamp,$$@,$(INPUT_$(1)) $(SCRIPT_$(1)) $(FLOW_COMMON),$(FLOW_OVERRIDE))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@echo "$(LAYOUT_TOOL): $(1)"
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@$(FLOW_ENV) FLOW_IN=$(INPUT_$(1)) FLOW_OUT=$$@ FLOW_DEF=$(if $(filter $(1),$(DEF_STAGES)),$(FLOW_DIR)/$(1).def) \
		$$(call run_layout,$(SCRIPT_$(1)),$(FLOW_DIR)/logs/$(1).log,$(CHECKS_$(1)))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(FLOW_DIR)/04_grid.odb
place: $(FLOW_DIR)/07_detail_place.odb

# TIMING BY MODE
# The placed design against each sign-off mode, with ideal clocks and placement parasitics.
timing: $(FLOW_DIR)/07_detail_place.odb
	@$(foreach sdc,$(SDC_FUNC) $(SDC_SHIFT),$(FLOW_ENV) FLOW_SDC=$(sdc) FLOW_IN=$< \
		$(call run_layout,flow/report_timing.tcl,$(FLOW_DIR)/logs/timing_$(basename $(notdir $(sdc))).log,$(CHECKS_PLACED)) &&) true
	@for mode in func shift; do echo "$$mode: $$(tr '\n' ' ' < $(FLOW_DIR)/reports/$${mode}_slack.txt)"; done

# SIZE
# Prints the core outline for the starting utilization, to be typed into the flow settings.
size: $(NETLIST)
	@$(FLOW_ENV) FLOW_IN=$(NETLIST) $(call run_layout,flow/size.tcl,$(SYNTH_DIR)/size.log,$(CHECKS_EARLY))
	@grep -A4 -e "^CELLS" -e "^CORE" $(SYNTH_DIR)/size.log

# CHECKS
CHECK_ENV = CHECK_DEF=$(FLOW_DIR)/07_detail_place.def CHECK_REPORT=$(FLOW_DIR)/reports/floorplan_check.txt

check-floorplan: $(FLOW_DIR)/07_detail_place.odb
	@$(CHECK_ENV) FLOW_OVERRIDE=$(FLOW_OVERRIDE) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan.log 2>&1 || { cat $(FLOW_DIR)/reports/floorplan_check.txt; exit 1; }
	@cat $(FLOW_DIR)/reports/floorplan_check.txt

# The check must reject a layout that breaks its settings: here the settings ask for 60 um halos.
check-floorplan-bad: $(FLOW_DIR)/07_detail_place.odb
	@echo "set macro_halo 60.0" > $(FLOW_DIR)/bad_settings.tcl
	@if $(CHECK_ENV) FLOW_OVERRIDE=$(FLOW_DIR)/bad_settings.tcl openroad -exit -no_splash -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a layout that breaks its settings"; exit 1; \
	else grep FAIL $(FLOW_DIR)/reports/floorplan_check.txt | head -5; echo "floorplan check rejected the bad settings, as it must"; fi

# PICTURE
picture: $(FLOW_DIR)/07_detail_place.odb
	@PICTURE_DEF=$(FLOW_DIR)/07_detail_place.def PICTURE_PNG=$(FLOW_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/layout.png"

# CONTINUOUS INTEGRATION
ci-flow: place check-floorplan check-floorplan-bad

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. Functional mode is compared, in which
# the RTL ties the scan outputs low, so the copy of the netlist loses them as ports.
EQ_DIR := $(shell mkdir -p build && realpath build)/flow$(VARIANT)/equivalence
equivalence: $(FLOW_DIR)/07_detail_place.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	@sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[8:0\] scan_out;/ wire [8:0] scan_out;/' $(FLOW_DIR)/07_detail_place.v > $(EQ_DIR)/inputs/netlist.v
	@if grep -q "output.*scan_out" $(EQ_DIR)/inputs/netlist.v; then echo "scan_out is still a port of the netlist copy"; exit 1; fi
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages
	@$(call equivalence_reference,$(EQ_DIR))
	@$(call equivalence_job,$(EQ_DIR)/job.yaml)
	@$(call equivalence_check,$(EQ_DIR))

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
