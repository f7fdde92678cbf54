# RELEASE 3.0 AGAINST RELEASE 2.2
# Release 3.0 must have release 2.2's function, with REVISION as the only intended difference.
# Its patched RTL is compared with release 2.2's by an equivalence proof, register by register,
# and by a lockstep simulation of both at the ports. The reference of both is release 2.2's copy
# with REVISION set to LP_REVISION, release 3.0's value. Each comparison must also find the
# known difference in a copy of release 3.0 in which a clear of SATURATED wins over a set that
# meets it.
COMPARE_DIR := build/compare
LP_REVISION ?= 30
COMPARE_COPY := python3 scripts/compare_copy.py
COMPARE_PROOF := tools/rtl_equivalence.sh
COMPARE_SDC = $(GRADE_SDC)/func.sdc
COMPARE_REFERENCE := $(COMPARE_DIR)/reference
COMPARE_CANDIDATE := $(COMPARE_DIR)/release_3_0
COMPARE_BAD := $(COMPARE_DIR)/clear_first

.PHONY: lp-rtl-equivalence lp-rtl-equivalence-bad lp-lockstep lp-lockstep-bad lp-saturation-probe

# COPIES
# Each copy holds its release's RTL files in rtl/ and their list in files.txt. The REVISION
# value and the clear of SATURATED are edits that must match exactly one line.
COPY_REFERENCE_BASE = $(COMPARE_COPY) $(ADAPT_DESIGN)
COPY_REFERENCE = $(COPY_REFERENCE_BASE) $(COMPARE_REFERENCE) --revision $(LP_REVISION) \
	$(foreach patch,$(COMPARE_UNPAIRED),--patch $(patch))
COPY_CANDIDATE = $(COMPARE_COPY) $(LP_DESIGN) $(COMPARE_CANDIDATE)
COPY_BAD = $(COMPARE_COPY) $(LP_DESIGN) $(COMPARE_BAD) --clear-first

