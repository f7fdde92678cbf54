# SPARE-CELL CHECK
# SPARE_FLAGS=--clock-leaf accepts a spare flop clocked from a leaf net in place of a tielo.
SPARE_DEF ?= build/eco/rev/flow/final.def
SPARE_REPORTS ?= build/eco/rev/reports
SPARE_FLAGS ?=
SPARE_CHECK = python3 scripts/check_spares.py --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Failure line expected from each bad copy
SPARE_EXPECT_input := ^FAIL spare_[0-9][0-9]_[a-z0-9]+_[0-9]+ input [A-Z0-9_]+ is on no net$$
SPARE_EXPECT_cluster := ^FAIL largest distance [0-9.]+ um from .* is over [0-9.]+ um$$

.PHONY: spare-check spare-check-bad

spare-check:
	@$(SPARE_CHECK) $(SPARE_FLAGS) --report $(SPARE_REPORTS)/spares.txt $(SPARE_DEF)

# The check must pass the layout and reject two copies of it: one with a spare input taken off
# its tie net, one without the cluster whose loss leaves a cell farthest from the others.
spare-check-bad:
	@mkdir -p $(SPARE_REPORTS)
	@$(SPARE_CHECK) $(SPARE_FLAGS) --report $(SPARE_REPORTS)/spares_original.txt $(SPARE_DEF) > /dev/null \
		|| { tail -3 $(SPARE_REPORTS)/spares_original.txt; echo "spare check failed on $(SPARE_DEF) itself"; exit 1; }
	@for case in input cluster; do \
		$(SPARE_CHECK) --bad-copy $$case --bad-def $(SPARE_REPORTS)/spares_bad_$$case.def $(SPARE_DEF) || exit 1; \
		if $(SPARE_CHECK) $(SPARE_FLAGS) --report $(SPARE_REPORTS)/spares_bad_$$case.txt \
			$(SPARE_REPORTS)/spares_bad_$$case.def > /dev/null; then \
			echo "spare check passed the bad copy ($$case)"; exit 1; fi; \
		if [ $$case = input ]; then expect='$(SPARE_EXPECT_input)'; else expect='$(SPARE_EXPECT_cluster)'; fi; \
		grep -E "$$expect" $(SPARE_REPORTS)/spares_bad_$$case.txt \
			|| { tail -3 $(SPARE_REPORTS)/spares_bad_$$case.txt; echo "spare check failed the bad copy ($$case) without the expected line"; exit 1; }; \
	done
	@echo "spare check passed the original and rejected both bad copies, as it must"
