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
