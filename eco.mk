# ECO: TAP-SATURATION STATUS
# Release 1.0 is built from the frozen RTL and scripts. The ECO applies its patches to a copy
# of the sources, synthesizes that copy with the release's synthesis script for equivalence,
# and edits the final database of release 1.0 by script.
ECO := sat
ECO_DIR := build/eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONFIG := signoff/beq_$(ECO).toml
ECO_SOURCES := $(shell git ls-files rtl tb model design.json 2>/dev/null || find rtl tb model design.json -type f)
ECO_ENV = FLOW_NETLIST=$(ECO_NETLIST) FLOW_TOP=$(TOP) FLOW_SDC=$(SDC_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports FLOW_OVERRIDE=$(FLOW_OVERRIDE)

.PHONY: eco eco-sources eco-synth eco-signoff eco-function eco-views eco-model-test eco-cases eco-nets-bad eco-picture

eco: $(ECO_FLOW)/final.gds $(ECO_NETLIST)

# PATCHED COPY
# The copy holds the RTL, bench, model and design description with the patches applied.
# Its design description names the copy's files from the project's root.
eco-sources: $(ECO_DESIGN)

$(ECO_DIR)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco.mk,$(ECO))

$(ECO_DESIGN): $(ECO_DIR)/sources.sha
	@rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_DIR)/src
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/src < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(ECO_DIR)/src/design.json $(ECO_DIR)/src $@
	@echo "patched copy: $(ECO_DIR)/src ($(words $(ECO_PATCHES)) patches)"

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth

# NETS OF RELEASE 1.0
# The nets that the new logic reads are found on the final netlist of release 1.0.
$(ECO_DIR)/candidates.tcl: $(FLOW_DIR)/final.def eco/$(ECO)/find_nets.py
	@mkdir -p $(ECO_DIR) && python3 eco/$(ECO)/find_nets.py $(FLOW_DIR)/final.v $(STDCELL_SLOW_LIB) --out $@ > $(ECO_DIR)/candidates.log || { cat $(ECO_DIR)/candidates.log; exit 1; }

# ECO ON THE ROUTED DATABASE
$(ECO_FLOW)/eco.sha: $(FLOW_DIR)/final.def $(ECO_DIR)/candidates.tcl FORCE
	@$(call stamp,$@,$(FLOW_DIR)/final.odb $(ECO_DIR)/candidates.tcl eco/$(ECO)/eco.tcl $(FLOW_COMMON),$(FLOW_OVERRIDE))

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.sha
	@echo "$(LAYOUT_TOOL): ECO $(ECO)"
	@mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	@$(ECO_ENV) FLOW_IN=$(FLOW_DIR)/final.odb FLOW_OUT=$@ ECO_CANDIDATES=$(ECO_DIR)/candidates.tcl \
		$(call run_layout,eco/$(ECO)/eco.tcl,$(ECO_FLOW)/logs/eco.log,$(CHECKS_11_eco),$(ALLOW_11_eco))

$(ECO_FLOW)/final.sha: $(ECO_FLOW)/eco.odb FORCE
	@$(call stamp,$@,$(ECO_FLOW)/eco.odb flow/final.tcl $(FLOW_COMMON),$(FLOW_OVERRIDE))

$(ECO_FLOW)/final.def: $(ECO_FLOW)/final.sha
	@echo "$(LAYOUT_TOOL): ECO $(ECO) final"
	@$(ECO_ENV) FLOW_IN=$(ECO_FLOW)/eco.odb FLOW_OUT=$(ECO_FLOW)/final.odb FLOW_DEF=$@ \
		$(call run_layout,flow/final.tcl,$(ECO_FLOW)/logs/final.log,$(CHECKS_11_eco),$(ALLOW_11_eco))

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/merge_gds.py
	@echo "GDS merge: $@"
	@klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd top_name=$(TOP) -rd map_file=$(LAYER_MAP) \
		-rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" > $(ECO_FLOW)/logs/merge_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/merge_gds.log; exit 1; }
	@tail -1 $(ECO_FLOW)/logs/merge_gds.log

# SIGN-OFF OF RELEASE 1.1
# The same steps as for release 1.0, on the ECO's layout, views and reports.
ECO_VIEWS := $(ECO_DIR)/views
ECO_REPORTS := $(ECO_DIR)/reports
ECO_CHAINS := $(ECO_FLOW)/reports/scan_chains.txt
ECO_SIGNOFF_FLAGS ?=

eco-signoff: $(ECO_FLOW)/final.gds $(ECO_NETLIST)
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-views VIEW_PARASITICS=$(SIGNOFF_OUT)/beq_$(ECO)/parasitics || status=1; \
	$(MAKE) --no-print-directory utilization VIEW_LAYOUT=$(ECO_FLOW) REPORT_DIR=$(ECO_REPORTS) || status=1; \
	$(MAKE) --no-print-directory eco-nets-bad || status=1; \
	$(MAKE) --no-print-directory model-check model-check-bad MODEL_CHECK_VIEWS=$(ECO_VIEWS) MODEL_CHECK_DEF=$(ECO_FLOW)/final.def \
		MODEL_CHECK_DIR=$(ECO_DIR)/model_check || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(ECO_FLOW)/final.v --chains $(ECO_CHAINS) \
		--work $(ECO_REPORTS)/scan_flush || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(ECO_FLOW)/final.v --work $(ECO_REPORTS)/fourstate || status=1; \
	exit $$status

eco-views: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory views VIEW_LAYOUT=$(ECO_FLOW) VIEW_DIR=$(ECO_VIEWS) SIGNOFF_CONFIG=$(ECO_CONFIG) SCAN_CHAINS=$(ECO_CHAINS)
	@mkdir -p $(ECO_REPORTS) && cp $(ECO_VIEWS)/clock_report.txt $(ECO_REPORTS)/clock_report.txt

# Lock, bench, coverage and mutants of release 1.1 on the patched copy
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$(ECO)_function

# The model's self-test on the patched copy
eco-model-test: $(ECO_DESIGN)
	python3 $(ECO_DIR)/src/model/test_model.py

# The cases of both releases, written by the patched generator into tests/cases. The cases of
# release 1.0 come out unchanged.
eco-cases: $(ECO_DESIGN)
	python3 $(ECO_DIR)/src/model/gen_cases.py --out tests/cases

# The net finder must find no clamp decision for a limit that the netlist does not have.
eco-nets-bad: $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)
	@if python3 eco/$(ECO)/find_nets.py $(FLOW_DIR)/final.v $(STDCELL_SLOW_LIB) --bad --out $(ECO_DIR)/candidates_bad.tcl > $(ECO_DIR)/candidates_bad.log 2>&1; then \
		echo "net finder found a clamp decision for a limit that the netlist does not have"; exit 1; \
	else tail -1 $(ECO_DIR)/candidates_bad.log; echo "net finder rejected the wrong limit, as it must"; fi

# Picture of the ECO's cells on the final layout
eco-picture: $(ECO_FLOW)/final.def
	@klayout -zz -r scripts/eco_picture.py -rd def_file=$< -rd lef_files="$(filter-out %tech.lef,$(KIT_LEFS))" \
		-rd patterns="eco_sat_[0-9]* u_regs.sat_* u_lms.overflow*" -rd png=$(ECO_DIR)/layout_eco.png -rd pixels=900
