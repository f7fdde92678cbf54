# RELEASE 2.2: ADAPTATION MODE IN STATUS
# Release 2.2 is a metal-only ECO on the final database of release 2.1. Its sources are the
# copy of release 2.1 with the patches of eco/adapt/ applied last, under build/, and its
# constraints are the grade's, since the clock stays at 6.25 ns.
ADAPT := adapt
ADAPT_DIR := build/eco/$(ADAPT)
ADAPT_PATCHES := $(REV_PATCHES) $(sort $(wildcard eco/$(ADAPT)/*.patch))
ADAPT_DESIGN := $(ADAPT_DIR)/design.json
ADAPT_SYNTH := $(ADAPT_DIR)/synth
ADAPT_NETLIST := $(ADAPT_SYNTH)/$(TOP).v
ADAPT_FLOW := $(ADAPT_DIR)/flow
ADAPT_CONFIG := signoff/beq_$(ADAPT).toml
ADAPT_VIEWS := $(ADAPT_DIR)/views
ADAPT_REPORTS := $(ADAPT_DIR)/reports
ADAPT_CHAINS := $(ADAPT_FLOW)/reports/scan_chains.txt
ADAPT_SIGNOFF_FLAGS ?=

.PHONY: adapt-sources adapt-synth adapt-function adapt-model-test adapt-cases adapt-simulator

# PATCHED COPY
adapt-sources: $(ADAPT_DESIGN)

$(ADAPT_DIR)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCES) $(ADAPT_PATCHES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW) grade.mk adapt.mk,$(ADAPT) $(GRADE_PERIOD))

$(ADAPT_DESIGN): $(ADAPT_DIR)/sources.sha $(GRADE_DESIGN)
	@rm -rf $(ADAPT_DIR)/src && mkdir -p $(ADAPT_DIR)/src
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ADAPT_DIR)/src
	@for patch in $(ADAPT_PATCHES); do patch -s -p1 -d $(ADAPT_DIR)/src < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["model"] = p + d["model"]; d["flow"]["sdc"] = [sys.argv[4]]; \
		clock = [c for c in d["clocks"] if c["port"] == "clk"][0]; clock["period_ns"] = clock["target_ns"] = float(sys.argv[5]); \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(ADAPT_DIR)/src/design.json $(ADAPT_DIR)/src $@ $(GRADE_SDC)/func.sdc $(GRADE_PERIOD)
	@echo "adaptation copy: $(ADAPT_DIR)/src ($(words $(ADAPT_PATCHES)) patches), clk at $(GRADE_PERIOD) ns"

# SYNTHESIS OF THE PATCHED RTL
# The second make synthesizes by the main rule, so this one is left out there.
adapt-synth: $(ADAPT_NETLIST)

ifneq ($(SYNTH_DIR),$(ADAPT_SYNTH))
$(ADAPT_NETLIST): $(ADAPT_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ADAPT_DESIGN) SYNTH_DIR=$(ADAPT_SYNTH) SDC_FUNC=$(GRADE_SDC)/func.sdc
endif

# CHECKS OF THE PATCHED COPY
adapt-function: $(ADAPT_DESIGN)
	signoff run $(ADAPT_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$(ADAPT)_function

adapt-model-test: $(ADAPT_DESIGN)
	python3 $(ADAPT_DIR)/src/model/test_model.py

# The cases of the mode bit, written by the patched generator into tests/cases. Only the bench
# of this copy plays them, and the generator writes every other case as before.
ADAPT_CASES := adapt_switch adapt_limits adapt_sweep

adapt-cases: $(ADAPT_DESIGN)
	python3 $(ADAPT_DIR)/src/model/gen_cases.py --out tests/cases $(ADAPT_CASES)

# BENCH OF THE COPY IN THE SIMULATOR
# Sign-off runs the bench in Verilator. This target runs each of the copy's bench runs in the
# project's simulator too, with the copy's clock period, and fails unless every run passes.
ADAPT_SIMULATOR := $(ADAPT_DIR)/simulator

adapt-simulator: $(ADAPT_DESIGN)
	@mkdir -p $(ADAPT_SIMULATOR)
	@{ echo "+define+FUNCTIONAL"; \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(ADAPT_DESIGN); \
		for model in $(NTAPS16_MODELS); do echo $$model; done; \
		for cells in $(NTAPS16_CELLS); do echo "-v $$cells"; done; } > $(ADAPT_SIMULATOR)/files.f
	@period=$$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' $(ADAPT_DESIGN)); \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ADAPT_DESIGN) > $(ADAPT_SIMULATOR)/runs.txt; \
	status=0; number=0; while read -r plusargs; do \
		number=$$((number + 1)); log=$(ADAPT_SIMULATOR)/run$$number.log; \
		$(SIM_BENCH) $(ADAPT_SIMULATOR)/files.f $$plusargs +period_ns=$$period < /dev/null > $$log 2>&1; \
		last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); echo "$$plusargs: $${last:-no verdict}"; \
		[ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log || status=1; \
	done < $(ADAPT_SIMULATOR)/runs.txt; exit $$status

# STAMPS OF THE COPIES IN THE SYNTHESIS
# As for release 2.1, the stamps and recipes of the copies read the project's constraint file.
$(ADAPT_DESIGN): override SDC_FUNC := constraints/func.sdc

# KEPT TIE PAIRS
# The revision wrapper stays as written, so that this copy's netlist has the tie pairs of
# release 2.1.
$(ADAPT_NETLIST): export SYNTH_HOOK := $(REV_SYNTH_HOOK)
$(ADAPT_NETLIST): $(ADAPT_SYNTH)/hook.sha

$(ADAPT_SYNTH)/hook.sha: FORCE
	@$(call stamp,$@,$(REV_SYNTH_HOOK),)
	@if [ $@ -nt $(ADAPT_NETLIST) ]; then rm -f $(ADAPT_SYNTH)/inputs.sha; fi

# METAL-ONLY ECO ON THE ROUTED DATABASE OF RELEASE 2.1
# The ECO reads release 2.1's final database with the grade's constraints and settings. The
# scan chains are those of release 2.1, since no flop is added or moved.
ADAPT_COMMON := $(REV_COMMON)
ADAPT_ENV = FLOW_NETLIST=$(ADAPT_NETLIST) FLOW_TOP=$(TOP) FLOW_SDC=$(GRADE_SDC)/flow.sdc FLOW_REPORTS=$(ADAPT_FLOW)/reports \
	FLOW_OVERRIDE=$(GRADE_SETTINGS)

.PHONY: adapt adapt-layout

adapt: rev
	@$(MAKE) --no-print-directory adapt-layout

adapt-layout: $(ADAPT_FLOW)/final.gds $(ADAPT_NETLIST)

$(ADAPT_FLOW)/eco.sha: FORCE
	@$(call stamp,$@,$(REV_FLOW)/final.odb eco/$(ADAPT)/eco.tcl $(ADAPT_COMMON),$(GRADE_SETTINGS))

$(ADAPT_FLOW)/eco.odb: $(ADAPT_FLOW)/eco.sha
	@echo "$(LAYOUT_TOOL): ECO $(ADAPT)"
	@mkdir -p $(ADAPT_FLOW)/reports $(ADAPT_FLOW)/logs
	@$(ADAPT_ENV) FLOW_IN=$(REV_FLOW)/final.odb FLOW_OUT=$@ \
		$(call run_layout,eco/$(ADAPT)/eco.tcl,$(ADAPT_FLOW)/logs/eco.log,$(CHECKS_11_eco),$(ALLOW_11_eco))
	@cp $(REV_CHAINS) $(ADAPT_CHAINS)

$(ADAPT_FLOW)/final.sha: $(ADAPT_FLOW)/eco.odb FORCE
	@$(call stamp,$@,$(ADAPT_FLOW)/eco.odb flow/final.tcl $(ADAPT_COMMON),$(GRADE_SETTINGS))

$(ADAPT_FLOW)/final.def: $(ADAPT_FLOW)/final.sha
	@echo "$(LAYOUT_TOOL): ECO $(ADAPT) final"
	@$(ADAPT_ENV) FLOW_IN=$(ADAPT_FLOW)/eco.odb FLOW_OUT=$(ADAPT_FLOW)/final.odb FLOW_DEF=$@ \
		$(call run_layout,flow/final.tcl,$(ADAPT_FLOW)/logs/final.log,$(CHECKS_11_eco),$(ALLOW_11_eco))

$(ADAPT_FLOW)/final.gds: $(ADAPT_FLOW)/final.def flow/merge_gds.py
	@echo "GDS merge: $@"
	@klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd top_name=$(TOP) -rd map_file=$(LAYER_MAP) \
		-rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" > $(ADAPT_FLOW)/logs/merge_gds.log 2>&1 || { tail -20 $(ADAPT_FLOW)/logs/merge_gds.log; exit 1; }
	@tail -1 $(ADAPT_FLOW)/logs/merge_gds.log

# SIGN-OFF OF RELEASE 2.2
# The whole sign-off of the ECO's layout, its views from the sign-off's parasitics, and the
# own checks on its final layout and netlist: the clock report, utilization, model check, scan
# flush, four-state check, spare check with the list of used spares, the proof of the revision
# field, the slack of each unit and of the changed paths, and the mask list.
ADAPT_VIEW_MAKE = $(GRADE_MAKE) VIEW_LAYOUT=$(ADAPT_FLOW) VIEW_DIR=$(ADAPT_VIEWS) SIGNOFF_CONFIG=$(ADAPT_CONFIG) \
	SCAN_CHAINS=$(ADAPT_CHAINS) REPORT_DIR=$(ADAPT_REPORTS)

.PHONY: adapt-signoff adapt-views adapt-early adapt-picture adapt-unit-slack adapt-masks

adapt-signoff: adapt
	@status=0; \
	signoff run $(ADAPT_CONFIG) -j $(THREADS) $(ADAPT_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory adapt-views VIEW_PARASITICS=$(SIGNOFF_OUT)/beq_$(ADAPT)/parasitics || status=1; \
	$(ADAPT_VIEW_MAKE) utilization || status=1; \
	$(ADAPT_VIEW_MAKE) model-check model-check-bad MODEL_CHECK_VIEWS=$(ADAPT_VIEWS) MODEL_CHECK_DEF=$(ADAPT_FLOW)/final.def \
		MODEL_CHECK_DIR=$(ADAPT_DIR)/model_check || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(ADAPT_FLOW)/final.v --chains $(ADAPT_CHAINS) \
		--work $(ADAPT_REPORTS)/scan_flush || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(ADAPT_FLOW)/final.v --work $(ADAPT_REPORTS)/fourstate || status=1; \
	$(MAKE) --no-print-directory spare-check-adapt spare-check-adapt-bad || status=1; \
	$(MAKE) --no-print-directory adapt-equivalence adapt-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory adapt-unit-slack || status=1; \
	$(MAKE) --no-print-directory adapt-masks || status=1; \
	exit $$status

adapt-views: adapt
	@$(ADAPT_VIEW_MAKE) views
	@mkdir -p $(ADAPT_REPORTS) && cp $(ADAPT_VIEWS)/clock_report.txt $(ADAPT_REPORTS)/clock_report.txt

# The sign-off's early check on the ECO's layout
adapt-early: adapt
	signoff run $(ADAPT_CONFIG) --early $(ADAPT_FLOW)/final.def -j $(THREADS) --out $(SIGNOFF_OUT)/$(ADAPT)_early

# Picture of the used spares and the moved revision ties on the final layout
adapt-picture: adapt
	@klayout -zz -r scripts/eco_picture.py -rd def_file=$(ADAPT_FLOW)/final.def -rd lef_files="$(filter-out %tech.lef,$(KIT_LEFS))" \
		-rd patterns="$$(cut -d' ' -f1 $(ADAPT_FLOW)/reports/spares_used.txt | tr '\n' ' ') u_regs.u_revision.g_bit?0?.* u_regs.u_revision.g_bit?1?.*" \
		-rd png=$(ADAPT_DIR)/layout_adapt.png -rd pixels=900

# Worst setup slack of each unit, of the filter's mode register and the read-data bit 9, and of
# the new paths, on the final layouts of releases 2.1 and 2.2 with their sign-off extractions.
ADAPT_ENDPOINTS := u_fir.mode_q$$_DFFE_PP_/D u_regs.rdata_q[9]$$_DFFE_PP_/D

# $(1): final DEF, $(2): slow SPEF, $(3): report, $(4): nets
define adapt_unit_slack
UNIT_DEF=$(1) UNIT_SDC=$(GRADE_SDC)/func.sdc UNIT_SPEF=$(2) UNIT_REPORT=$(3) UNIT_ENDPOINTS='$(ADAPT_ENDPOINTS)' UNIT_THROUGH='$(4)' \
	openroad -exit -no_splash -threads $(THREADS) scripts/unit_slack.tcl > $(3:.txt=.log) 2>&1 || { tail -5 $(3:.txt=.log); exit 1; }
endef

adapt-unit-slack:
	@mkdir -p $(ADAPT_REPORTS)
	@$(call adapt_unit_slack,$(REV_FLOW)/final.def,$(SIGNOFF_OUT)/beq_$(REV)/parasitics/$(SPEF_slow),$(ADAPT_REPORTS)/unit_slack_2_1.txt,)
	@$(call adapt_unit_slack,$(ADAPT_FLOW)/final.def,$(SIGNOFF_OUT)/beq_$(ADAPT)/parasitics/$(SPEF_slow),$(ADAPT_REPORTS)/unit_slack.txt,eco_adapt_dd eco_adapt_select)
	@tail -4 $(ADAPT_REPORTS)/unit_slack_2_1.txt
	@tail -5 $(ADAPT_REPORTS)/unit_slack.txt

# The masks that release 2.2 changes, and the compare's rejection of a moved cell
adapt-masks: adapt
	@$(MAKE) --no-print-directory mask-compare mask-compare-bad MASK_BEFORE=$(REV_FLOW)/final.gds MASK_AFTER=$(ADAPT_FLOW)/final.gds \
		MASK_REPORT=$(ADAPT_REPORTS)/masks.txt

# EQUIVALENCE OF THE REVISION FIELD
# The ECO's final netlist against the patched RTL, with the hints of this copy's synthesis,
# and a copy of it with bit ADAPT_BAD_BIT on the wrong tie of its pair, which must be refuted.
ADAPT_EQ_NETLIST := $(ADAPT_FLOW)/final.v
ADAPT_EQ_DIR := $(shell mkdir -p build && realpath build)/eco/$(ADAPT)/equivalence
ADAPT_BAD_BIT ?= 1

.PHONY: adapt-equivalence adapt-equivalence-bad

adapt-equivalence adapt-equivalence-bad: RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ADAPT_DESIGN))

# $(1): working folder, $(2): options of the netlist copy
define adapt_equivalence_inputs
test -d $(ADAPT_SYNTH)/stages || { echo "no synthesis hints in $(ADAPT_SYNTH)/stages"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/inputs
python3 eco/$(REV)/netlist_copy.py $(ADAPT_EQ_NETLIST) $(1)/inputs/netlist.v --drop-output scan_out $(2)
cp -r $(ADAPT_SYNTH)/stages $(1)/inputs/stages
$(call equivalence_reference,$(1))
$(call equivalence_job,$(1)/job.yaml)
endef

adapt-equivalence: $(ADAPT_DESIGN) $(ADAPT_NETLIST) $(ADAPT_FLOW)/final.def
	@echo "equivalence: $(ADAPT_EQ_NETLIST)"
	@$(call adapt_equivalence_inputs,$(ADAPT_EQ_DIR))
	@$(call equivalence_check,$(ADAPT_EQ_DIR))

adapt-equivalence-bad: $(ADAPT_DESIGN) $(ADAPT_NETLIST) $(ADAPT_FLOW)/final.def
	@echo "equivalence, bit $(ADAPT_BAD_BIT) on the wrong tie: $(ADAPT_EQ_NETLIST)"
	@$(call adapt_equivalence_inputs,$(ADAPT_EQ_DIR)_bad,--wrong-tie $(ADAPT_BAD_BIT))
	@$(call equivalence_refuted,$(ADAPT_EQ_DIR)_bad)
