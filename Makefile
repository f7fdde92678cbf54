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
include modelcheck.mk
include density.mk
include eco.mk
include grade.mk
include rev.mk
include adapt.mk
include lp.mk
include t16.mk
include compare.mk
include spares.mk
include masks.mk
include mutants.mk
include saturation.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place clock route gds views signoff release-signoff pin-table pin-table-bad utilization utilization-bad clock-report clock-report-bad timing ci ci-flow equivalence size check-floorplan check-floorplan-bad check-scan-inverted-bad picture clean-flow FORCE
all: place

# STAGE HASHES
# A stage is redone only when the content of its inputs changes. Its hash file is rewritten
# only then, so make sees a new date exactly when the content moved.
# $(1): hash file, $(2): input files, $(3): settings words
# Each make writes its own temporary file, because makes that run side by side check the same
# stamps.
define stamp
mkdir -p $(dir $(1)); { sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum > $(1).new$$$$; \
if cmp -s $(1).new$$$$ $(1); then rm $(1).new$$$$; else mv $(1).new$$$$ $(1); fi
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
# FLOW_EXTRA names settings files that a variant of the flow adds, so that their content
# is an input of every stage too.
FLOW_EXTRA ?=
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/query.tcl flow/checks.tcl flow/repair.tcl $(SDC_FUNC) $(SDC_FLOW) tools/tools.mk tools/layout_hook.tcl $(FLOW_EXTRA)
# A variant may add stages after the ECO stage (EXTRA_STAGES); the last stage feeds the final layout.
EXTRA_STAGES ?=
STAGES := 01_floorplan 02_scan_swap 03_pins 04_grid 05_global_place 06_scan_stitch 07_detail_place \
	08_clock_tree 09_global_route 10_detail_route 11_eco $(EXTRA_STAGES)
LAST_STAGE := $(lastword $(STAGES))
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
SCRIPT_08_clock_tree := flow/clock_tree.tcl
SCRIPT_09_global_route := flow/global_route.tcl
SCRIPT_10_detail_route := flow/detail_route.tcl
SCRIPT_11_eco := flow/eco.tcl
INPUT_08_clock_tree := $(FLOW_DIR)/07_detail_place.odb
INPUT_09_global_route := $(FLOW_DIR)/08_clock_tree.odb
INPUT_10_detail_route := $(FLOW_DIR)/09_global_route.odb
INPUT_11_eco := $(FLOW_DIR)/10_detail_route.odb
EXTRA_11_eco := $(LAYOUT_ROUTED_REPAIR)
SCRIPT_12_max_rc := flow/max_rc_eco.tcl
INPUT_12_max_rc := $(FLOW_DIR)/11_eco.odb

# Stages whose layout is read by other tools also write DEF.
DEF_STAGES := 01_floorplan 04_grid 07_detail_place 08_clock_tree
FLOW_ENV = FLOW_NETLIST=$(NETLIST) FLOW_TOP=$(TOP) FLOW_SDC=$(SDC_FLOW) FLOW_REPORTS=$(FLOW_DIR)/reports FLOW_OVERRIDE=$(FLOW_OVERRIDE)

define layout_stage
$(FLOW_DIR)/$(1).sha: $(INPUT_$(1)) FORCE
	@$$(call stamp,$$@,$(INPUT_$(1)) $(SCRIPT_$(1)) $(EXTRA_$(1)) $(FLOW_COMMON),$(FLOW_OVERRIDE))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@echo "$(LAYOUT_TOOL): $(1)"
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@$(FLOW_ENV) FLOW_IN=$(INPUT_$(1)) FLOW_OUT=$$@ FLOW_DEF=$(if $(filter $(1),$(DEF_STAGES)),$(FLOW_DIR)/$(1).def) \
		$$(call run_layout,$(SCRIPT_$(1)),$(FLOW_DIR)/logs/$(1).log,$(CHECKS_$(1)),$(ALLOW_$(1)))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(FLOW_DIR)/04_grid.odb
place: $(FLOW_DIR)/07_detail_place.odb
clock: $(FLOW_DIR)/08_clock_tree.odb
route: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

# FINAL LAYOUT
# The routed database after the ECO stage, written as the database, DEF and netlist that
# sign-off reads, then merged with the kit's cell and SRAM layouts.
$(FLOW_DIR)/final.sha: $(FLOW_DIR)/$(LAST_STAGE).odb FORCE
	@$(call stamp,$@,$(FLOW_DIR)/$(LAST_STAGE).odb flow/final.tcl $(FLOW_COMMON),$(FLOW_OVERRIDE))

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.sha
	@echo "$(LAYOUT_TOOL): final"
	@$(FLOW_ENV) FLOW_IN=$(FLOW_DIR)/$(LAST_STAGE).odb FLOW_OUT=$(FLOW_DIR)/final.odb FLOW_DEF=$@ \
		$(call run_layout,flow/final.tcl,$(FLOW_DIR)/logs/final.log,$(CHECKS_11_eco),$(ALLOW_11_eco))

KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/merge_gds.py
	@echo "GDS merge: $@"
	@klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd top_name=$(TOP) -rd map_file=$(LAYER_MAP) \
		-rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" > $(FLOW_DIR)/logs/merge_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/merge_gds.log

# HAND-OFF VIEWS
# Every view comes from the final database and the sign-off's extraction of each corner, so
# that the models and the signed-off timing describe the same wires. VIEW_PARASITICS names the
# parasitics folder of a whole sign-off run of this layout; without it the sign-off command
# extracts them afresh. Timing models are written one corner and one mode a session, from
# constraints without driving cells. VIEW_LAYOUT names the folder of the final layout.
VIEW_DIR := build/views
VIEW_LAYOUT := $(FLOW_DIR)
VIEW_WORK := $(VIEW_DIR)/work
VIEW_PARASITICS ?=
VIEW_SPEF_DIR = $(or $(VIEW_PARASITICS),$(VIEW_WORK)/signoff/parasitics)
SPEF_slow := slow_1p08V_125C.spef
SPEF_fast := fast_1p32V_m40C.spef
VIEW_ENV = $(FLOW_ENV) FLOW_IN=$(VIEW_LAYOUT)/final.odb VIEW_DIR=$(VIEW_DIR)
# Each mode's constraints are those of the layout's own make, so that a grade's views carry
# its core period.
VIEW_SDC_func = $(SDC_FUNC)
VIEW_SDC_shift = $(SDC_SHIFT)

views: $(VIEW_LAYOUT)/final.gds
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_WORK)
	@if [ -z "$(VIEW_PARASITICS)" ]; then signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(VIEW_WORK)/signoff \
		> $(VIEW_WORK)/parasitics.log 2>&1 || { tail -5 $(VIEW_WORK)/parasitics.log; exit 1; }; fi
	@$(foreach corner,slow fast,cp $(VIEW_SPEF_DIR)/$(SPEF_$(corner)) $(VIEW_DIR)/$(TOP)_$(corner).spef &&) true
	@$(foreach mode,func shift,grep -v "^ *set_driving_cell" $(VIEW_SDC_$(mode)) > $(VIEW_WORK)/$(mode).sdc &&) true
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_ENV) FLOW_SDC=$(VIEW_WORK)/$(mode).sdc FLOW_CORNERS=$(corner) \
		VIEW_KIND=timing VIEW_NAME=$(TOP)_$(mode) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(corner).spef \
		$(call run_layout,flow/views.tcl,$(VIEW_WORK)/$(mode)_$(corner).log,$(CHECKS_PLACED),$(ALLOW_VIEWS)) &&)) true
	@$(foreach mode,func shift,$(VIEW_ENV) FLOW_SDC=$(VIEW_SDC_$(mode)) FLOW_CORNERS=slow VIEW_KIND=sdc VIEW_NAME=$(TOP)_$(mode) \
		$(call run_layout,flow/views.tcl,$(VIEW_WORK)/sdc_$(mode).log,$(CHECKS_PLACED)) &&) true
	@$(VIEW_ENV) FLOW_SDC=$(SDC_FUNC) FLOW_CORNERS=slow VIEW_KIND=abstract VIEW_NAME=$(TOP) \
		$(call run_layout,flow/views.tcl,$(VIEW_WORK)/abstract.log,$(CHECKS_PLACED))
	@cp $(VIEW_LAYOUT)/final.gds $(VIEW_DIR)/$(TOP).gds
	@cp $(VIEW_LAYOUT)/final.v $(VIEW_DIR)/$(TOP).v
	@cp $(SCAN_CHAINS) $(VIEW_DIR)/$(TOP)_scan_chains.txt
	@$(foreach corner,slow fast,$(call clock_report,$(corner),$(VIEW_DIR)/$(TOP)_$(corner).spef) &&) true
	@cat $(VIEW_WORK)/clock_slow.txt $(VIEW_WORK)/clock_fast.txt > $(VIEW_DIR)/clock_report.txt
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ' with uncommitted changes')"; \
	   echo "layout $$(sha256sum $(VIEW_LAYOUT)/final.def | cut -c1-16) $(VIEW_LAYOUT)/final.def"; \
	   echo "parasitics $(VIEW_SPEF_DIR)"; \
	   cd $(VIEW_DIR) && sha256sum $$(ls | grep -v -e '^work$$' -e '^manifest.txt$$'); } > $(VIEW_DIR)/manifest.txt
	@cat $(VIEW_DIR)/clock_report.txt
	@ls $(VIEW_DIR)

