# DENSITY RECORD
# The kit's density deck on the final GDS, then a table of its rules. The block holds no fill and
# misses the minimum rules, so the target fails only when the deck or its results cannot be read.
DENSITY_DIR := build/density
DENSITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
DENSITY_TABLE = python3 scripts/density_table.py --top $(TOP) --rules $(DENSITY_KIT)/drc/docs/main_rules.md \
	--layers $(DENSITY_KIT)/sg13g2.lyp --gds $(DENSITY_DIR)/$(TOP).gds --def $(DENSITY_DIR)/die.def

.PHONY: density density-bad

# The GDS is read as it stands and never rebuilt from here. It is copied first, because a layout
# run in another work tree can rewrite the build folder while the deck reads it.
density:
	@test -f $(FLOW_DIR)/final.gds || { echo "no $(FLOW_DIR)/final.gds: make gds first"; exit 1; }
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	@cp $(FLOW_DIR)/final.gds $(DENSITY_DIR)/$(TOP).gds
	@sed -n '1,/^DIEAREA/p' $(FLOW_DIR)/final.def > $(DENSITY_DIR)/die.def
	@{ git log -1 --format='commit %h'; sha256sum $(DENSITY_DIR)/$(TOP).gds; } | tee $(DENSITY_DIR)/source.txt
	@python3 $(DENSITY_KIT)/drc/run_drc.py --path $(DENSITY_DIR)/$(TOP).gds --topcell $(TOP) --run_dir $(DENSITY_DIR) \
		--density_only --density_thr=$(THREADS) --mp=1 > $(DENSITY_DIR)/deck.log 2>&1 \
		|| grep -q "Violations were detected" $(DENSITY_DIR)/deck.log || { tail -20 $(DENSITY_DIR)/deck.log; exit 1; }
	@grep "Total DRC Run time" $(DENSITY_DIR)/deck.log
	@$(DENSITY_TABLE) --run-dir $(DENSITY_DIR) --out $(DENSITY_DIR)/density.txt

# The table must refuse a result database cut in half, an empty one and a folder without one.
density-bad:
	@test -f $(DENSITY_DIR)/density.txt || { echo "no density run in $(DENSITY_DIR): make density first"; exit 1; }
	@rm -rf $(DENSITY_DIR)/bad
	@for case in cut empty none; do mkdir -p $(DENSITY_DIR)/bad/$$case && cp $(DENSITY_DIR)/*_density.log $(DENSITY_DIR)/bad/$$case/; done
	@results=$$(ls $(DENSITY_DIR)/*.lyrdb) && head -c $$(( $$(stat -c %s $$results) / 2 )) $$results > $(DENSITY_DIR)/bad/cut/$(TOP).lyrdb
	@touch $(DENSITY_DIR)/bad/empty/$(TOP).lyrdb
	@for case in cut empty none; do \
		if $(DENSITY_TABLE) --run-dir $(DENSITY_DIR)/bad/$$case --out $(DENSITY_DIR)/bad/$$case/density.txt; then \
			echo "density table read a bad input ($$case)"; exit 1; fi; \
	done; echo "density table refused all three bad inputs, as it must"
