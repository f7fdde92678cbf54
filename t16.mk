# RELEASE 4.0: THE 16-TAP DERIVATIVE AT 144 MHZ
# Release 4.0 is release 3.0's function at NTAPS = 16 and the specification's 6.944 ns core
# clock, in its own outline. Its sources are release 3.0's copy with the patches of t16/
# applied last, under build/, and its constraints are release 1.0's. Its flow is the project's
# stage scripts with release 3.0's settings and its own, which follow them.
T16 := t16
T16_DIR := build/$(T16)
T16_PATCHES := $(LP_PATCHES) $(sort $(wildcard t16/*.patch))
T16_DESIGN := $(T16_DIR)/design.json
T16_SYNTH := $(T16_DIR)/synth
T16_NETLIST := $(T16_SYNTH)/$(TOP).v
T16_FLOW := $(T16_DIR)/flow
T16_CONFIG := signoff/beq_$(T16).toml
T16_VIEWS := $(T16_DIR)/views
T16_REPORTS := $(T16_DIR)/reports
T16_CHAINS := $(T16_FLOW)/reports/scan_chains.txt
T16_CASES := tests/cases/$(T16)
T16_SIGNOFF_FLAGS ?=

.PHONY: t16-sources t16-synth t16-size t16-function t16-model-test t16-cases

# PATCHED COPY
t16-sources: $(T16_DESIGN)

$(T16_DIR)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_SOURCES) $(T16_PATCHES) t16.mk,$(T16))

$(T16_DESIGN): $(T16_DIR)/sources.sha
	@rm -rf $(T16_DIR)/src && mkdir -p $(T16_DIR)/src
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(T16_DIR)/src
	@for patch in $(T16_PATCHES); do patch -s -p1 -d $(T16_DIR)/src < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["model"] = p + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(T16_DIR)/src/design.json $(T16_DIR)/src $@
	@grep -q "parameter NTAPS = 16" $(T16_DIR)/src/rtl/beq.v || { echo "release 4.0 copy is not at NTAPS = 16"; exit 1; }
	@echo "release 4.0 copy: $(T16_DIR)/src ($(words $(T16_PATCHES)) patches), NTAPS = 16"

# CASES AT 16 TAPS
# The copy's model writes every case at 16 taps into a folder of its own, so that the cases of
# releases 1.0 to 3.0 stay as they are. The list of extra cases is written here too.
t16-cases: $(T16_DESIGN)
	@python3 $(T16_DIR)/src/model/gen_cases.py --ntaps 16 --out $(T16_CASES)
	@python3 $(T16_DIR)/src/model/gen_mutant_cases.py --ntaps 16 --out $(T16_CASES)
	@python3 $(T16_DIR)/src/model/gen_live_writes.py --ntaps 16 --out $(T16_CASES)
	@printf '%s\n' "// case folders that the random run plays after its own case, one a line" mutant_step_rounding > $(T16_CASES)/extra_cases

# SYNTHESIS OF THE PATCHED RTL
t16-synth: $(T16_NETLIST)

ifneq ($(SYNTH_DIR),$(T16_SYNTH))
$(T16_NETLIST): $(T16_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(T16_DESIGN) SYNTH_DIR=$(T16_SYNTH)
endif

# KEPT TIE PAIRS
# The revision wrapper stays as written, so that the netlist carries both ties of every pair.
$(T16_NETLIST): export SYNTH_HOOK := $(REV_SYNTH_HOOK)
$(T16_NETLIST): $(T16_SYNTH)/hook.sha

$(T16_SYNTH)/hook.sha: FORCE
	@$(call stamp,$@,$(REV_SYNTH_HOOK),)
	@if [ $@ -nt $(T16_NETLIST) ]; then rm -f $(T16_SYNTH)/inputs.sha; fi

# CHECKS OF THE PATCHED COPY
t16-function: $(T16_DESIGN)
	signoff run $(T16_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$(T16)_function

t16-model-test: $(T16_DESIGN)
	python3 $(T16_DIR)/src/model/test_model.py

# FLOW OF RELEASE 4.0
# The project's stages in release 4.0's own folders, with release 3.0's settings and then its
# own: the designed clock structure, spare clusters and revision tie pairs placed with the
# design, and the repair at the sign-off's RC corners. The pins are placed anew on the new
# edges in release 1.0's order, read from flow/release_1_0_pins.def.
T16_SETTINGS := t16/settings.tcl
T16_PIN_ORDER := flow/release_1_0_pins.def
T16_START := $(T16_DESIGN)
T16_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(T16_DESIGN) SYNTH_DIR=$(T16_SYNTH) FLOW_DIR=$(T16_FLOW) \
	FLOW_OVERRIDE=$(T16_SETTINGS) FLOW_EXTRA="$(GRADE_SETTINGS) $(LP_SETTINGS) $(T16_SETTINGS)" \
	SCRIPT_07_detail_place=lp/detail_place.tcl SCRIPT_08_clock_tree=flow/clock_trunk.tcl EXTRA_STAGES=12_max_rc \
	SCRIPT_03_pins=flow/pins_ordered.tcl EXTRA_03_pins=$(T16_PIN_ORDER) \
	SIGNOFF_CONFIG=$(T16_CONFIG) VIEW_DIR=$(T16_VIEWS) REPORT_DIR=$(T16_REPORTS) SCAN_CHAINS=$(T16_CHAINS) \
	EQ_DIR=$(shell mkdir -p build && realpath build)/$(T16)/flow/equivalence

.PHONY: t16 t16-floorplan t16-place t16-clock t16-route t16-timing t16-picture t16-ci-flow t16-equivalence t16-early

t16-size: $(T16_NETLIST)
	@$(T16_MAKE) size

t16: $(T16_START)
	@$(T16_MAKE) gds

t16-floorplan: $(T16_START)
	@$(T16_MAKE) floorplan

t16-place: $(T16_START)
	@$(T16_MAKE) place

t16-clock: $(T16_START)
	@$(T16_MAKE) clock

t16-route: $(T16_START)
	@$(T16_MAKE) route

t16-timing: $(T16_START)
	@$(T16_MAKE) timing

t16-picture: t16
	@PICTURE_DEF=$(T16_FLOW)/final.def PICTURE_PNG=$(T16_DIR)/layout_t16.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/picture.tcl > $(T16_DIR)/picture.log 2>&1 || { tail -20 $(T16_DIR)/picture.log; exit 1; }
	@echo "picture: $(T16_DIR)/layout_t16.png"

t16-ci-flow: $(T16_START)
	@$(T16_MAKE) place check-floorplan
	@$(MAKE) --no-print-directory t16-check-floorplan-bad

# The own checks of the placed layout with their bad inputs: the floorplan check with wrong
# settings and with a scan chain inverted ahead of a flop, and the scan flush with a wrong
# chain length.
.PHONY: t16-placed-checks
t16-placed-checks: $(T16_START)
	@$(T16_MAKE) place check-floorplan-bad check-scan-inverted-bad check-scan-flush check-scan-flush-bad

t16-equivalence: $(T16_START)
	@$(T16_MAKE) equivalence

t16-early: $(T16_START)
	@$(T16_MAKE) place
	signoff run $(T16_CONFIG) --early $(T16_FLOW)/07_detail_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/$(T16)_early

# The floorplan check must reject the derivative with two pins of one edge swapped: here
# smp_valid and smp_ready trade places in a copy of the placed layout.
T16_SWAPPED := $(T16_FLOW)/pins_swapped.def

.PHONY: t16-check-floorplan-bad

t16-check-floorplan-bad: $(T16_START)
	@$(T16_MAKE) place
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		place = lambda name: re.search(r"\n\s+- " + re.escape(name) + r" .*?((?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+)", text, re.S); \
		first, second = place("smp_valid"), place("smp_ready"); \
		assert first and second, "pins not found"; \
		spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))]); \
		out = text[:spans[0][0][0]] + spans[0][1] + text[spans[0][0][1]:spans[1][0][0]] + spans[1][1] + text[spans[1][0][1]:]; \
		open(sys.argv[2], "w").write(out)' $(T16_FLOW)/07_detail_place.def $(T16_SWAPPED)
	@if CHECK_DEF=$(T16_SWAPPED) CHECK_REPORT=$(T16_FLOW)/reports/floorplan_check_swapped.txt FLOW_OVERRIDE=$(T16_SETTINGS) \
		openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(T16_FLOW)/logs/check_floorplan_swapped.log 2>&1; then \
		echo "floorplan check passed the derivative with two pins swapped"; exit 1; \
	elif grep -q "^FAIL 22 pins on the west edge in the order" $(T16_FLOW)/reports/floorplan_check_swapped.txt; then \
		grep "^FAIL" $(T16_FLOW)/reports/floorplan_check_swapped.txt; echo "floorplan check rejected the swapped pins, as it must"; \
	else tail -3 $(T16_FLOW)/logs/check_floorplan_swapped.log; echo "floorplan check failed before it read the pin order"; exit 1; fi

# SUPPLY SOURCES
# The [power] sources of the sign-off configuration follow the outline, so they are written
# from the grid stage's straps and pasted into it.
.PHONY: t16-supply-sources

t16-supply-sources: $(T16_START)
	@$(T16_MAKE) floorplan
	@python3 scripts/supply_sources.py $(T16_FLOW)/04_grid.def

# SIGN-OFF OF RELEASE 4.0
# The whole sign-off of the final layout, its views from the sign-off's parasitics, and the
# own checks on the final layout and netlist: the clock report at both corners, utilization,
# model check, scan flush, four-state check, the floorplan check with the pin order of release
# 1.0's layout, spare check, the proof of the revision field, the slack of each unit and
# the power by unit.
T16_VIEW_MAKE = $(T16_MAKE) VIEW_LAYOUT=$(T16_FLOW)

.PHONY: t16-signoff t16-views t16-unit-slack t16-spare-check t16-power-by-unit t16-floorplan-final

t16-signoff: t16
	@status=0; \
	signoff run $(T16_CONFIG) -j $(THREADS) $(T16_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory t16-own-checks || status=1; \
	exit $$status

.PHONY: t16-own-checks
t16-own-checks: t16
	@status=0; \
	$(MAKE) --no-print-directory t16-views VIEW_PARASITICS=$(SIGNOFF_OUT)/beq_$(T16)/parasitics || status=1; \
	$(T16_VIEW_MAKE) utilization || status=1; \
	$(T16_VIEW_MAKE) model-check model-check-bad MODEL_CHECK_VIEWS=$(T16_VIEWS) MODEL_CHECK_DEF=$(T16_FLOW)/final.def \
		MODEL_CHECK_DIR=$(T16_DIR)/model_check || status=1; \
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(T16_FLOW)/final.v --chains $(T16_CHAINS) \
		--work $(T16_REPORTS)/scan_flush || status=1; \
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(T16_FLOW)/final.v --work $(T16_REPORTS)/fourstate || status=1; \
	$(MAKE) --no-print-directory t16-floorplan-final || status=1; \
	$(MAKE) --no-print-directory t16-spare-check || status=1; \
	$(MAKE) --no-print-directory t16-revision-equivalence t16-revision-equivalence-bad t16-merge-clones-bad || status=1; \
	$(MAKE) --no-print-directory t16-unit-slack || status=1; \
	$(MAKE) --no-print-directory t16-power-by-unit || status=1; \
	exit $$status

t16-views: t16
	@$(T16_VIEW_MAKE) views
	@mkdir -p $(T16_REPORTS) && cp $(T16_VIEWS)/clock_report.txt $(T16_REPORTS)/clock_report.txt

# The placed layout against its settings, with the pin order of release 1.0's layout, and the
# final layout's pins against the placed layout's. The check reads placed wiring only.
t16-floorplan-final: t16
	@mkdir -p $(T16_REPORTS)
	@CHECK_DEF=$(T16_FLOW)/07_detail_place.def CHECK_REPORT=$(T16_REPORTS)/floorplan_check.txt CHECK_PIN_ORDER_DEF=$(T16_PIN_ORDER) \
		FLOW_OVERRIDE=$(T16_SETTINGS) openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
		> $(T16_REPORTS)/floorplan_check.log 2>&1 || { tail -3 $(T16_REPORTS)/floorplan_check.log; grep -v "^PASS" $(T16_REPORTS)/floorplan_check.txt; exit 1; }
	@grep -e "order" -e "utilization" -e "PASSED" $(T16_REPORTS)/floorplan_check.txt
	@for layout in 07_detail_place final; do sed -n '/^PINS/,/^END PINS/p' $(T16_FLOW)/$$layout.def > $(T16_REPORTS)/pins_$$layout.txt; done
	@test -s $(T16_REPORTS)/pins_final.txt || { echo "no PINS section in $(T16_FLOW)/final.def"; exit 1; }
	@cmp -s $(T16_REPORTS)/pins_07_detail_place.txt $(T16_REPORTS)/pins_final.txt && echo "final pins: those of the placed layout" \
		|| { echo "the final layout's pins differ from the placed layout's"; exit 1; }

t16-spare-check: t16
	@$(MAKE) --no-print-directory spare-check spare-check-bad SPARE_DEF=$(T16_FLOW)/final.def SPARE_REPORTS=$(T16_REPORTS)

t16-unit-slack:
	@mkdir -p $(T16_REPORTS)
	@UNIT_DEF=$(T16_FLOW)/final.def UNIT_SDC=$(SDC_FUNC) UNIT_SPEF=$(SIGNOFF_OUT)/beq_$(T16)/parasitics/$(SPEF_slow) \
		UNIT_REPORT=$(T16_REPORTS)/unit_slack.txt openroad -exit -no_splash -threads $(THREADS) scripts/unit_slack.tcl \
		> $(T16_REPORTS)/unit_slack.log 2>&1 || { tail -5 $(T16_REPORTS)/unit_slack.log; exit 1; }
	@cat $(T16_REPORTS)/unit_slack.txt

t16-power-by-unit:
	@mkdir -p $(T16_REPORTS)
	@$(call power_by_unit,$(SIGNOFF_OUT)/beq_$(T16),$(T16_FLOW)/final.def,$(T16_REPORTS)/power_by_unit.txt)

# EQUIVALENCE OF THE REVISION FIELD
# The final netlist against the patched RTL, with the hints of this copy's synthesis, and a
# copy of it with bit T16_BAD_BIT on the wrong tie of its pair, which must be refuted.
T16_EQ_NETLIST := $(T16_FLOW)/final.v
T16_EQ_DIR := $(shell mkdir -p build && realpath build)/$(T16)/revision_equivalence
T16_BAD_BIT ?= 6

.PHONY: t16-revision-equivalence t16-revision-equivalence-bad

t16-revision-equivalence t16-revision-equivalence-bad: RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(T16_DESIGN))

# The clones that the clock tree stage makes of clock gates are merged back into their gates in
# the copy, because the proof pairs gates by name and leaves a clone's registers undecided.
# $(1): working folder, $(2): options of the netlist copy
define t16_equivalence_inputs
test -d $(T16_SYNTH)/stages || { echo "no synthesis hints in $(T16_SYNTH)/stages"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/inputs
python3 eco/$(REV)/netlist_copy.py $(T16_EQ_NETLIST) $(1)/inputs/netlist.v --drop-output scan_out --merge-clones split --merge-clones channel $(2)
cp -r $(T16_SYNTH)/stages $(1)/inputs/stages
$(call equivalence_reference,$(1))
$(call equivalence_job,$(1)/job.yaml)
endef

t16-revision-equivalence: $(T16_DESIGN) $(T16_NETLIST) $(T16_FLOW)/final.def
	@echo "equivalence: $(T16_EQ_NETLIST)"
	@$(call t16_equivalence_inputs,$(T16_EQ_DIR))
	@$(call equivalence_check,$(T16_EQ_DIR))

# The merge must refuse a clone whose enable comes from another net than its gate's: here the
# enable of the updater's clone is tied to its clock.
.PHONY: t16-merge-clones-bad
t16-merge-clones-bad: $(T16_FLOW)/final.def
	@mkdir -p $(T16_REPORTS)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		clone = re.search(r"\\u_lms\.u_gate\.u_cell_split\s+\(\.GATE\(([^()]*)\)", text); \
		assert clone, "no clone of the updater gate"; \
		open(sys.argv[2], "w").write(text[:clone.start(1)] + "clk" + text[clone.end(1):])' $(T16_EQ_NETLIST) $(T16_REPORTS)/clone_bad.v
	@if python3 eco/$(REV)/netlist_copy.py $(T16_REPORTS)/clone_bad.v $(T16_REPORTS)/clone_bad_copy.v --merge-clones split --merge-clones channel \
		> $(T16_REPORTS)/clone_bad.log 2>&1; then echo "the merge took a clone with another enable"; exit 1; \
	else tail -1 $(T16_REPORTS)/clone_bad.log; echo "the merge refused the clone with another enable, as it must"; fi

t16-revision-equivalence-bad: $(T16_DESIGN) $(T16_NETLIST) $(T16_FLOW)/final.def
	@echo "equivalence, bit $(T16_BAD_BIT) on the wrong tie: $(T16_EQ_NETLIST)"
	@$(call t16_equivalence_inputs,$(T16_EQ_DIR)_bad,--wrong-tie $(T16_BAD_BIT))
	@$(call equivalence_refuted,$(T16_EQ_DIR)_bad)

# STALL OVER A BOUNDARY ON BAD INPUTS
# The stall case must fail on two copies of its long stall: one of 7,000 cycles, which
# overflows the sample buffer (about 6,100 cycles fit behind an empty history buffer), and one
# moved to the boundary into the fourth dwell, after which the latency comes back only in the
# next to last dwell.
T16_STALL_BAD := $(T16_DIR)/stall_bad

.PHONY: t16-stall-bad

# $(1): copy, $(2): line of p3.ctl, $(3): its new value, $(4): the error the bench must give
define t16_stall_bad
rm -rf $(T16_STALL_BAD)/$(1) && mkdir -p $(T16_STALL_BAD)/$(1) && cp -r $(T16_CASES)/stall $(T16_STALL_BAD)/$(1)/stall; \
sed -i '$(2)s/.*/$(3)/' $(T16_STALL_BAD)/$(1)/stall/p3.ctl; \
$(SIM_BENCH) $(T16_STALL_BAD)/files.f +test=stall +cases=$(T16_STALL_BAD)/$(1) +period_ns=6.944 \
	> $(T16_STALL_BAD)/$(1).log 2>&1; \
grep -E "^ERROR" $(T16_STALL_BAD)/$(1).log | head -2; \
if grep -q "$(4)" $(T16_STALL_BAD)/$(1).log && grep -q "^BENCH FAIL" $(T16_STALL_BAD)/$(1).log; then \
	echo "$(1): rejected, as it must"; else echo "$(1): not rejected"; exit 1; fi
endef

t16-stall-bad: $(T16_DESIGN)
	@mkdir -p $(T16_STALL_BAD)
	@{ echo "+define+FUNCTIONAL"; \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(T16_DESIGN); \
		for model in $(NTAPS16_MODELS); do echo $$model; done; \
		for cells in $(NTAPS16_CELLS); do echo "-v $$cells"; done; } > $(T16_STALL_BAD)/files.f
	@$(call t16_stall_bad,overflow,5,1b58,offered at the line rate waited for smp_ready)
	@$(call t16_stall_bad,late,4,12f2,the latency came back only in dwell 4 of 5)

# SATURATION PROBE OF RELEASE 4.0
# The probe of saturation.mk on release 4.0's copy, whose bench reads the cases at 16 taps
.PHONY: t16-saturation-probe

t16-saturation-probe: $(T16_DESIGN)
	@$(call saturation_probe,t16,$(T16_DESIGN))

# PIN TABLE
# The integration notes carry release 4.0's own pin table, written from its LEF abstract.
.PHONY: t16-pin-table

t16-pin-table:
	@python3 scripts/pin_table.py $(T16_VIEWS)/$(TOP).lef --out doc/pins_t16.rst --target t16-pin-table
