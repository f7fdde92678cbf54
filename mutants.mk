# MUTANT PROOFS
# Survivors of the bench that no legal input shows at a port are put to an equivalence proof
# against the RTL. Each release's RTL is copied with its patches, the mutant is applied to a
# second copy, and the equivalence check compares the two from one arbitrary start state
# after both resets. An undecided proof fails the target like a difference.
MUTANT_DIR := build/mutants/proofs
MUTANT_EQUAL := init_load in_valid_q
MUTANT_RELEASES := 1.0 1.1 2.0 3.0
MUTANT_PATCHES_1.0 :=
MUTANT_PATCHES_1.1 := $(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES))
MUTANT_PATCHES_2.0 := $(shell grep -l '^+++ b/rtl/' $(GRADE_PATCHES))
# Release 3.0 is release 2.2's copy with the clock gates of lp/, and its copy holds the
# revision wrapper that eco/rev adds.
MUTANT_PATCHES_3.0 := $(shell grep -l '^+++ b/rtl/' $(LP_PATCHES))
MUTANT_FILES := $(notdir $(RTL_FILES))
MUTANT_FILES_3.0 := $(MUTANT_FILES) beq_revision.v
MUTANT_CHECK = tools/mutant_equivalence.sh

.PHONY: mutant-proofs mutant-proofs-bad mutant-cases

# RELEASE COPIES
# The copies hold the RTL and the design file (which eco/rev/rtl.patch also edits), so only
# the patches of the RTL apply.
# $(1): release
define mutant_release
rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1) && cp -r rtl $(MUTANT_DIR)/$(1)/rtl && cp design.json $(MUTANT_DIR)/$(1)/ && \
for patch in $(MUTANT_PATCHES_$(1)); do patch -s -p1 -d $(MUTANT_DIR)/$(1) < $$patch || exit 1; done
endef

# $(1): release, $(2): mutant
define mutant_run
python3 scripts/mutate_rtl.py $(2) $(MUTANT_DIR)/$(1)/rtl $(MUTANT_DIR)/$(1)/$(2)/rtl && \
$(MUTANT_CHECK) $(MUTANT_DIR)/$(1)/rtl $(MUTANT_DIR)/$(1)/$(2)/rtl $(MUTANT_DIR)/$(1)/$(2)/proof $(THREADS) \
	scripts/sram_models.v $(SDC_FUNC) $(or $(MUTANT_FILES_$(1)),$(MUTANT_FILES))
endef

# Every survivor that has no case, in every release that contains it
mutant-proofs:
	@status=0; \
	$(foreach release,$(MUTANT_RELEASES),$(call mutant_release,$(release)) || exit 1; \
	$(foreach mutant,$(MUTANT_EQUAL),echo "release $(release), mutant $(mutant)"; \
	if $(call mutant_run,$(release),$(mutant)); then echo "PROVEN release $(release) mutant $(mutant)"; \
	else echo "NOT PROVEN release $(release) mutant $(mutant)"; status=1; fi; )) \
	exit $$status

# The same setup must find the difference of a mutant that the bench catches.
mutant-proofs-bad:
	@$(call mutant_release,1.0)
	@status=0; $(call mutant_run,1.0,out_valid_q) || status=$$?; \
	if [ $$status = 1 ]; then echo "u_hist.out_valid_q mutant found different, as it must"; \
	else echo "u_hist.out_valid_q mutant not found different (exit $$status)"; exit 1; fi

# Cases that show surviving mutants, written by the reference model
mutant-cases:
	python3 model/gen_mutant_cases.py
