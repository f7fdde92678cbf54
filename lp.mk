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