# CLOCK REPORT
# Insertion delay and skew over every flop and SRAM clock pin, one corner a session.
# $(1): corner, $(2): SPEF of the routed layout
define clock_report
CLOCK_CORNER=$(1) CLOCK_SPEF=$(2) CLOCK_DEF=$(VIEW_LAYOUT)/final.def CLOCK_SDC=$(SDC_FUNC) CLOCK_REPORT=$(VIEW_WORK)/clock_$(1).txt \
	openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $(VIEW_WORK)/clock_$(1).log 2>&1 || { tail -5 $(VIEW_WORK)/clock_$(1).log; exit 1; }
endef

# OWN REPORTS ON THE FINAL LAYOUT
REPORT_DIR := build/reports
UTIL_ENV = UTIL_DEF=$(VIEW_LAYOUT)/final.def

utilization: $(VIEW_LAYOUT)/final.def
	@mkdir -p $(REPORT_DIR)
	@$(UTIL_ENV) UTIL_REPORT=$(REPORT_DIR)/utilization.txt FLOW_OVERRIDE=$(FLOW_OVERRIDE) openroad -exit -no_splash scripts/utilization.tcl \
		> $(REPORT_DIR)/utilization.log 2>&1 || { cat $(REPORT_DIR)/utilization.txt; exit 1; }
	@cat $(REPORT_DIR)/utilization.txt

