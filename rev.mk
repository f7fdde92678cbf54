# RELEASE 2.1: REVISION REGISTER AND SPARE CELLS
# Release 2.1 is an ECO on the final database of release 2.0. Its sources are the grade's
# copy with the patches of eco/rev/ applied after those of eco/sat/ and grade/160/, under
# build/, so that rtl/ and the grade's patches stay as they are. Its constraints are the
# grade's, since the clock stays at 6.25 ns.
REV := rev
REV_DIR := build/eco/$(REV)
REV_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/$(REV)/*.patch))
REV_DESIGN := $(REV_DIR)/design.json
REV_SYNTH := $(REV_DIR)/synth
REV_NETLIST := $(REV_SYNTH)/$(TOP).v
REV_FLOW := $(REV_DIR)/flow
REV_CONFIG := signoff/beq_$(REV).toml
REV_VIEWS := $(REV_DIR)/views
REV_REPORTS := $(REV_DIR)/reports
REV_CHAINS := $(REV_FLOW)/reports/scan_chains.txt
REV_SIGNOFF_FLAGS ?=

.PHONY: rev-sources rev-synth rev-function rev-model-test

# PATCHED COPY
# The copy's design description names its own files and the grade's constraints and period.
rev-sources: $(REV_DESIGN)

$(REV_DIR)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCES) $(REV_PATCHES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW) grade.mk rev.mk,$(REV) $(GRADE_PERIOD))

$(REV_DESIGN): $(REV_DIR)/sources.sha $(GRADE_DESIGN)
	@rm -rf $(REV_DIR)/src && mkdir -p $(REV_DIR)/src
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(REV_DIR)/src
	@for patch in $(REV_PATCHES); do patch -s -p1 -d $(REV_DIR)/src < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["model"] = p + d["model"]; d["flow"]["sdc"] = [sys.argv[4]]; \
		clock = [c for c in d["clocks"] if c["port"] == "clk"][0]; clock["period_ns"] = clock["target_ns"] = float(sys.argv[5]); \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(REV_DIR)/src/design.json $(REV_DIR)/src $@ $(GRADE_SDC)/func.sdc $(GRADE_PERIOD)
	@echo "revision copy: $(REV_DIR)/src ($(words $(REV_PATCHES)) patches), clk at $(GRADE_PERIOD) ns"

# SYNTHESIS OF THE PATCHED RTL
# The second make synthesizes by the main rule, so this one is left out there.
rev-synth: $(REV_NETLIST)

ifneq ($(SYNTH_DIR),$(REV_SYNTH))
$(REV_NETLIST): $(REV_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(REV_DESIGN) SYNTH_DIR=$(REV_SYNTH) SDC_FUNC=$(GRADE_SDC)/func.sdc
endif

# CHECKS OF THE PATCHED COPY
rev-function: $(REV_DESIGN)
	signoff run $(REV_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$(REV)_function

rev-model-test: $(REV_DESIGN)
	python3 $(REV_DIR)/src/model/test_model.py

# ECO ON THE ROUTED DATABASE OF RELEASE 2.0
# The ECO reads the grade's final database with the grade's constraints and settings. The scan
# chains are those of release 2.0, since the ECO adds no flop to a chain.
REV_COMMON := flow/setup.tcl flow/settings.tcl flow/query.tcl flow/checks.tcl flow/repair.tcl \
	$(GRADE_SDC)/func.sdc $(GRADE_SDC)/flow.sdc $(GRADE_SETTINGS) tools/tools.mk tools/layout_hook.tcl
REV_ENV = FLOW_NETLIST=$(REV_NETLIST) FLOW_TOP=$(TOP) FLOW_SDC=$(GRADE_SDC)/flow.sdc FLOW_REPORTS=$(REV_FLOW)/reports \
	FLOW_OVERRIDE=$(GRADE_SETTINGS)

.PHONY: rev rev-layout

rev: grade
	@$(MAKE) --no-print-directory rev-layout

rev-layout: $(REV_FLOW)/final.gds $(REV_NETLIST)

$(REV_FLOW)/eco.sha: FORCE
	@$(call stamp,$@,$(GRADE_FLOW)/final.odb eco/$(REV)/eco.tcl $(REV_COMMON),$(GRADE_SETTINGS))

$(REV_FLOW)/eco.odb: $(REV_FLOW)/eco.sha
	@echo "$(LAYOUT_TOOL): ECO $(REV)"
	@mkdir -p $(REV_FLOW)/reports $(REV_FLOW)/logs
	@$(REV_ENV) FLOW_IN=$(GRADE_FLOW)/final.odb FLOW_OUT=$@ \
		$(call run_layout,eco/$(REV)/eco.tcl,$(REV_FLOW)/logs/eco.log,$(CHECKS_11_eco),$(ALLOW_11_eco))
	@cp $(GRADE_CHAINS) $(REV_CHAINS)

$(REV_FLOW)/final.sha: $(REV_FLOW)/eco.odb FORCE
	@$(call stamp,$@,$(REV_FLOW)/eco.odb flow/final.tcl $(REV_COMMON),$(GRADE_SETTINGS))

$(REV_FLOW)/final.def: $(REV_FLOW)/final.sha
	@echo "$(LAYOUT_TOOL): ECO $(REV) final"
	@$(REV_ENV) FLOW_IN=$(REV_FLOW)/eco.odb FLOW_OUT=$(REV_FLOW)/final.odb FLOW_DEF=$@ \
		$(call run_layout,flow/final.tcl,$(REV_FLOW)/logs/final.log,$(CHECKS_11_eco),$(ALLOW_11_eco))

$(REV_FLOW)/final.gds: $(REV_FLOW)/final.def flow/merge_gds.py
	@echo "GDS merge: $@"
	@klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd top_name=$(TOP) -rd map_file=$(LAYER_MAP) \
		-rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" > $(REV_FLOW)/logs/merge_gds.log 2>&1 || { tail -20 $(REV_FLOW)/logs/merge_gds.log; exit 1; }
	@tail -1 $(REV_FLOW)/logs/merge_gds.log

# SIGN-OFF OF RELEASE 2.1
# The whole sign-off of the ECO's layout, its views from the sign-off's parasitics, and the
# own checks on its final layout and netlist, with the grade's constraints and settings: the
# clock report, utilization, model check, scan flush, four-state check, spare check, the proof
# of the revision field and the slack of each unit.
REV_VIEW_MAKE = $(GRADE_MAKE) VIEW_LAYOUT=$(REV_FLOW) VIEW_DIR=$(REV_VIEWS) SIGNOFF_CONFIG=$(REV_CONFIG) \
	SCAN_CHAINS=$(REV_CHAINS) REPORT_DIR=$(REV_REPORTS)

.PHONY: rev-signoff rev-views rev-early rev-picture

rev-signoff: rev
	@status=0; \
	signoff run $(REV_CONFIG) -j $(THREADS) $(REV_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory rev-views VIEW_PARASITICS=$(SIGNOFF_OUT)/beq_$(REV)/parasitics || status=1; \
	$(REV_VIEW_MAKE) utilization || status=1; \
	$(REV_VIEW_MAKE) model-check model-check-bad MODEL_CHECK_VIEWS=$(REV_VIEWS) MODEL_CHECK_DEF=$(REV_FLOW)/final.def \
		MODEL_CHECK_DIR=$(REV_DIR)/model_check || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(REV_FLOW)/final.v --chains $(REV_CHAINS) \
		--work $(REV_REPORTS)/scan_flush || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(REV_FLOW)/final.v --work $(REV_REPORTS)/fourstate || status=1; \
	$(MAKE) --no-print-directory spare-check spare-check-bad SPARE_DEF=$(REV_FLOW)/final.def SPARE_REPORTS=$(REV_REPORTS) || status=1; \
	$(MAKE) --no-print-directory rev-equivalence rev-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory rev-unit-slack || status=1; \
	exit $$status

rev-views: rev
	@$(REV_VIEW_MAKE) views
	@mkdir -p $(REV_REPORTS) && cp $(REV_VIEWS)/clock_report.txt $(REV_REPORTS)/clock_report.txt

# The sign-off's early check on the ECO's layout, which holds every cell of release 2.0 in place.
rev-early: rev
	signoff run $(REV_CONFIG) --early $(REV_FLOW)/final.def -j $(THREADS) --out $(SIGNOFF_OUT)/$(REV)_early

# Picture of the ECO's cells on the final layout
rev-picture: rev
	@klayout -zz -r scripts/eco_picture.py -rd def_file=$(REV_FLOW)/final.def -rd lef_files="$(filter-out %tech.lef,$(KIT_LEFS))" \
		-rd patterns="spare_* u_regs.u_revision.* eco_rev_decode* eco_rev_read_*" -rd png=$(REV_DIR)/layout_rev.png -rd pixels=900

# Worst setup slack of each unit on the final layout, with the sign-off's slow extraction, for
# the units that a change through a spare cluster can serve.
rev-unit-slack:
	@mkdir -p $(REV_REPORTS)
	@UNIT_DEF=$(REV_FLOW)/final.def UNIT_SDC=$(GRADE_SDC)/func.sdc UNIT_SPEF=$(SIGNOFF_OUT)/beq_$(REV)/parasitics/$(SPEF_slow) \
		UNIT_REPORT=$(REV_REPORTS)/unit_slack.txt openroad -exit -no_splash -threads $(THREADS) scripts/unit_slack.tcl \
		> $(REV_REPORTS)/unit_slack.log 2>&1 || { tail -5 $(REV_REPORTS)/unit_slack.log; exit 1; }
	@cat $(REV_REPORTS)/unit_slack.txt

# STAMPS OF THE COPIES IN THE SYNTHESIS
# The synthesis of this copy runs in a second make, which is given the grade's constraints as
# SDC_FUNC and reaches both copies through the netlist's prerequisites. Their stamps and
# recipes must still read the project's constraint file, or each run would rebuild them and
# the grade's copy of it would be written from itself, empty.
$(REV_DESIGN): override SDC_FUNC := constraints/func.sdc

# KEPT TIE PAIRS
# Synthesis keeps the revision wrapper as written, the open cell of every pair included, by
# a hook that only this copy passes. The hook is no input of the synthesis stamp, so a change
# to it removes that stamp.
include tools/revision.mk

$(REV_NETLIST): export SYNTH_HOOK := $(REV_SYNTH_HOOK)
$(REV_NETLIST): $(REV_SYNTH)/hook.sha

$(REV_SYNTH)/hook.sha: FORCE
	@$(call stamp,$@,$(REV_SYNTH_HOOK),)
	@if [ $@ -nt $(REV_NETLIST) ]; then rm -f $(REV_SYNTH)/inputs.sha; fi

# EQUIVALENCE OF RELEASE 2.1
# NETLIST names the netlist to prove, by default the synthesized one. Any other (the ECO's
# final netlist) is proved with the hints of the synthesis already in place, which it must
# not rebuild. Both copies lose the scan outputs, which the RTL ties low. The wrong copy moves
# the loads of bit REV_BAD_BIT to the other tie of its pair and must be refuted.
REV_EQ_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(REV_NETLIST))
REV_EQ_NEEDS := $(if $(filter command line,$(origin NETLIST)),,$(REV_NETLIST))
REV_EQ_DIR := $(shell mkdir -p build && realpath build)/eco/$(REV)/equivalence
REV_BAD_BIT ?= 0

.PHONY: rev-equivalence rev-equivalence-bad

rev-equivalence rev-equivalence-bad: RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV_DESIGN))

# $(1): working folder, $(2): options of the netlist copy
define rev_equivalence_inputs
test -d $(REV_SYNTH)/stages || { echo "no synthesis hints in $(REV_SYNTH)/stages"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/inputs
python3 eco/$(REV)/netlist_copy.py $(REV_EQ_NETLIST) $(1)/inputs/netlist.v --drop-output scan_out $(2)
cp -r $(REV_SYNTH)/stages $(1)/inputs/stages
$(call equivalence_reference,$(1))
$(call equivalence_job,$(1)/job.yaml)
endef

rev-equivalence: $(REV_DESIGN) $(REV_EQ_NEEDS)
	@echo "equivalence: $(REV_EQ_NETLIST)"
	@$(call rev_equivalence_inputs,$(REV_EQ_DIR))
	@$(call equivalence_check,$(REV_EQ_DIR))

rev-equivalence-bad: $(REV_DESIGN) $(REV_EQ_NEEDS)
	@echo "equivalence, bit $(REV_BAD_BIT) on the wrong tie: $(REV_EQ_NETLIST)"
	@$(call rev_equivalence_inputs,$(REV_EQ_DIR)_bad,--wrong-tie $(REV_BAD_BIT))
	@$(call equivalence_refuted,$(REV_EQ_DIR)_bad)
