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

.PHONY: adapt-sources adapt-synth adapt-function adapt-model-test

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