# The report must reject a layout outside its band: here the settings ask for 60 to 62%.
utilization-bad: $(FLOW_DIR)/final.def
	@mkdir -p $(REPORT_DIR)
	@echo "set utilization_band {0.60 0.62}" > $(REPORT_DIR)/bad_band.tcl
	@if $(UTIL_ENV) UTIL_REPORT=$(REPORT_DIR)/utilization_bad.txt FLOW_OVERRIDE=$(REPORT_DIR)/bad_band.tcl \
		openroad -exit -no_splash scripts/utilization.tcl > $(REPORT_DIR)/utilization_bad.log 2>&1; then \
		echo "utilization report passed a layout outside its band"; exit 1; \
	else tail -1 $(REPORT_DIR)/utilization_bad.txt; echo "utilization report rejected the bad band, as it must"; fi

# The report of the views, which rests on the sign-off's extraction.
clock-report: views
	@mkdir -p $(REPORT_DIR) && cp $(VIEW_DIR)/clock_report.txt $(REPORT_DIR)/clock_report.txt

# The report must reject the placed layout, whose clocks have no tree yet.
clock-report-bad: $(FLOW_DIR)/07_detail_place.odb
	@mkdir -p $(REPORT_DIR)
	@if CLOCK_CORNER=slow CLOCK_DEF=$(FLOW_DIR)/07_detail_place.def CLOCK_SDC=$(SDC_FUNC) CLOCK_REPORT=$(REPORT_DIR)/clock_bad.txt \
		openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl > $(REPORT_DIR)/clock_bad.log 2>&1; then \
		echo "clock report passed a layout without a clock tree"; exit 1; \
	else grep FAIL $(REPORT_DIR)/clock_bad.txt; echo "clock report rejected the layout without a tree, as it must"; fi

# SIGN-OFF
# Releases 3.0 and 4.0 are built from the RTL as it stands and signed off on their own flows.
# Each is the whole sign-off run, the views and the own checks on the final netlist. The
# layouts are built first, one after the other, and the two sign-offs then run side by side,
# each on SIGNOFF_THREADS threads, with each one's output printed once it ends. Every step
# runs, and the target fails if any of them failed. The layouts, ECOs and sign-offs of releases
# 1.0 to 2.2 are built by make signoff at commit 2ae97c2: their targets stay in this Makefile
# but are part of no build here.
FINAL_NETLIST := $(FLOW_DIR)/final.v
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 7
SIGNOFF_CHAIN_1 := lp-signoff
SIGNOFF_CHAIN_2 := t16-signoff

.PHONY: signoff signoff-layouts signoff-chain-1 signoff-chain-2

