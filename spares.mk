# SPARE-CELL CHECK
# SPARE_FLAGS=--clock-leaf accepts a spare flop clocked from a leaf net in place of a tielo.
# SPARE_USED names the list of spares that a metal change used, and is left empty for release 2.1.
SPARE_DEF ?= build/eco/rev/flow/final.def
SPARE_REPORTS ?= build/eco/rev/reports
SPARE_USED ?=
SPARE_FLAGS ?=
SPARE_CHECK = python3 scripts/check_spares.py --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_USED_FLAGS = $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_BAD_CASES = input cluster $(if $(SPARE_USED),unwired wrong-net)

# Failure line expected from each bad copy
SPARE_EXPECT_input := ^FAIL spare_[0-9][0-9]_[a-z0-9]+_[0-9]+ input [A-Z0-9_]+ is on no net$$
SPARE_EXPECT_cluster := ^FAIL largest distance [0-9.]+ um from .* is over [0-9.]+ um$$
SPARE_EXPECT_unwired := ^FAIL spare_[0-9][0-9]_[a-z0-9]+_[0-9]+ input [A-Z0-9_]+ is on no net, [^ ]+ listed$$
SPARE_EXPECT_wrong_net := ^FAIL spare_[0-9][0-9]_[a-z0-9]+_[0-9]+ input [A-Z0-9_]+ is on net [^ ]+, [^ ]+ listed$$

.PHONY: spare-check spare-check-bad spare-check-adapt spare-check-adapt-bad

spare-check:
	@$(SPARE_CHECK) $(SPARE_FLAGS) $(SPARE_USED_FLAGS) --report $(SPARE_REPORTS)/spares.txt $(SPARE_DEF)

# The check must pass the layout and reject two copies of it: one with a spare input taken off
# its tie net, one without the cluster whose loss leaves a cell farthest from the others. With
# a used list it must also reject a copy with a listed input taken off its net, and the layout
# with a copy of the list that names a wrong net for one input.
spare-check-bad:
	@mkdir -p $(SPARE_REPORTS)
	@$(SPARE_CHECK) $(SPARE_FLAGS) $(SPARE_USED_FLAGS) --report $(SPARE_REPORTS)/spares_original.txt $(SPARE_DEF) > /dev/null \
		|| { tail -3 $(SPARE_REPORTS)/spares_original.txt; echo "spare check failed on $(SPARE_DEF) itself"; exit 1; }
	@for case in $(SPARE_BAD_CASES); do \
		bad=$(SPARE_REPORTS)/spares_bad_$$case; def=$$bad.def; used='$(SPARE_USED_FLAGS)'; \
		case $$case in \
			input) expect='$(SPARE_EXPECT_input)';; \
			cluster) expect='$(SPARE_EXPECT_cluster)';; \
			unwired) expect='$(SPARE_EXPECT_unwired)';; \
			wrong-net) expect='$(SPARE_EXPECT_wrong_net)'; def=$(SPARE_DEF); used="--used $$bad.used";; \
		esac; \
		$(SPARE_CHECK) $(SPARE_USED_FLAGS) --bad-copy $$case --bad-def $$bad.def --bad-used $$bad.used $(SPARE_DEF) || exit 1; \
		if $(SPARE_CHECK) $(SPARE_FLAGS) $$used --report $$bad.txt $$def > /dev/null; then \
			echo "spare check passed the bad copy ($$case)"; exit 1; fi; \
		grep -E "$$expect" $$bad.txt \
			|| { tail -3 $$bad.txt; echo "spare check failed the bad copy ($$case) without the expected line"; exit 1; }; \
	done
	@echo "spare check passed the original and rejected every bad copy ($(strip $(SPARE_BAD_CASES))), as it must"

# RELEASE 2.2
# The metal change of release 2.2 is checked with the list of spares that its script used.
spare-check-adapt spare-check-adapt-bad:
	@$(MAKE) --no-print-directory $(subst -adapt,,$@) SPARE_DEF=$(ADAPT_FLOW)/final.def SPARE_REPORTS=$(ADAPT_REPORTS) \
		SPARE_USED=$(ADAPT_FLOW)/reports/spares_used.txt
