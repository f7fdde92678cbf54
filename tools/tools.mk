# COMMAND LINES OF THE SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

SYNTH_TOOL = synthesis by gatesyn
LAYOUT_TOOL = layout by laypnr

# SYNTHESIS
# $(1): output folder
define synthesize
$(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(TOP) "$(NTAPS)" $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# LAYOUT
# Under --no-guess a name that a constraint misses, or a gap that check_setup finds, stops
# the run. The hook names the checks on which each stage ends: timing is judged after the
# clock tree, so the placement stages end on legality, supplies and constraints alone, and
# legality and the whole grid only once the cells stand in their rows.
LAYOUT_ALLOW ?=
LAYOUT_HOOK := tools/layout_hook.tcl
# The ECO stage sources the router's own repair of a routed database from here.
LAYOUT_ROUTED_REPAIR := tools/routed_repair.tcl
CHECKS_EARLY := clocked timed
CHECKS_GRID := power_grid clocked timed
CHECKS_SPREAD := clocked timed
CHECKS_PLACED := placement power_grid clocked timed
CHECKS_01_floorplan := $(CHECKS_EARLY)
CHECKS_02_scan_swap := $(CHECKS_EARLY)
CHECKS_03_pins := $(CHECKS_EARLY)
CHECKS_04_grid := $(CHECKS_GRID)
CHECKS_05_global_place := $(CHECKS_SPREAD)
CHECKS_06_scan_stitch := $(CHECKS_SPREAD)
CHECKS_07_detail_place := $(CHECKS_PLACED)
CHECKS_08_clock_tree := $(CHECKS_PLACED)
CHECKS_09_global_route := $(CHECKS_PLACED)
CHECKS_10_detail_route := $(CHECKS_PLACED) routed
CHECKS_11_eco := $(CHECKS_PLACED) routed
# The router names the LEF rules that it does not hold (DRT-9890): density, which the DRC
# decks judge after fill, current density, and the preferred via enclosures.
ALLOW_10_detail_route := DRT-9890
ALLOW_11_eco := DRT-9890
# The timing model leaves out the exceptions between inner registers (LPN-0006), which are
# the bridge crossings and have no arc at the block's pins.
ALLOW_VIEWS := LPN-0006
# $(1): stage script, $(2): log, $(3): checks, $(4): messages that do not stop the stage
define run_layout
FLOW_HOOK=$(LAYOUT_HOOK) FLOW_ROUTED_REPAIR=$(LAYOUT_ROUTED_REPAIR) LAYOUT_CHECKS="$(3)" $(LAYPNR) -exit -no_splash -threads $(THREADS) --no-guess $(if $(strip $(LAYOUT_ALLOW) $(4)),--allow $(subst $(space),$(comma),$(strip $(LAYOUT_ALLOW) $(4)))) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# The reference and the netlist both lose the scan outputs, which the RTL ties low, and the
# scan enable is held low. With two clocks the pulse rule is off, so glitches and crossings
# are left to the crossing check of sign-off. Both resets are held for a few cycles first.
# The reference has x where the RTL reads past the end of a vector or a table (see its
# findings), and the netlist may take any value there.
EQCHECK_BUDGET_S ?= 1500

.PHONY: eqcheck
eqcheck: equivalence

# $(1): working folder, holding the inputs one folder below
define equivalence_reference
$(GATESYN) ref --top $(TOP) $(if $(NTAPS),-G NTAPS=$(NTAPS)) --remove-port scan_out \
	--lib $(STDCELL_SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) \
	-o $(1)/inputs/reference.v --findings $(1)/inputs/findings.txt $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef
# $(1): job file
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'cfg_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, cfg_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "control_rule: off"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
  echo "report_json: 'report.json'"; } > $(1)
endef
# $(1): working folder
define equivalence_check
cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 $(1)/eqcheck.log; exit $$status
endef
space := $(subst ,, )
comma := ,

# SIMULATION
# The project's own checks append the path of a file list that they write.
SIM_FOURSTATE = poppy sim --top beq_fourstate_tb --seed 1 --threads 2 -nospecify -f
SIM_SCAN_FLUSH = poppy sim --top beq_scan_flush_tb --seed 1 --threads 4 -nospecify -f
SIM_BENCH = poppy sim --top beq_tb --seed 1 --threads 4 -nospecify -f
SIM_LOCKSTEP = poppy sim --top beq_lockstep_tb --seed 1 --threads 4 -nospecify -f
