# RELEASE 3.0: POWER RECOVERY OF THE 160 MHZ GRADE
# Release 3.0 is a new implementation of release 2.2's function at 6.25 ns. Its sources are
# release 2.2's copy with the patches of lp/ applied last, under build/, and its constraints
# are the grade's. Its flow is the project's stage scripts with the grade's settings and its
# own, which follow the grade's.
LP := lp
LP_DIR := build/$(LP)
LP_PATCHES := $(ADAPT_PATCHES) $(sort $(wildcard lp/*.patch))
LP_DESIGN := $(LP_DIR)/design.json
LP_SYNTH := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH)/$(TOP).v
LP_FLOW := $(LP_DIR)/flow
LP_CONFIG := signoff/beq_$(LP).toml
LP_VIEWS := $(LP_DIR)/views
LP_REPORTS := $(LP_DIR)/reports
LP_CHAINS := $(LP_FLOW)/reports/scan_chains.txt
LP_SIGNOFF_FLAGS ?=

.PHONY: lp-sources lp-synth lp-function lp-model-test

# PATCHED COPY
lp-sources: $(LP_DESIGN)

$(LP_DIR)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCES) $(LP_PATCHES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW) grade.mk lp.mk,$(LP) $(GRADE_PERIOD))

$(LP_DESIGN): $(LP_DIR)/sources.sha $(GRADE_DESIGN)
	@rm -rf $(LP_DIR)/src && mkdir -p $(LP_DIR)/src
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(LP_DIR)/src
	@for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_DIR)/src < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["model"] = p + d["model"]; d["flow"]["sdc"] = [sys.argv[4]]; \
		clock = [c for c in d["clocks"] if c["port"] == "clk"][0]; clock["period_ns"] = clock["target_ns"] = float(sys.argv[5]); \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(LP_DIR)/src/design.json $(LP_DIR)/src $@ $(GRADE_SDC)/func.sdc $(GRADE_PERIOD)
	@echo "release 3.0 copy: $(LP_DIR)/src ($(words $(LP_PATCHES)) patches), clk at $(GRADE_PERIOD) ns"

# SYNTHESIS OF THE PATCHED RTL
lp-synth: $(LP_NETLIST)

ifneq ($(SYNTH_DIR),$(LP_SYNTH))
$(LP_NETLIST): $(LP_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(LP_DESIGN) SYNTH_DIR=$(LP_SYNTH) SDC_FUNC=$(GRADE_SDC)/func.sdc
endif

# CHECKS OF THE PATCHED COPY
lp-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$(LP)_function

lp-model-test: $(LP_DESIGN)
	python3 $(LP_DIR)/src/model/test_model.py

# STAMPS OF THE COPIES IN THE SYNTHESIS
$(LP_DESIGN): override SDC_FUNC := constraints/func.sdc

# KEPT TIE PAIRS
# The revision wrapper stays as written, so that the netlist carries both ties of every pair.
$(LP_NETLIST): export SYNTH_HOOK := $(REV_SYNTH_HOOK)
$(LP_NETLIST): $(LP_SYNTH)/hook.sha

$(LP_SYNTH)/hook.sha: FORCE
	@$(call stamp,$@,$(REV_SYNTH_HOOK),)
	@if [ $@ -nt $(LP_NETLIST) ]; then rm -f $(LP_SYNTH)/inputs.sha; fi

# FLOW OF RELEASE 3.0
# The project's stages in release 3.0's own folders, with the grade's settings and then its
# own. Detailed placement also places the spare clusters and the revision tie pairs. The pins
# are copied from release 1.0's layout, as for the grade.
LP_SETTINGS := lp/settings.tcl
LP_START := $(LP_DESIGN)
LP_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(LP_DESIGN) SYNTH_DIR=$(LP_SYNTH) FLOW_DIR=$(LP_FLOW) \
	SDC_FUNC=$(GRADE_SDC)/func.sdc SDC_SHIFT=$(GRADE_SDC)/shift.sdc SDC_FLOW=$(GRADE_SDC)/flow.sdc \
	FLOW_OVERRIDE=$(LP_SETTINGS) FLOW_EXTRA="$(GRADE_SETTINGS) $(LP_SETTINGS)" \
	SCRIPT_07_detail_place=lp/detail_place.tcl SCRIPT_08_clock_tree=flow/clock_trunk.tcl EXTRA_STAGES=12_max_rc \
	SCRIPT_03_pins=flow/pins_copy.tcl EXTRA_03_pins=$(GRADE_PIN_SOURCE) \
	SIGNOFF_CONFIG=$(LP_CONFIG) VIEW_DIR=$(LP_VIEWS) REPORT_DIR=$(LP_REPORTS) SCAN_CHAINS=$(LP_CHAINS) \
	EQ_DIR=$(shell mkdir -p build && realpath build)/$(LP)/flow/equivalence

.PHONY: lp lp-place lp-clock lp-route lp-timing lp-picture lp-ci-flow lp-equivalence lp-early

lp: $(LP_START)
	@$(LP_MAKE) gds

lp-place: $(LP_START)
	@$(LP_MAKE) place

lp-clock: $(LP_START)
	@$(LP_MAKE) clock

lp-route: $(LP_START)
	@$(LP_MAKE) route

lp-timing: $(LP_START)
	@$(LP_MAKE) timing

# Picture of the routed layout
lp-picture: lp
	@PICTURE_DEF=$(LP_FLOW)/final.def PICTURE_PNG=$(LP_DIR)/layout_lp.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/picture.tcl > $(LP_DIR)/picture.log 2>&1 || { tail -20 $(LP_DIR)/picture.log; exit 1; }
	@echo "picture: $(LP_DIR)/layout_lp.png"

lp-ci-flow: $(LP_START)
	@$(LP_MAKE) place check-floorplan

lp-equivalence: $(LP_START)
	@$(LP_MAKE) equivalence

lp-early: $(LP_START)
	@$(LP_MAKE) place
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/07_detail_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/$(LP)_early

# POWER BY UNIT
# The sign-off's per-instance power table, read against the final layout: by group, by unit
# with the clocking of its flops, by macro with its accesses, and by clock gate.
# $(1): sign-off folder, $(2): final DEF, $(3): report, $(4): table
define power_by_unit
python3 scripts/power_by_unit.py $(if $(4),$(4),$(1)/power/instances.tsv) --def $(2) --lef $(filter-out %tech.lef,$(KIT_LEFS)) \
	--activity $(1)/activity/activity.tcl --report $(3) \
	--total-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1)/report.json)
endef

.PHONY: power-by-unit-2-2 power-by-unit-bad lp-power-by-unit

power-by-unit-2-2:
	@mkdir -p $(ADAPT_REPORTS)
	@$(call power_by_unit,$(SIGNOFF_OUT)/beq_$(ADAPT),$(ADAPT_FLOW)/final.def,$(ADAPT_REPORTS)/power_by_unit.txt)

lp-power-by-unit:
	@mkdir -p $(LP_REPORTS)
	@$(call power_by_unit,$(SIGNOFF_OUT)/beq_$(LP),$(LP_FLOW)/final.def,$(LP_REPORTS)/power_by_unit.txt)

# Two bad copies of release 2.2's table must fail: one without the line of a flop, one with a
# line cut short.
POWER_BAD := $(ADAPT_REPORTS)/power_bad
power-by-unit-bad:
	@mkdir -p $(POWER_BAD)
	@grep -v '^u_err\.valid_q\[1\]' $(SIGNOFF_OUT)/beq_$(ADAPT)/power/instances.tsv > $(POWER_BAD)/missing.tsv
	@awk -F'\t' 'NR == 100 { print $$1 "\t" $$2 "\t" $$3; next } { print }' $(SIGNOFF_OUT)/beq_$(ADAPT)/power/instances.tsv > $(POWER_BAD)/cut.tsv
	@for table in missing cut; do \
		if $(call power_by_unit,$(SIGNOFF_OUT)/beq_$(ADAPT),$(ADAPT_FLOW)/final.def,$(POWER_BAD)/$$table.txt,$(POWER_BAD)/$$table.tsv) > $(POWER_BAD)/$$table.log 2>&1; \
		then echo "power by unit passed the $$table table"; exit 1; fi; \
		echo "$$table table: $$(tail -1 $(POWER_BAD)/$$table.log)"; done

# SIGN-OFF OF RELEASE 3.0
# The whole sign-off of the final layout, its views from the sign-off's parasitics, and the
# own checks on the final layout and netlist: the clock report at both corners, utilization,
# model check, scan flush, four-state check, spare check, the proof of the revision field,
# the slack of each unit and the power by unit. The LEF compare with release 2.1's views
# (lp-lef-compare) needs release 2.1's layout, which is built at commit 2ae97c2 only, so the
# frozen table's ports, pins, pin order and outline stand for it here.
LP_VIEW_MAKE = $(LP_MAKE) VIEW_LAYOUT=$(LP_FLOW)

.PHONY: lp-signoff lp-views lp-unit-slack lp-lef-compare lp-spare-check

lp-signoff: lp
	@status=0; \
	signoff run $(LP_CONFIG) -j $(THREADS) $(LP_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory lp-views VIEW_PARASITICS=$(SIGNOFF_OUT)/beq_$(LP)/parasitics || status=1; \
	$(LP_VIEW_MAKE) utilization || status=1; \
	$(LP_VIEW_MAKE) model-check model-check-bad MODEL_CHECK_VIEWS=$(LP_VIEWS) MODEL_CHECK_DEF=$(LP_FLOW)/final.def \
		MODEL_CHECK_DIR=$(LP_DIR)/model_check || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(LP_FLOW)/final.v --chains $(LP_CHAINS) \
		--work $(LP_REPORTS)/scan_flush || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(LP_FLOW)/final.v --work $(LP_REPORTS)/fourstate || status=1; \
	$(MAKE) --no-print-directory lp-spare-check || status=1; \
	$(MAKE) --no-print-directory lp-revision-equivalence lp-revision-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory lp-unit-slack || status=1; \
	$(MAKE) --no-print-directory lp-power-by-unit || status=1; \
	exit $$status

lp-views: lp
	@$(LP_VIEW_MAKE) views
	@mkdir -p $(LP_REPORTS) && cp $(LP_VIEWS)/clock_report.txt $(LP_REPORTS)/clock_report.txt

lp-spare-check: lp
	@$(MAKE) --no-print-directory spare-check spare-check-bad SPARE_DEF=$(LP_FLOW)/final.def SPARE_REPORTS=$(LP_REPORTS)

lp-unit-slack:
	@mkdir -p $(LP_REPORTS)
	@UNIT_DEF=$(LP_FLOW)/final.def UNIT_SDC=$(GRADE_SDC)/func.sdc UNIT_SPEF=$(SIGNOFF_OUT)/beq_$(LP)/parasitics/$(SPEF_slow) \
		UNIT_REPORT=$(LP_REPORTS)/unit_slack.txt openroad -exit -no_splash -threads $(THREADS) scripts/unit_slack.tcl \
		> $(LP_REPORTS)/unit_slack.log 2>&1 || { tail -5 $(LP_REPORTS)/unit_slack.log; exit 1; }
	@cat $(LP_REPORTS)/unit_slack.txt

# The abstract against release 2.1's: the pins must match line for line but for their antenna
# figures, which follow the routing, and every other difference is listed.
lp-lef-compare:
	@test -f $(LP_VIEWS)/$(TOP).lef && test -f $(REV_VIEWS)/$(TOP).lef || { echo "missing LEF view"; exit 1; }
	@for view in $(REV_VIEWS) $(LP_VIEWS); do \
		awk '/^ *PIN /{pin = 1} pin && !/ANTENNA/ {print} /^ *END / && pin && !/END PORT/ {pin = 0}' $$view/$(TOP).lef > $$view/pins.lef.txt; done
	@if cmp -s $(REV_VIEWS)/$(TOP).lef $(LP_VIEWS)/$(TOP).lef; then echo "LEF: byte for byte that of release 2.1"; \
	elif cmp -s $(REV_VIEWS)/pins.lef.txt $(LP_VIEWS)/pins.lef.txt; then \
		diff $(REV_VIEWS)/$(TOP).lef $(LP_VIEWS)/$(TOP).lef | grep '^[<>]' > $(LP_REPORTS)/lef_differences.txt; \
		echo "LEF: pins as in release 2.1; $$(grep -c ANTENNA $(LP_REPORTS)/lef_differences.txt) lines of antenna figures and" \
			"$$(grep -vc ANTENNA $(LP_REPORTS)/lef_differences.txt) other lines differ"; \
		grep -v ANTENNA $(LP_REPORTS)/lef_differences.txt | head -5; \
	else echo "LEF: the pins differ from release 2.1's"; diff $(REV_VIEWS)/pins.lef.txt $(LP_VIEWS)/pins.lef.txt | head -10; exit 1; fi

# EQUIVALENCE OF THE REVISION FIELD
# The final netlist against the patched RTL, with the hints of this copy's synthesis, and a
# copy of it with bit LP_BAD_BIT on the wrong tie of its pair, which must be refuted.
LP_EQ_NETLIST := $(LP_FLOW)/final.v
LP_EQ_DIR := $(shell mkdir -p build && realpath build)/$(LP)/revision_equivalence
LP_BAD_BIT ?= 4

.PHONY: lp-revision-equivalence lp-revision-equivalence-bad

lp-revision-equivalence lp-revision-equivalence-bad: RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN))

# $(1): working folder, $(2): options of the netlist copy
define lp_equivalence_inputs
test -d $(LP_SYNTH)/stages || { echo "no synthesis hints in $(LP_SYNTH)/stages"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/inputs
python3 eco/$(REV)/netlist_copy.py $(LP_EQ_NETLIST) $(1)/inputs/netlist.v --drop-output scan_out $(2)
cp -r $(LP_SYNTH)/stages $(1)/inputs/stages
$(call equivalence_reference,$(1))
$(call equivalence_job,$(1)/job.yaml)
endef

lp-revision-equivalence: $(LP_DESIGN) $(LP_NETLIST) $(LP_FLOW)/final.def
	@echo "equivalence: $(LP_EQ_NETLIST)"
	@$(call lp_equivalence_inputs,$(LP_EQ_DIR))
	@$(call equivalence_check,$(LP_EQ_DIR))

lp-revision-equivalence-bad: $(LP_DESIGN) $(LP_NETLIST) $(LP_FLOW)/final.def
	@echo "equivalence, bit $(LP_BAD_BIT) on the wrong tie: $(LP_EQ_NETLIST)"
	@$(call lp_equivalence_inputs,$(LP_EQ_DIR)_bad,--wrong-tie $(LP_BAD_BIT))
	@$(call equivalence_refuted,$(LP_EQ_DIR)_bad)

# POWER ON THE CLOCK TREE STAGE
# Gating and tree measures are judged on the tree balanced on global routes, with the
# workload's activity on that layout's netlist. The sign-off's power check simulates the
# workload on the stage's layout and then stops at the extraction, since nothing is routed,
# so only its activity file is taken, and the power comes from global-route parasitics.
LP_STAGE ?= 08_clock_tree
LP_STAGE_OUT := $(SIGNOFF_OUT)/$(LP)_activity_$(LP_STAGE)

.PHONY: lp-stage-power

lp-stage-power: $(LP_START)
	@$(LP_MAKE) clock
	@rm -rf $(LP_STAGE_OUT) && mkdir -p $(SIGNOFF_OUT)
	@signoff run $(LP_CONFIG) --only power -D layout=$(LP_STAGE) -j $(THREADS) --out $(LP_STAGE_OUT) > $(LP_STAGE_OUT).log 2>&1 || true
	@test -s $(LP_STAGE_OUT)/activity/activity.tcl || { tail -5 $(LP_STAGE_OUT).log; echo "no workload activity for $(LP_STAGE)"; exit 1; }
	@mkdir -p $(LP_REPORTS)
	@STAGE_DEF=$(LP_FLOW)/$(LP_STAGE).def STAGE_SDC=$(GRADE_SDC)/func.sdc STAGE_ACTIVITY=$(LP_STAGE_OUT)/activity/activity.tcl \
		STAGE_REPORT=$(LP_REPORTS)/power_$(LP_STAGE).txt openroad -exit -no_splash -threads $(THREADS) scripts/stage_power.tcl \
		> $(LP_REPORTS)/power_$(LP_STAGE).log 2>&1 || { tail -5 $(LP_REPORTS)/power_$(LP_STAGE).log; exit 1; }
	@grep -A9 "^Group" $(LP_REPORTS)/power_$(LP_STAGE).txt; grep "STAGE POWER" $(LP_REPORTS)/power_$(LP_STAGE).txt
