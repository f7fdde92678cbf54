#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "fourstate_tb.sv"
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist"

# Fewest checks that each stage of the bench makes, so that a bench cut short never passes.
STAGE_MINIMUM = {
    "reset": (4, 1),
    "idle": (400, 100),
    "traffic": (800, 200),
}
ACCESSES = 3

UNKNOWN = re.compile(r"FOURSTATE unknown (.+) at ([0-9.]+) ns in (reset|idle|traffic): (\S+)")
PROBLEM = re.compile(r"FOURSTATE problem (.+) at ([0-9.]+) ns")
STAGE = re.compile(r"FOURSTATE stage (reset|idle|traffic): (\d+) clk checks, (\d+) cfg_clk checks, (\d+) unknown")
TRAFFIC = re.compile(r"FOURSTATE traffic: (\d+) register accesses, (\d+) soft symbols")
VERDICT = re.compile(r"FOURSTATE (PASS|FAIL)")


class CheckFailed(Exception):
    pass


def kit_models(design):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckFailed("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    sram = [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in [SRAM_CORE] + design["macros"]]
    cells = [kit / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    return sram, cells


# MUTATED COPY
# The bad input loses the reset of the flop behind sym_valid, in the RTL or in a netlist.
RTL_RESET = re.compile(r"^ *out_valid_q *<= *1'b0;\n", re.MULTILINE)
NETLIST_RESET = re.compile(r"(u_hist\.out_valid_q\S* *\([^;]*?\.RESET_B\()([^)]*)\)")


def break_reset(sources, work):
    copies = []
    edits = 0
    for source in sources:
        text = source.read_text()
        text, count = RTL_RESET.subn("", text)
        if count == 0:
            text, count = NETLIST_RESET.subn(r"\g<1>1'b1)", text)
        if count:
            edits += count
            source = work / f"bad_{source.name}"
            source.write_text(text)
        copies.append(source)
    if edits != 1:
        raise CheckFailed(f"the reset of out_valid_q was found {edits} times in the sources, once expected")
    return copies


# SIMULATION
def run(command, log, timeout):
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"the simulator ran past {timeout} s")


def judge(lines, status):
    stages = {}
    traffic = None
    verdicts = []
    unknown_lines = 0
    problems = 0
    errors = []
    for line in lines:
        if not line.startswith("FOURSTATE"):
            if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
                errors.append(line)
            continue
        print(line)
        if UNKNOWN.fullmatch(line):
            unknown_lines += 1
        elif PROBLEM.fullmatch(line):
            problems += 1
        elif match := STAGE.fullmatch(line):
            stages[match[1]] = tuple(int(value) for value in match.groups()[1:])
        elif match := TRAFFIC.fullmatch(line):
            traffic = (int(match[1]), int(match[2]))
        elif match := VERDICT.fullmatch(line):
            verdicts.append(match[1])
        else:
            raise CheckFailed(f"unparsed line: {line}")

    unknowns = sum(stage[2] for stage in stages.values())
    if verdicts == ["FAIL"]:
        raise CheckFailed(f"{unknowns} unknown output samples, {problems} bench problems")
    if verdicts != ["PASS"]:
        raise CheckFailed(f"no verdict from the bench, exit status {status}")
    if status != 0 or errors:
        raise CheckFailed(f"the simulator ended with status {status}: {errors[0] if errors else 'no message'}")
    if unknown_lines or problems:
        raise CheckFailed(f"{unknown_lines} unknown outputs and {problems} problems under a passing verdict")

    total = 0
    for name, (clk_least, cfg_least) in STAGE_MINIMUM.items():
        if name not in stages:
            raise CheckFailed(f"no result for stage {name}")
        clk_checks, cfg_checks, stage_unknowns = stages[name]
        if clk_checks < clk_least or cfg_checks < cfg_least:
            raise CheckFailed(f"stage {name} made {clk_checks} clk and {cfg_checks} cfg_clk checks, "
                              f"at least {clk_least} and {cfg_least} expected")
        if stage_unknowns:
            raise CheckFailed(f"stage {name} saw {stage_unknowns} unknown outputs")
        total += clk_checks + cfg_checks
    if traffic is None:
        raise CheckFailed("no traffic result")
    if traffic[0] != ACCESSES or traffic[1] == 0:
        raise CheckFailed(f"traffic made {traffic[0]} register accesses and {traffic[1]} soft symbols")
    return total


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset check of the top level. SIM holds the simulator's command line, "
                    "to which the path of a file list is appended.")
    parser.add_argument("sources", nargs="*", type=Path,
                        help="design sources, the RTL of design.json by default, or a netlist")
    parser.add_argument("--work", type=Path, help="folder for the file list and log")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("--bad", action="store_true", help="run on a copy in which one control flop has no reset")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]] if not args.sources else [path.absolute() for path in args.sources]
    label = "rtl" if not args.sources else f"{args.sources[0].parent.name}_{args.sources[0].stem}"
    if args.bad:
        label += "_bad"
    work = (args.work or ROOT / "build" / "checks" / "fourstate" / label).absolute()
    start = time.monotonic()

    try:
        simulator = shlex.split(os.environ.get("SIM", ""))
        if not simulator:
            raise CheckFailed("SIM is not set")
        if shutil.which(simulator[0]) is None:
            raise CheckFailed(f"simulator {simulator[0]} not found")
        sram, cells = kit_models(design)
        for path in sources + sram + cells + [BENCH]:
            if not path.is_file():
                raise CheckFailed(f"missing file {path}")

        work.mkdir(parents=True, exist_ok=True)
        if args.bad:
            sources = break_reset(sources, work)

        file_list = work / "files.f"
        entries = ["+define+FUNCTIONAL"]
        entries += [str(path) for path in sources + sram]
        entries += [f"-v {path}" for path in cells]
        entries.append(str(BENCH))
        file_list.write_text("\n".join(entries) + "\n")

        log = work / "sim.log"
        status = run(simulator + [str(file_list)], log, args.timeout)
        checks = judge(log.read_text().splitlines(), status)
    except CheckFailed as failure:
        print(f"four-state reset check: FAIL on {label}: {failure}")
        return 1

    print(f"four-state reset check: PASS on {label}: {checks} output samples known "
          f"({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