# EQUIVALENCE PROOF
# Both versions are synthesized by the project's script, which keeps the registers' RTL names,
# and the proof pairs them one to one. The error unit's patch (lp/1) is carried by the proof's
# reference too, because its stage registers hold their symbol between symbols where release
# 2.2 reloads them from free-running inputs, so they pair with no register of release 2.2. The
# lockstep simulation and the bench hold that patch. The other nine patches are proved one at a
# time, each copy against the one before it, from the reference to a copy whose RTL must equal
# release 3.0's, so that release 3.0 equals the reference by the chain. A single proof of them
# all, and the last step of the chain whatever its patch, ran out of the budget on the error
# unit's output register. Only a proof passes.
COMPARE_UNPAIRED := lp/1_err_stages.patch
# The revision value goes first, as in the reference, and the filter's output registers next:
# proved after the other gates, the error unit's outputs behind them stayed undecided at the
# end of the budget.
COMPARE_FIRST := lp/0_revision.patch lp/9_fir_outputs.patch
COMPARE_CHAIN := $(COMPARE_FIRST) $(filter-out $(COMPARE_UNPAIRED) $(COMPARE_FIRST),$(sort $(wildcard lp/*_*.patch)))

lp-rtl-equivalence: $(LP_DESIGN) $(ADAPT_DESIGN)
	@$(COPY_REFERENCE) && $(COPY_CANDIDATE)
	@previous=$(COMPARE_REFERENCE); applied=""; step=0; \
	for patch in $(COMPARE_CHAIN); do \
		step=$$((step + 1)); applied="$$applied --patch $$patch"; copy=$(COMPARE_DIR)/step_$$step; \
		$(COPY_REFERENCE_BASE) $$copy $(foreach patch,$(COMPARE_UNPAIRED),--patch $(patch)) $$applied > /dev/null || exit 1; \
		echo "step $$step, $$patch: equivalence of $$copy with $$previous"; \
		$(COMPARE_PROOF) $$previous/files.txt $$copy/files.txt $(COMPARE_DIR)/proof_step_$$step $(THREADS) $(COMPARE_SDC) || exit 1; \
		previous=$$copy; \
	done; \
	if diff -r $$previous/rtl $(COMPARE_CANDIDATE)/rtl > /dev/null; then echo "the last copy of the chain is release 3.0's RTL"; \
	else echo "the last copy of the chain differs from release 3.0's RTL"; exit 1; fi

# Against release 2.2's copy the prover finds the difference of the bad copy but certifies no
# answer while release 3.0 has clock gates that release 2.2 lacks, so the bad copy is put to the
# same proof against release 3.0's own copy, whose gates all pair.
lp-rtl-equivalence-bad: $(LP_DESIGN) $(ADAPT_DESIGN)
	@$(COPY_CANDIDATE) && $(COPY_BAD)
	@echo "equivalence of $(COMPARE_BAD) with $(COMPARE_CANDIDATE)"
	@status=0; $(COMPARE_PROOF) $(COMPARE_CANDIDATE)/files.txt $(COMPARE_BAD)/files.txt $(COMPARE_DIR)/proof_bad $(THREADS) \
		$(COMPARE_SDC) > $(COMPARE_DIR)/proof_bad.txt || status=$$?; cat $(COMPARE_DIR)/proof_bad.txt; \
	if [ $$status = 1 ] && grep -q 'u_regs\.sat_flag_q' $(COMPARE_DIR)/proof_bad.txt; then \
		echo "the copy with the clear first was refuted on u_regs.sat_flag_q, as it must"; \
	else echo "the copy with the clear first was not refuted on u_regs.sat_flag_q (exit $$status)"; exit 1; fi

# LOCKSTEP SIMULATION
# Release 2.2's copy takes the prefix ref_ on every module, so that both versions run side by side
# in one testbench. The testbench plays every case folder of tests/cases, then random traffic,
# accesses and resets, compares every output in every cycle of both clocks and every register
# read, and ends on LOCKSTEP PASS or LOCKSTEP FAIL.
LOCKSTEP_DIR := $(COMPARE_DIR)/lockstep
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/reference
LOCKSTEP_BENCH := tests/lockstep/beq_lockstep_tb.sv
LOCKSTEP_SEED ?= 1
LOCKSTEP_ROUNDS ?= 90
LOCKSTEP_MODELS = $(NTAPS16_MODELS)
LOCKSTEP_CELLS = $(NTAPS16_CELLS)

# $(1): copy of release 3.0, $(2): run name
define lockstep_run
mkdir -p $(LOCKSTEP_DIR)/$(2); \
ls tests/cases/*/phases 2>/dev/null | cut -d/ -f3 > $(LOCKSTEP_DIR)/$(2)/cases.txt; \
[ -s $(LOCKSTEP_DIR)/$(2)/cases.txt ] || { echo "no case folders in tests/cases"; exit 1; }; \
{ echo "+define+FUNCTIONAL"; cat $(1)/files.txt $(LOCKSTEP_REFERENCE)/files.txt; echo $(LOCKSTEP_BENCH); \
	for model in $(LOCKSTEP_MODELS); do echo $$model; done; \
	for cells in $(LOCKSTEP_CELLS); do echo "-v $$cells"; done; } > $(LOCKSTEP_DIR)/$(2)/files.f; \
period=$$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' $(LP_DESIGN)); \
$(SIM_LOCKSTEP) $(LOCKSTEP_DIR)/$(2)/files.f +case_list=$(LOCKSTEP_DIR)/$(2)/cases.txt +cases=tests/cases +period_ns=$$period \
	+seed=$(LOCKSTEP_SEED) +rounds=$(LOCKSTEP_ROUNDS) < /dev/null > $(LOCKSTEP_DIR)/$(2)/lockstep.log 2>&1; \
grep -E "^(MISMATCH|ERROR)" $(LOCKSTEP_DIR)/$(2)/lockstep.log | head -5; \
grep -E "^LOCKSTEP" $(LOCKSTEP_DIR)/$(2)/lockstep.log || tail -5 $(LOCKSTEP_DIR)/$(2)/lockstep.log
endef

COPY_LOCKSTEP_REFERENCE = $(COMPARE_COPY) $(ADAPT_DESIGN) $(LOCKSTEP_REFERENCE) --revision $(LP_REVISION) --prefix ref_

lp-lockstep: $(LP_DESIGN) $(ADAPT_DESIGN)
	@$(COPY_LOCKSTEP_REFERENCE) && $(COPY_CANDIDATE)
	@$(call lockstep_run,$(COMPARE_CANDIDATE),release_3_0); \
	last=$$(grep -E "^LOCKSTEP (PASS|FAIL)$$" $(LOCKSTEP_DIR)/release_3_0/lockstep.log | tail -1); \
	[ "$$last" = "LOCKSTEP PASS" ] || { echo "$(LOCKSTEP_DIR)/release_3_0/lockstep.log: $${last:-no verdict}"; exit 1; }

# The copy with the clear first must fail on a read of SATURATED (0x13).
lp-lockstep-bad: $(LP_DESIGN) $(ADAPT_DESIGN)
	@$(COPY_LOCKSTEP_REFERENCE) && $(COPY_BAD)
	@$(call lockstep_run,$(COMPARE_BAD),clear_first); \
	if grep -q "^LOCKSTEP FAIL$$" $(LOCKSTEP_DIR)/clear_first/lockstep.log \
		&& grep -q "^LOCKSTEP reads of 0x13 differ" $(LOCKSTEP_DIR)/clear_first/lockstep.log; then \
		echo "the copy with the clear first differs on reads of SATURATED, as it must"; \
	else echo "the copy with the clear first showed no difference on reads of SATURATED"; exit 1; fi

# SATURATION PROBE OF RELEASE 3.0
# The probe of saturation.mk on release 3.0's copy, with its own bench and clock
lp-saturation-probe: $(LP_DESIGN)
	@$(call saturation_probe,lp,$(LP_DESIGN))
