#!/bin/sh
# usage: mutant_equivalence.sh RTL_DIR MUTATED_DIR WORK THREADS MODELS FILE...
# Exit codes are eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run.
set -e
gold=$(realpath "$1")
gate=$(realpath "$2")
work=$(realpath -m "$3")
threads=$4
models=$(realpath "$5")
shift 5
library=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work/inputs"

# REFERENCES
# Both versions are read with the functional SRAM models, so the macros' contents take part
# and their idle pins are not compared.
gatesyn ref --top beq --lib $library --remove-port scan_out -o "$work/inputs/rtl.v" \
  --findings "$work/rtl_findings.txt" "$models" $(for file in "$@"; do echo "$gold/$file"; done) > "$work/rtl_ref.log" 2>&1
gatesyn ref --top beq --lib $library --remove-port scan_out -o "$work/mutated_words.v" \
  --findings "$work/mutated_findings.txt" "$models" $(for file in "$@"; do echo "$gate/$file"; done) > "$work/mutated_ref.log" 2>&1

# The candidate must hold gate cells with no x, so the mutated reference is mapped to
# Yosys's gates and its x, which the reference writes for reads past the end of a table, become 0.
yosys -q -l "$work/mutated_map.log" -p "read_liberty -lib $library; read_verilog -icells $work/mutated_words.v; \
  hierarchy -top beq; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/inputs/mutated.v"

# JOB
# Mode reset with coupled registers: both versions power up in one arbitrary state, are held
# in both resets for 16 clk cycles (four cfg_clk periods) with both clocks running, and must
# then agree at every output in every cycle.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/rtl.v', 'inputs/rtl.v.boxes']
  - ['inputs/mutated.v', 'inputs/rtl.v.boxes']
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
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|Found difference' eqcheck.log | sed 's/^.*\[eqcheck\] //'
exit $status
