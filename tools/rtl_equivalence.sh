#!/bin/sh
# usage: rtl_equivalence.sh GOLDEN_LIST CANDIDATE_LIST WORK THREADS SDC
# Each list names one version's RTL files, one a line, from the project's root.
# Exit codes are eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run.
set -e
golden_list=$(realpath "$1")
candidate_list=$(realpath "$2")
work=$(realpath -m "$3")
threads=$4
sdc=$(realpath "$5")
project=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

rm -rf "$work"
mkdir -p "$work/inputs"

# NETLISTS
# Both versions go through the project's synthesis script, which keeps every register under
# its RTL name, so that the proof pairs the registers of the two versions by name.
for side in golden candidate; do
  eval list=\$${side}_list
  files=$(grep -v '^ *$' "$list" || true)
  [ -n "$files" ] || { echo "$list names no files"; exit 3; }
  gatesyn "$project/tools/synth.tcl" "$work/$side" beq "" "$threads" "$sdc" $files > "$work/$side.log" 2>&1 \
    || { tail -20 "$work/$side.log"; exit 3; }
  cp "$work/$side/beq.v" "$work/inputs/$side.v"
done

# JOB
# Registers are paired one to one, and every pair must agree at every pin, as must the outputs
# and the SRAM pins. The SRAMs stay boxes, so a version that drives other values onto an idle
# SRAM's pins differs too. Each sg13g2_slgcp_1 stands for the enable of the flops that it
# clocks (clock_gates: as_enables), so that a register behind a new clock gate pairs with the
# same register loaded through an enable multiplexer. The reset holds both resets for 16 clk
# cycles, and the two clocks leave glitches and crossings to the crossing check of sign-off.
liberties="'$library'"
for macro in $macros; do
  liberties="$liberties, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/golden.v']
  - ['inputs/candidate.v']
verilog_design1_top: 'beq'
verilog_design2_top: 'beq'
liberty_files: [$liberties]
registers: paired
mode: reset
clock_gates: as_enables
clock: ['clk', 'cfg_clk']
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 16
control_rule: off
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'detail.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?

# SUMMARY
grep -E 'Found difference for|points that differ|suspect: .*mend|registers without partner \((merged|copies|none found)\)|Verdict' \
  eqcheck.log | sed 's/^.*\[eqcheck\] //' | cut -c1-400
if [ -s report.json ]; then
  python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
if report.get("registers"):
    print("%d registers paired, clock gates read as enables %d (golden) and %d (candidate), %d outputs and %d SRAM pins compared" % (
        report["registers"]["paired"], report["opened_count"][0], report["opened_count"][1],
        report["counted"]["outputs_compared"], report["counted"]["box_pins_compared"]))' report.json || true
fi
exit $status
