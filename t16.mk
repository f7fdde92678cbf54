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
