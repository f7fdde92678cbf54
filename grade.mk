# RELEASE 2.0: THE 160 MHZ GRADE
# The grade is a new implementation of release 1.1's function at a 6.25 ns core clock. Its
# sources are the project's sources with the patches of release 1.1 and then the grade's own
# timing patches applied, in that order, to a copy under build/, so that rtl/ stays frozen.
# Its constraints are the project's constraint files with the grade's core period, and its
# flow is the project's stage scripts with the grade's settings and designed clock structure.
GRADE := 160
GRADE_PERIOD := 6.25
GRADE_DIR := build/grade/$(GRADE)
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SDC := $(GRADE_DIR)/constraints
GRADE_SYNTH := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH)/$(TOP).v
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/beq_$(GRADE).toml
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_REPORTS := $(GRADE_DIR)/reports
GRADE_CHAINS := $(GRADE_FLOW)/reports/scan_chains.txt
GRADE_SIGNOFF_FLAGS ?=

# The grade is a drop-in for release 1.0, so its pins are copied from release 1.0's layout.
# They stand in flow/release_1_0_pins.def, written from that layout's grid stage.
GRADE_PIN_SOURCE := flow/release_1_0_pins.def
GRADE_START := $(GRADE_DESIGN)

.PHONY: grade grade-sources grade-synth grade-place grade-clock grade-route grade-function grade-early grade-ci-flow \
	grade-equivalence grade-signoff grade-views grade-timing grade-model-test grade-picture grade-classes

grade: $(GRADE_START)
	@$(GRADE_MAKE) gds

# PATCHED COPY
# The copy's design description names its own files and the grade's constraints, and gives
# clk the grade's period, which the sign-off passes to the bench.
grade-sources: $(GRADE_DESIGN)

$(GRADE_DIR)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCES) $(GRADE_PATCHES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW) grade.mk,$(GRADE) $(GRADE_PERIOD))

$(GRADE_DESIGN): $(GRADE_DIR)/sources.sha
	@rm -rf $(GRADE_DIR)/src $(GRADE_SDC) && mkdir -p $(GRADE_DIR)/src $(GRADE_SDC)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(GRADE_DIR)/src
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_DIR)/src < $$patch || exit 1; done
	@$(foreach sdc,$(SDC_FUNC) $(SDC_SHIFT) $(SDC_FLOW),$(call grade_sdc,$(sdc),$(GRADE_SDC)/$(notdir $(sdc))) &&) true
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["model"] = p + d["model"]; d["flow"]["sdc"] = [sys.argv[4]]; \
		clock = [c for c in d["clocks"] if c["port"] == "clk"][0]; clock["period_ns"] = clock["target_ns"] = float(sys.argv[5]); \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(GRADE_DIR)/src/design.json $(GRADE_DIR)/src $@ $(GRADE_SDC)/func.sdc $(GRADE_PERIOD)
	@echo "grade copy: $(GRADE_DIR)/src ($(words $(GRADE_PATCHES)) patches), clk at $(GRADE_PERIOD) ns"

# The core period of release 1.0 is written out in the clock and in each one-period bound of
# the crossings and resets. Every one of them takes the grade's period, and a file in which
# the count of replaced figures differs from the count found stops the build.
# $(1): constraint file, $(2): the grade's copy
define grade_sdc
found=$$(grep -o '6\.944' $(1) | wc -l); sed 's/\b6\.944\b/$(GRADE_PERIOD)/g' $(1) > $(2); \
	left=$$(grep -c '6\.944' $(2) || true); made=$$(grep -o '\b$(GRADE_PERIOD)\b' $(2) | wc -l); \
	if [ "$$left" != 0 ] || [ "$$made" != "$$found" ]; then echo "$(2): $$found periods found, $$made written, $$left left"; exit 1; fi
endef

# FLOW OF THE GRADE
# The grade runs the project's stages through the main Makefile, in its own folders. Its
# settings file is an input of every stage, so that a change to it redoes them.
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_SYNTH) FLOW_DIR=$(GRADE_FLOW) \
	SDC_FUNC=$(GRADE_SDC)/func.sdc SDC_SHIFT=$(GRADE_SDC)/shift.sdc SDC_FLOW=$(GRADE_SDC)/flow.sdc \
	FLOW_OVERRIDE=$(GRADE_SETTINGS) FLOW_EXTRA=$(GRADE_SETTINGS) SCRIPT_08_clock_tree=flow/clock_trunk.tcl EXTRA_STAGES=12_max_rc \
	SCRIPT_03_pins=flow/pins_copy.tcl EXTRA_03_pins=$(GRADE_PIN_SOURCE) \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) VIEW_DIR=$(GRADE_VIEWS) REPORT_DIR=$(GRADE_REPORTS) SCAN_CHAINS=$(GRADE_CHAINS) \
	EQ_DIR=$(shell mkdir -p build && realpath build)/grade/$(GRADE)/flow/equivalence

