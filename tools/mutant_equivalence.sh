#!/bin/sh
# usage: mutant_equivalence.sh RTL_DIR MUTATED_DIR WORK THREADS MODELS SDC FILE...
# Exit codes are eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run.
set -e
gold=$(realpath "$1")
gate=$(realpath "$2")
work=$(realpath -m "$3")
threads=$4
models=$(realpath "$5")
sdc=$(realpath "$6")
shift 6
project=$(pwd)
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

rm -rf "$work"
mkdir -p "$work/inputs"

# NETLISTS
# Both versions go through the project's synthesis script, which keeps every register under
# its RTL name, so that the two netlists pair their registers by name. The SRAMs take part
# through functional models, so that a difference on their pins while idle does not count.
for side in gold gate; do
  eval dir=\$$side
  gatesyn "$project/tools/synth.tcl" "$work/$side" beq "" "$threads" "$sdc" \
    $(for file in "$@"; do echo "$dir/$file"; done) > "$work/$side.log" 2>&1 || { tail -20 "$work/$side.log"; exit 3; }
  cp "$work/$side/beq.v" "$work/inputs/$side.v"
done
for macro in $macros; do
  gatesyn ref --top $macro --lib $library -o "$work/inputs/$macro.v" --findings "$work/$macro.txt" "$models" \
    > "$work/$macro.log" 2>&1 || { tail -20 "$work/$macro.log"; exit 3; }
done

# The candidate must hold gate cells alone, so its copy of each model is mapped to Yosys's
# gates, with the x of a read past the end of the table set to 0.
for macro in $macros; do
  yosys -q -l "$work/${macro}_map.log" -p "read_liberty -lib $library; read_verilog -icells $work/inputs/$macro.v; \
    hierarchy -top $macro; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/inputs/${macro}_gates.v" \
    || exit 3
done
gold_models=$(for macro in $macros; do printf ", 'inputs/%s.v'" $macro; done)
gate_models=$(for macro in $macros; do printf ", 'inputs/%s_gates.v'" $macro; done)

# JOB
# Mode reset with coupled registers: both versions power up in one arbitrary state, are held
# in both resets for 16 clk cycles (four cfg_clk periods) with both clocks running, and must
# then agree at every output in every cycle.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/gold.v'$gold_models]
  - ['inputs/gate.v'$gate_models]
verilog_design1_top: 'beq'
verilog_design2_top: 'beq'
liberty_files: ['$library']
mode: reset
unset_registers: coupled
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'cfg_clk']
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 16
control_rule: off
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'detail.log'
trace_vcd: 'difference.vcd'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|registers have no partner' eqcheck.log | sed 's/^.*\[eqcheck\] //'
exit $status