signoff: signoff-layouts
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 -k --output-sync=recurse signoff-chain-1 signoff-chain-2 \
		THREADS=$(SIGNOFF_THREADS); status=$$?; \
	echo "sign-off chains: $$(( $$(date +%s) - start )) s"; exit $$status

signoff-layouts:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lp t16 || exit 1; \
	echo "layouts: $$(( $$(date +%s) - start )) s"

signoff-chain-1 signoff-chain-2:
	@status=0; \
	for target in $(SIGNOFF_CHAIN_$(subst signoff-chain-,,$@)); do \
		echo "== $$target"; $(MAKE) --no-print-directory -j 1 $$target || status=1; \
	done; \
	exit $$status

release-signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory views VIEW_PARASITICS=$(SIGNOFF_OUT)/$(TOP)/parasitics || status=1; \
	mkdir -p $(REPORT_DIR) && cp $(VIEW_DIR)/clock_report.txt $(REPORT_DIR)/clock_report.txt || status=1; \
	$(MAKE) --no-print-directory utilization model-check model-check-bad || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(FINAL_NETLIST) || status=1; \
	exit $$status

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

# The check must reject a layout that breaks its settings: here the layout's own settings and
# then 60 um halos.
check-floorplan-bad: $(FLOW_DIR)/07_detail_place.odb
	@{ $(if $(FLOW_OVERRIDE),echo "source $(FLOW_OVERRIDE)";) echo "set macro_halo 60.0"; } > $(FLOW_DIR)/bad_settings.tcl
	@if $(CHECK_ENV) FLOW_OVERRIDE=$(FLOW_DIR)/bad_settings.tcl openroad -exit -no_splash -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a layout that breaks its settings"; exit 1; \
	else grep FAIL $(FLOW_DIR)/reports/floorplan_check.txt | head -5; echo "floorplan check rejected the bad settings, as it must"; fi

# The check must also reject a scan chain that arrives inverted at a scan input: here an
# inverter goes ahead of one flop's scan input.
check-scan-inverted-bad: $(FLOW_DIR)/07_detail_place.odb
	@CHECK_DEF=$(FLOW_DIR)/07_detail_place.def CHECK_BAD_DEF=$(FLOW_DIR)/scan_inverted.def openroad -exit -no_splash \
		scripts/invert_scan_input.tcl > $(FLOW_DIR)/logs/scan_inverted.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/scan_inverted.log; exit 1; }
	@if CHECK_DEF=$(FLOW_DIR)/scan_inverted.def CHECK_REPORT=$(FLOW_DIR)/reports/floorplan_check_inverted.txt FLOW_OVERRIDE=$(FLOW_OVERRIDE) \
		openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_inverted.log 2>&1; then \
		echo "floorplan check passed an inverted scan chain"; exit 1; \
	elif grep -q "^FAIL scan chain [0-9]* is inverted ahead of" $(FLOW_DIR)/reports/floorplan_check_inverted.txt; then \
		grep "^FAIL scan chain [0-9]* is inverted" $(FLOW_DIR)/reports/floorplan_check_inverted.txt; echo "floorplan check rejected the inverted scan chain, as it must"; \
	else tail -3 $(FLOW_DIR)/logs/check_floorplan_inverted.log; echo "floorplan check failed before it traced the scan chains"; exit 1; fi

# PICTURE
picture: $(FLOW_DIR)/07_detail_place.odb
	@PICTURE_DEF=$(FLOW_DIR)/07_detail_place.def PICTURE_PNG=$(FLOW_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/layout.png"

# CONTINUOUS INTEGRATION
ci-flow: place check-floorplan check-floorplan-bad check-scan-inverted-bad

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

# PIN TABLE
# The integration notes carry the pin table written from the LEF abstract of the views.
pin-table:
	@python3 scripts/pin_table.py $(VIEW_DIR)/$(TOP).lef --out doc/pins.rst

# The table must reject an abstract whose clock pin lies inside the die.
pin-table-bad:
	@mkdir -p $(REPORT_DIR) && sed '/PIN clk$$/,/END clk$$/ s/RECT .*/RECT 818.3 500.0 818.5 500.72 ;/' $(VIEW_DIR)/$(TOP).lef > $(REPORT_DIR)/bad.lef
	@if python3 scripts/pin_table.py $(REPORT_DIR)/bad.lef --out $(REPORT_DIR)/bad_pins.rst; then \
		echo "pin table passed a pin off the die edge"; exit 1; \
	else echo "pin table rejected the pin off the die edge, as it must"; fi
