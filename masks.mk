# MASK COMPARE
# Release 2.2 must reuse every base mask of release 2.1, so the two GDS files are compared layer
# by layer and any difference outside the metals and vias fails.
MASK_BEFORE ?= build/eco/rev/flow/final.gds
MASK_AFTER ?= build/eco/adapt/flow/final.gds
MASK_REPORT ?= build/eco/adapt/reports/masks.txt
MASK_COMPARE = python3 scripts/compare_masks.py --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --jobs $(THREADS)
MASK_BAD_DIR = $(dir $(MASK_REPORT))mask_bad

# Failure line expected from the moved cell
MASK_EXPECT := ^FAIL base layer (Activ|GatPoly|Cont|nSD|pSD|NWell)[.a-z]* \([0-9]+/[0-9]+\) differs

.PHONY: mask-compare mask-compare-bad

mask-compare:
	@$(MASK_COMPARE) --report $(MASK_REPORT) $(MASK_BEFORE) $(MASK_AFTER)

# The compare must pass the layout against itself and fail a copy with one cell moved 2 um.
mask-compare-bad:
	@rm -rf $(MASK_BAD_DIR) && mkdir -p $(MASK_BAD_DIR)
	@$(MASK_COMPARE) --report $(MASK_BAD_DIR)/itself.txt $(MASK_BEFORE) $(MASK_BEFORE) > /dev/null \
		|| { tail -3 $(MASK_BAD_DIR)/itself.txt; echo "mask compare failed $(MASK_BEFORE) against itself"; exit 1; }
	@$(MASK_COMPARE) --move-copy $(MASK_BAD_DIR)/moved.gds $(MASK_BEFORE)
	@if $(MASK_COMPARE) --report $(MASK_BAD_DIR)/moved.txt $(MASK_BEFORE) $(MASK_BAD_DIR)/moved.gds > /dev/null; then \
		echo "mask compare passed the copy with a moved cell"; exit 1; fi
	@grep -E "$(MASK_EXPECT)" $(MASK_BAD_DIR)/moved.txt \
		|| { tail -3 $(MASK_BAD_DIR)/moved.txt; echo "mask compare failed the moved copy without the expected line"; exit 1; }
	@echo "mask compare passed the layout against itself and rejected the moved copy, as it must"
