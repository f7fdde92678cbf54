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
BENCH = ROOT / "tb" / "scan_flush_tb.sv"
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist"
PATTERN_BITS = 64
LEAD_ZEROS = 8                         # as in the bench

CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)")
RESULT = re.compile(r"FLUSH chain (\d+) length (\d+): (\d+) bits compared, (\d+) mismatches")
MISMATCH = re.compile(r"FLUSH mismatch chain (\d+) shift (\d+): expected ([01]), got (\S)")
PROBLEM = re.compile(r"FLUSH problem (.+)")
VERDICT = re.compile(r"FLUSH (PASS|FAIL)")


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


# CHAIN REPORT
# One line a chain: chain INDEX CLOCK LENGTH FIRST_FLOP LAST_FLOP
def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.fullmatch(line.strip())
        if not match:
            raise CheckFailed(f"{path.name} line {number} unparsed: {line}")
        index = int(match[1])
        if index in chains:
            raise CheckFailed(f"{path.name} lists chain {index} twice")
        chains[index] = {"clock": match[2], "length": int(match[3]), "first": match[4], "last": match[5]}
    return chains


def check_against_netlist(chains, netlist):
    text = netlist.read_text()
    ports = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.MULTILINE)
    if not ports:
        raise CheckFailed(f"{netlist.name} has no scan_in port")
    count = int(ports[1]) + 1
    if sorted(chains) != list(range(count)):
        raise CheckFailed(f"the chain report lists chains {sorted(chains)}, the netlist has {count} scan inputs")
    for index, chain in chains.items():
        if chain["length"] < 1:
            raise CheckFailed(f"chain {index} has length {chain['length']}")
        # The layout database escapes brackets in names, the netlist does not.
        for end in ("first", "last"):
            name = re.escape(chain[end].replace("\\", ""))
            if not re.search(rf"^\s*\w+\s+\\?{name}\s*\(", text, re.MULTILINE):
                raise CheckFailed(f"chain {index}: {end} flop {chain[end]} is not in {netlist.name}")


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


def judge(lines, status, chains):
    results = {}
    verdicts = []
    problems = []
    errors = []
    for line in lines:
        if not line.startswith("FLUSH"):
            if re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
                errors.append(line)
            continue
        print(line)
        if match := RESULT.fullmatch(line):
            results[int(match[1])] = tuple(int(value) for value in match.groups()[1:])
        elif MISMATCH.fullmatch(line):
            pass
        elif match := PROBLEM.fullmatch(line):
            problems.append(match[1])
        elif match := VERDICT.fullmatch(line):
            verdicts.append(match[1])
        else:
            raise CheckFailed(f"unparsed line: {line}")

    failed = sorted(index for index, result in results.items() if result[2] != 0)
    if verdicts == ["FAIL"]:
        raise CheckFailed(f"chains {failed} do not flush" if failed else f"bench problems: {problems}")
    if verdicts != ["PASS"]:
        raise CheckFailed(f"no verdict from the bench, exit status {status}")
    if status != 0 or errors:
        raise CheckFailed(f"the simulator ended with status {status}: {errors[0] if errors else 'no message'}")
    if problems or failed:
        raise CheckFailed("mismatches or problems under a passing verdict")
    for index, chain in chains.items():
        if index not in results:
            raise CheckFailed(f"no result for chain {index}")
        length, compared, _ = results[index]
        if length != chain["length"] or compared < LEAD_ZEROS + PATTERN_BITS:
            raise CheckFailed(f"chain {index} ran at length {length} with {compared} bits compared")
    return sum(chain["length"] for chain in chains.values())


def main():
    parser = argparse.ArgumentParser(
        description="Scan flush of the stitched netlist in shift mode. SIM holds the simulator's command "
                    "line, to which the path of a file list and the chain lengths as plusargs are appended.")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", type=Path, required=True, help="chain report written by the flow")
    parser.add_argument("--work", type=Path, help="folder for the file list and log")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    parser.add_argument("--bad", type=int, metavar="CHAIN",
                        help="state the length of this chain one flop too long")
    args = parser.parse_args()

    label = args.netlist.stem + ("_bad" if args.bad is not None else "")
    work = (args.work or ROOT / "build" / "checks" / "scan_flush" / label).absolute()
    start = time.monotonic()

    try:
        simulator = shlex.split(os.environ.get("SIM", ""))
        if not simulator:
            raise CheckFailed("SIM is not set")
        if shutil.which(simulator[0]) is None:
            raise CheckFailed(f"simulator {simulator[0]} not found")
        design = json.loads((ROOT / "design.json").read_text())
        sram, cells = kit_models(design)
        netlist = args.netlist.absolute()
        for path in [netlist, args.chains] + sram + cells + [BENCH]:
            if not path.is_file():
                raise CheckFailed(f"missing file {path}")

        chains = read_chains(args.chains)
        check_against_netlist(chains, netlist)
        if args.bad is not None:
            if args.bad not in chains:
                raise CheckFailed(f"no chain {args.bad} to misstate")
            chains[args.bad]["length"] += 1

        work.mkdir(parents=True, exist_ok=True)
        file_list = work / "files.f"
        entries = ["+define+FUNCTIONAL", str(netlist)]
        entries += [str(path) for path in sram]
        entries += [f"-v {path}" for path in cells]
        entries.append(str(BENCH))
        file_list.write_text("\n".join(entries) + "\n")

        plusargs = [f"+length{index}={chain['length']}" for index, chain in sorted(chains.items())]
        plusargs.append(f"+pattern_bits={PATTERN_BITS}")
        log = work / "sim.log"
        status = run(simulator + [str(file_list)] + plusargs, log, args.timeout)
        flops = judge(log.read_text().splitlines(), status, chains)
    except CheckFailed as failure:
        print(f"scan flush check: FAIL on {label}: {failure}")
        return 1

    print(f"scan flush check: PASS on {label}: {len(chains)} chains, {flops} flops "
          f"({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
