# SIGN-OFF AND OWN CHECKS
# Each sign-off run gets its own output folder, because a run empties its folder first.
SIGNOFF_CONFIG := signoff/beq.toml
SIGNOFF_OUT := build/signoff
PLACED_DEF := $(FLOW_DIR)/07_detail_place.def
STITCHED_NETLIST := $(FLOW_DIR)/07_detail_place.v
SCAN_CHAINS := $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: ci signoff-function signoff-early model-test check-fourstate check-fourstate-netlist \
	check-fourstate-bad check-scan-flush check-scan-flush-bad

# Bench, coverage and mutants on the RTL, and the lock
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed layout
signoff-early: $(FLOW_DIR)/07_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(SIGNOFF_OUT)/early

model-test:
	python3 model/test_model.py

check-fourstate:
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py

check-fourstate-netlist: $(FLOW_DIR)/07_detail_place.odb
	SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py $(STITCHED_NETLIST)

# The check must reject an RTL copy in which one control flop loses its reset
check-fourstate-bad:
	@if SIM="$(SIM_FOURSTATE)" python3 scripts/check_fourstate.py --bad; then \
		echo "four-state check passed a design with an unreset control flop"; exit 1; \
	else echo "four-state check rejected the bad input, as it must"; fi

check-scan-flush: $(FLOW_DIR)/07_detail_place.odb
	SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(STITCHED_NETLIST) --chains $(SCAN_CHAINS)

# The check must reject a chain file whose length for chain 3 is one too long
check-scan-flush-bad: $(FLOW_DIR)/07_detail_place.odb
	@if SIM="$(SIM_SCAN_FLUSH)" python3 scripts/check_scan_flush.py --netlist $(STITCHED_NETLIST) --chains $(SCAN_CHAINS) --bad 3; then \
		echo "scan flush check passed a wrong chain length"; exit 1; \
	else echo "scan flush check rejected the bad input, as it must"; fi

# The function checks of the RTL and of the copies of releases 3.0 and 4.0 run beside the
# layout checks of those two releases, each group in a make of its own, so that CI stays near
# twenty minutes. The copies' sources are made first, because both groups read them. The
# own checks of the placed layout and their bad inputs run on release 4.0's.
CI_MODEL_TESTS := model-test lp-model-test t16-model-test
CI_SOURCES := lp-sources t16-sources
CI_LAYOUT_CHECKS := check-fourstate check-fourstate-bad lp-ci-flow lp-equivalence lp-early \
	t16-ci-flow t16-equivalence t16-early t16-placed-checks

.PHONY: ci-function ci-layout

ci: $(CI_MODEL_TESTS)
	@$(MAKE) --no-print-directory -j 1 $(CI_SOURCES)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-layout; status=$$?; \
	echo "function and layout checks: $$(( $$(date +%s) - start )) s"; exit $$status

ci-function:
	@$(MAKE) --no-print-directory -j 1 signoff-function
	@$(MAKE) --no-print-directory ci-copies

ci-layout:
	@$(MAKE) --no-print-directory -j 1 $(CI_LAYOUT_CHECKS)

# The function checks of the two patched copies run side by side, each on half the threads.
COPY_THREADS := $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))

.PHONY: ci-copies
ci-copies:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target lp-function t16-function THREADS=$(COPY_THREADS)
