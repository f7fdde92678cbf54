# RELEASE 3.0 AGAINST RELEASE 2.2
# Release 3.0 must have release 2.2's function, with REVISION as the only intended difference.
# Its patched RTL is compared with release 2.2's by an equivalence proof, register by register.
# The reference is release 2.2's copy with REVISION set to LP_REVISION, release 3.0's value. The
# proof must also find the known difference in a copy of release 3.0 in which a clear of
# SATURATED wins over a set that meets it.
COMPARE_DIR := build/compare
LP_REVISION ?= 30
COMPARE_COPY := python3 scripts/compare_copy.py
COMPARE_PROOF := tools/rtl_equivalence.sh
COMPARE_SDC = $(GRADE_SDC)/func.sdc
COMPARE_REFERENCE := $(COMPARE_DIR)/reference
COMPARE_CANDIDATE := $(COMPARE_DIR)/release_3_0
COMPARE_BAD := $(COMPARE_DIR)/clear_first

.PHONY: lp-rtl-equivalence lp-rtl-equivalence-bad

# COPIES
# Each copy holds its release's RTL files in rtl/ and their list in files.txt. The REVISION
# value and the clear of SATURATED are edits that must match exactly one line.
COPY_REFERENCE = $(COMPARE_COPY) $(ADAPT_DESIGN) $(COMPARE_REFERENCE) --revision $(LP_REVISION)
COPY_CANDIDATE = $(COMPARE_COPY) $(LP_DESIGN) $(COMPARE_CANDIDATE)
COPY_BAD = $(COMPARE_COPY) $(LP_DESIGN) $(COMPARE_BAD) --clear-first

# EQUIVALENCE PROOF
# Both versions are synthesized by the project's script, which keeps the registers' RTL names,
# and the proof pairs them one to one. Only a proof passes, and the bad copy passes only when it
# is refuted on the SATURATED flag.
lp-rtl-equivalence: $(LP_DESIGN) $(ADAPT_DESIGN)
	@$(COPY_REFERENCE) && $(COPY_CANDIDATE)
	@echo "equivalence of $(COMPARE_CANDIDATE) with $(COMPARE_REFERENCE)"
	@$(COMPARE_PROOF) $(COMPARE_REFERENCE)/files.txt $(COMPARE_CANDIDATE)/files.txt $(COMPARE_DIR)/proof $(THREADS) $(COMPARE_SDC)

lp-rtl-equivalence-bad: $(LP_DESIGN) $(ADAPT_DESIGN)
	@$(COPY_REFERENCE) && $(COPY_BAD)
	@echo "equivalence of $(COMPARE_BAD) with $(COMPARE_REFERENCE)"
	@status=0; $(COMPARE_PROOF) $(COMPARE_REFERENCE)/files.txt $(COMPARE_BAD)/files.txt $(COMPARE_DIR)/proof_bad $(THREADS) \
		$(COMPARE_SDC) > $(COMPARE_DIR)/proof_bad.txt || status=$$?; cat $(COMPARE_DIR)/proof_bad.txt; \
	if [ $$status = 1 ] && grep -q 'u_regs\.sat_flag_q' $(COMPARE_DIR)/proof_bad.txt; then \
		echo "the copy with the clear first was refuted on u_regs.sat_flag_q, as it must"; \
	else echo "the copy with the clear first was not refuted on u_regs.sat_flag_q (exit $$status)"; exit 1; fi