# The grade's last stage repairs on the parasitics of the sign-off's RC corners, and ends on
# the checks of the ECO stage.
CHECKS_12_max_rc = $(CHECKS_11_eco)
ALLOW_12_max_rc = $(ALLOW_11_eco)

grade-synth: $(GRADE_START)
	@$(GRADE_MAKE) synth

grade-place: $(GRADE_START)
	@$(GRADE_MAKE) place

grade-clock: $(GRADE_START)
	@$(GRADE_MAKE) clock

grade-route: $(GRADE_START)
	@$(GRADE_MAKE) route

grade-timing: $(GRADE_START)
	@$(GRADE_MAKE) timing

grade-picture: grade
	@$(GRADE_MAKE) picture

# CHECKS OF THE GRADE
grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$(GRADE)_function

grade-model-test: $(GRADE_DESIGN)
	python3 $(GRADE_DIR)/src/model/test_model.py

grade-ci-flow: $(GRADE_START)
	@$(GRADE_MAKE) place check-floorplan

grade-equivalence: $(GRADE_START)
	@$(GRADE_MAKE) equivalence

grade-early: $(GRADE_START)
	@$(GRADE_MAKE) place
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/07_detail_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/$(GRADE)_early

# SIGN-OFF OF RELEASE 2.0
# The whole sign-off of the grade's final layout, then its views from the sign-off's
# parasitics, and the own scripts on the final netlist.
grade-signoff: grade
	@status=0; \
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(GRADE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-views VIEW_PARASITICS=$(SIGNOFF_OUT)/beq_$(GRADE)/parasitics || status=1; \
	$(GRADE_MAKE) VIEW_LAYOUT=$(GRADE_FLOW) utilization || status=1; \
	$(GRADE_MAKE) model-check model-check-bad MODEL_CHECK_VIEWS=$(GRADE_VIEWS) MODEL_CHECK_DEF=$(GRADE_FLOW)/final.def \
		MODEL_CHECK_DIR=$(GRADE_DIR)/model_check || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(GRADE_FLOW)/final.v --chains $(GRADE_CHAINS) \
		--work $(GRADE_REPORTS)/scan_flush || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(GRADE_FLOW)/final.v --work $(GRADE_REPORTS)/fourstate || status=1; \
	exit $$status

grade-views: grade
	@$(GRADE_MAKE) views VIEW_LAYOUT=$(GRADE_FLOW)
	@mkdir -p $(GRADE_REPORTS) && cp $(GRADE_VIEWS)/clock_report.txt $(GRADE_REPORTS)/clock_report.txt

# PATH CLASSES
# Failing setup endpoints at the slow corner, sorted by class. The first report times the
# final layout of release 1.1 with the grade's constraints and its own sign-off extraction,
# the second the grade's placed layout with ideal clocks.
CLASS_ENV = CLASS_SDC=$(GRADE_SDC)/func.sdc
grade-classes: $(GRADE_START)
	@mkdir -p $(GRADE_REPORTS)
	@$(CLASS_ENV) CLASS_DEF=$(ECO_FLOW)/final.def CLASS_SPEF=$(ECO_VIEWS)/$(TOP)_slow.spef CLASS_REPORT=$(GRADE_REPORTS)/classes_release_1_1.txt \
		openroad -exit -no_splash -threads $(THREADS) scripts/path_classes.tcl > $(GRADE_REPORTS)/classes_release_1_1.log 2>&1 \
		|| { tail -5 $(GRADE_REPORTS)/classes_release_1_1.log; exit 1; }
	@$(GRADE_MAKE) place
	@$(CLASS_ENV) CLASS_DEF=$(GRADE_FLOW)/07_detail_place.def CLASS_REPORT=$(GRADE_REPORTS)/classes_placed.txt \
		openroad -exit -no_splash -threads $(THREADS) scripts/path_classes.tcl > $(GRADE_REPORTS)/classes_placed.log 2>&1 \
		|| { tail -5 $(GRADE_REPORTS)/classes_placed.log; exit 1; }
	@head -30 $(GRADE_REPORTS)/classes_release_1_1.txt $(GRADE_REPORTS)/classes_placed.txt
