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
rev-synth: $(REV_NETLIST)

$(REV_NETLIST): $(REV_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(REV_DESIGN) SYNTH_DIR=$(REV_SYNTH) SDC_FUNC=$(GRADE_SDC)/func.sdc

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
