# RELEASE 1.1 AT NTAPS 16
# Sign-off builds the RTL's default of 12 taps. This target copies release 1.1's patched sources
# with 16 taps as the default, writes the saturation cases for 16 taps beside the copy, and runs
# the bench's saturation test on them in the simulator.
NTAPS16_DIR := build/eco/sat16
NTAPS16_CASES := saturation_beams saturation_boundary saturation_clear saturation_resets saturation_real \
	saturation_imaginary saturation_meet
NTAPS16_MODELS := $(foreach name,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/verilog/$(name).v)
NTAPS16_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: eco-ntaps16

eco-ntaps16: $(ECO_DESIGN)
	@rm -rf $(NTAPS16_DIR) && mkdir -p $(NTAPS16_DIR)
	@cp -r $(ECO_DIR)/src $(NTAPS16_DIR)/src
	@sed -i 's/^\( *parameter NTAPS = \)12$$/\116/' $(NTAPS16_DIR)/src/rtl/beq.v
	@grep -q '^ *parameter NTAPS = 16$$' $(NTAPS16_DIR)/src/rtl/beq.v || { echo "$(NTAPS16_DIR)/src/rtl/beq.v: NTAPS default not set to 16"; exit 1; }
	@python3 $(NTAPS16_DIR)/src/model/gen_cases.py --out $(NTAPS16_DIR)/cases $(NTAPS16_CASES)
	@{ echo "+define+FUNCTIONAL"; \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2] + "/" + f for f in d["files"] + d["bench"]["files"]))' \
			$(NTAPS16_DIR)/src/design.json $(NTAPS16_DIR)/src; \
		for model in $(NTAPS16_MODELS); do echo $$model; done; \
		for cells in $(NTAPS16_CELLS); do echo "-v $$cells"; done; } > $(NTAPS16_DIR)/files.f
	@$(SIM_BENCH) $(NTAPS16_DIR)/files.f +test=saturation +cases=$(NTAPS16_DIR)/cases +period_ns=6.944 > $(NTAPS16_DIR)/saturation.log 2>&1; \
		grep -E "^(beq_tb|saturation|ERROR)" $(NTAPS16_DIR)/saturation.log | tail -6; \
		last=$$(grep -E "^BENCH (PASS|FAIL)" $(NTAPS16_DIR)/saturation.log | tail -1); echo "$${last:-no verdict}"; \
		[ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(NTAPS16_DIR)/saturation.log

# SET AND CLEAR IN ONE CYCLE
# The bench sees the flag only at the register port, so it allows either outcome of a clear
# that may have met a set. This run adds a probe on the register file's flag to the bench's
# saturation test, on the patched copy of each release that has the flag, and fails unless
# some set and clear met in one cycle and every such meeting left the flag set with the set's
# beam.
PROBE_RELEASES := sat grade rev
PROBE_DESIGN_sat := $(ECO_DESIGN)
PROBE_DESIGN_grade := $(GRADE_DESIGN)
PROBE_DESIGN_rev := $(REV_DESIGN)
PROBE_DIR := build/probe

.PHONY: saturation-probe saturation-probe-bad

# $(1): release, $(2): design description of its patched copy
define saturation_probe
mkdir -p $(PROBE_DIR)/$(1); \
{ echo "+define+FUNCTIONAL"; \
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(2); \
	echo eco/sat/saturation_probe.sv; \
	for model in $(NTAPS16_MODELS); do echo $$model; done; \
	for cells in $(NTAPS16_CELLS); do echo "-v $$cells"; done; } > $(PROBE_DIR)/$(1)/files.f; \
period=$$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' $(2)); \
$(SIM_BENCH) $(PROBE_DIR)/$(1)/files.f +test=saturation +period_ns=$$period > $(PROBE_DIR)/$(1)/saturation.log 2>&1; \
grep -E "^(saturation_meet|PROBE|BENCH)" $(PROBE_DIR)/$(1)/saturation.log | sed "s/^/$(1): /"; \
grep -q "^BENCH PASS" $(PROBE_DIR)/$(1)/saturation.log && grep -q "^PROBE PASS" $(PROBE_DIR)/$(1)/saturation.log \
	&& ! grep -qE "BENCH FAIL|PROBE FAIL|PROBE ERROR" $(PROBE_DIR)/$(1)/saturation.log
endef

saturation-probe: $(foreach release,$(PROBE_RELEASES),$(PROBE_DESIGN_$(release)))
	@status=0; \
	$(foreach release,$(PROBE_RELEASES),$(call saturation_probe,$(release),$(PROBE_DESIGN_$(release))) || status=1; ) \
	exit $$status

# The probe must fail on a copy of release 1.1 whose flag keeps the old beam when a set meets
# a clear.
saturation-probe-bad: $(ECO_DESIGN)
	@rm -rf $(PROBE_DIR)/bad && mkdir -p $(PROBE_DIR)/bad && cp -r $(ECO_DIR)/src $(PROBE_DIR)/bad/src
	@sed -i 's/if (!sat_flag_q || sat_clear)$$/if (!sat_flag_q)/' $(PROBE_DIR)/bad/src/rtl/beq_regs.v
	@grep -q 'if (!sat_flag_q)$$' $(PROBE_DIR)/bad/src/rtl/beq_regs.v || { echo "bad copy not made"; exit 1; }
	@{ echo "+define+FUNCTIONAL"; \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(ECO_DESIGN) \
			| sed 's|^$(ECO_DIR)/src/rtl/|$(PROBE_DIR)/bad/src/rtl/|'; \
		echo eco/sat/saturation_probe.sv; \
		for model in $(NTAPS16_MODELS); do echo $$model; done; \
		for cells in $(NTAPS16_CELLS); do echo "-v $$cells"; done; } > $(PROBE_DIR)/bad/files.f
	@$(SIM_BENCH) $(PROBE_DIR)/bad/files.f +test=saturation +period_ns=6.944 > $(PROBE_DIR)/bad/saturation.log 2>&1; \
		grep -E "^PROBE" $(PROBE_DIR)/bad/saturation.log | head -3; \
		if grep -q "^PROBE FAIL" $(PROBE_DIR)/bad/saturation.log; then echo "probe rejected the bad copy, as it must"; \
		else echo "probe passed the bad copy"; exit 1; fi
