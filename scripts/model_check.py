#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "model_check.tcl"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# Two or three ports of each interface, ends of buses included
PORTS = [
    "smp_valid", "smp_i[0]", "smp_q[9]", "smp_ready",
    "dwl_start", "dwl_beam[0]", "dwl_beam[5]",
    "sym_ready", "sym_valid", "sym_i[0]", "sym_q[11]", "sym_dwell", "sym_beam[5]",
    "reg_req", "reg_we", "reg_addr[0]", "reg_wdata[15]", "reg_ack", "reg_rdata[0]", "reg_rdata[15]",
    "scan_in[0]", "scan_in[7]", "scan_in[8]", "scan_out[0]", "scan_out[7]", "scan_out[8]", "scan_en",
]

# The port's clock latency enters the slack with this sign, so that adding sign times latency
# removes it: an input's launch latency and an output's capture latency.
REFERENCE_SIGN = {("input", "setup"): 1, ("input", "hold"): -1, ("output", "setup"): -1, ("output", "hold"): 1}

# REPORT LINES
NUMBER = r"-?\d+\.\d+"
SESSION_LINE = re.compile(r"SESSION (flat|model) (\w+) (.+)")
PORT_LINE = re.compile(r"PORT (\S+) (input|output) (setup|hold)")
CONSTANT_LINE = re.compile(r"CONSTANT (\S+) ([01])")
MISSING_LINE = re.compile(r"MISSING (\S+)")
SLACK_LINE = re.compile(rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")
STEP_LINE = re.compile(rf"\s*({NUMBER})\s+({NUMBER})\s+([v^] )?\s*(\S.*)")
TIME_LINE = re.compile(rf"\s+({NUMBER})\s+([v^] )?\s*(\S.*)")
POINT_LINE = re.compile(r"(Startpoint|Endpoint): (\S+)(.*)")
OTHER_LINES = [
    re.compile(r""),
    re.compile(r"Path (Group|Type): \S+"),
    re.compile(r"\s+\(.+\)"),
    re.compile(r"\s*Delay\s+Time\s+Description"),
    re.compile(r"-+"),
]


class CheckFailed(Exception):
    pass


def parse_path(lines, where):
    if lines == ["No paths found."]:
        return None
    path = {"slack": None, "launch": [], "capture": [], "start": None, "end": None}
    part = "launch"
    for line in lines:
        match = SLACK_LINE.fullmatch(line)
        if match:
            if path["slack"] is not None:
                raise CheckFailed(f"{where}: two slack lines")
            path["slack"] = float(match[1])
            continue
        match = POINT_LINE.fullmatch(line)
        if match:
            path["start" if match[1] == "Startpoint" else "end"] = match[2]
            continue
        match = STEP_LINE.fullmatch(line)
        if match:
            if match[4].startswith("clock network delay") or match[4].startswith("clock source latency"):
                path[part].append(float(match[1]))
            continue
        match = TIME_LINE.fullmatch(line)
        if match:
            if match[3] == "data arrival time":
                part = "capture"
            continue
        if not any(pattern.fullmatch(line) for pattern in OTHER_LINES):
            raise CheckFailed(f"{where}: unparsed line: {line}")
    if path["slack"] is None or path["start"] is None or path["end"] is None:
        raise CheckFailed(f"{where}: no slack, startpoint or endpoint")
    return path


def parse_report(path):
    if not path.is_file():
        raise CheckFailed(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines or not SESSION_LINE.fullmatch(lines[0]):
        raise CheckFailed(f"{path}: no session line")
    if lines[-1] != "END":
        raise CheckFailed(f"{path}: report ends early")
    ports = {}
    section = None
    for number, line in enumerate(lines[1:-1], 2):
        match = PORT_LINE.fullmatch(line)
        if match:
            section = []
            ports.setdefault(match[1], {"state": "timed", "direction": match[2]})[match[3]] = (section, f"{path.name} line {number}")
            continue
        match = CONSTANT_LINE.fullmatch(line) or MISSING_LINE.fullmatch(line)
        if match:
            section = None
            ports[match[1]] = {"state": "constant", "value": match[2]} if line.startswith("CONSTANT") else {"state": "missing"}
            continue
        if section is None:
            raise CheckFailed(f"{path} line {number}: unparsed line: {line}")
        section.append(line)
    for entry in ports.values():
        for check in ("setup", "hold"):
            if entry["state"] == "timed":
                if check not in entry:
                    raise CheckFailed(f"{path}: {check} section missing")
                section_lines, where = entry[check]
                entry[check] = parse_path(section_lines, where)
    return ports


# SESSIONS
def run_session(side, run, arguments, folder):
    name = f"{side}_{run['mode']}_{run['corner']}"
    report = folder / f"{name}.txt"
    log = folder / f"{name}.log"
    report.unlink(missing_ok=True)
    settings = {
        "MODEL_CHECK_SIDE": side,
        "MODEL_CHECK_CORNER": run["corner"],
        "MODEL_CHECK_SDC": run["sdc"],
        "MODEL_CHECK_REPORT": str(report),
        "MODEL_CHECK_PORTS": " ".join(arguments.ports),
        "MODEL_CHECK_DEF": arguments.layout,
        "MODEL_CHECK_SPEF": run["spef"],
        "MODEL_CHECK_ABSTRACT": arguments.abstract,
        "MODEL_CHECK_LIBERTY": run["model"],
        "MODEL_CHECK_WRAPPER": str(folder / f"{name}_wrapper.v"),
    }
    command = ["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads), str(SESSION)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=dict(os.environ, **settings), stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckFailed("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{name} session ran past {arguments.timeout} s, see {log}")
    if result.returncode:
        last = [line for line in log.read_text().splitlines() if line.strip()][-1:]
        raise CheckFailed(f"{name} session failed: {' '.join(last)} (see {log})")
    return parse_report(report)


# COMPARISON
def compare(flat, model, ports, threshold):
    rows = []
    faults = []
    for port in ports:
        sides = {"flat": flat.get(port, {"state": "missing"}), "model": model.get(port, {"state": "missing"})}
        states = {side: entry["state"] for side, entry in sides.items()}
        for side, state in states.items():
            if state == "missing":
                faults.append(f"{port} is missing on the {side} side")
        if "missing" in states.values():
            continue
        if states["flat"] == "constant" or states["model"] == "constant":
            if states["flat"] != states["model"] or sides["flat"]["value"] != sides["model"]["value"]:
                faults.append(f"{port} is held constant on one side only")
                continue
            rows.append({"port": port, "check": f"constant {sides['flat']['value']}", "constant": True})
            continue
        direction = sides["flat"]["direction"]
        if sides["model"]["direction"] != direction:
            faults.append(f"{port} is an {direction} on the flat side only")
            continue
        for check in ("setup", "hold"):
            paths = {side: sides[side][check] for side in sides}
            absent = [side for side, path in paths.items() if path is None]
            if absent:
                faults.append(f"{port} {check}: no path on the {' and '.join(absent)} side")
                continue
            part = "launch" if direction == "input" else "capture"
            reference = {}
            for side, path in paths.items():
                if len(path[part]) != 1:
                    raise CheckFailed(f"{side} {port} {check}: {len(path[part])} clock latency lines on the port side")
                reference[side] = path[part][0]
            sign = REFERENCE_SIGN[(direction, check)]
            difference = paths["model"]["slack"] - paths["flat"]["slack"]
            net = difference + sign * (reference["model"] - reference["flat"])
            row = {
                "port": port, "direction": direction, "check": check, "constant": False,
                "flat": paths["flat"]["slack"], "model": paths["model"]["slack"],
                "difference": difference, "reference": reference["flat"] - reference["model"], "net": net,
            }
            rows.append(row)
            if abs(difference) * 1000 > threshold:
                faults.append(f"{port} {check}: model {row['model']:.3f} ns, flat {row['flat']:.3f} ns, "
                              f"{difference * 1000:+.0f} ps")
    return rows, faults


# TABLES
def picoseconds(value):
    return f"{value * 1000:+.0f}"


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def table(run, layout, rows, faults, threshold):
    title = f"Mode {run['mode']}, {run['corner']} corner"
    lines = [title, "~" * len(title), "",
             f"Model {run['model']} against the flat layout {layout} with {run['spef']}. "
             f"Slacks in ns, differences in ps, model minus flat, positive where the model is optimistic.", ""]
    header = ["Port", "Check", "Flat", "Model", "Difference", "Port latency", "Without latency"]
    body = []
    for row in rows:
        if row["constant"]:
            body.append([row["port"], row["check"], "no path", "no path", "", "", ""])
        else:
            body.append([row["port"], f"{row['direction']} {row['check']}", f"{row['flat']:.3f}", f"{row['model']:.3f}",
                         picoseconds(row["difference"]), f"{row['reference']:.3f}", picoseconds(row["net"])])
    lines += simple_table(header, body) + [""]
    timed = [row for row in rows if not row["constant"]]
    if timed:
        worst = max(timed, key=lambda row: abs(row["difference"]))
        worst_net = max(timed, key=lambda row: abs(row["net"]))
        lines.append(f"Worst difference {picoseconds(worst['difference'])} ps ({worst['port']} {worst['check']}), "
                     f"without the port latency {picoseconds(worst_net['net'])} ps ({worst_net['port']} {worst_net['check']}).")
    lines.append(f"{len(faults)} faults at a threshold of {threshold:g} ps." if faults else f"Every arc within {threshold:g} ps.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=5, action="append", required=True, metavar=("MODE", "CORNER", "SDC", "MODEL", "SPEF"),
                        help="one mode and corner: constraints, Liberty model and the flat layout's parasitics")
    parser.add_argument("--layout", required=True, help="DEF of the flat layout")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threshold", type=float, default=30.0, help="largest difference in ps")
    parser.add_argument("--ports", nargs="+", default=PORTS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    runs = [dict(zip(("mode", "corner", "sdc", "model", "spef"), run)) for run in arguments.run]
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "table.rst").unlink(missing_ok=True)
    document = []
    faults = []
    try:
        for run in runs:
            if run["mode"] not in MODES or run["corner"] not in CORNERS:
                raise CheckFailed(f"unknown mode or corner: {run['mode']} {run['corner']}")
            for key in ("sdc", "model", "spef"):
                if not Path(run[key]).is_file():
                    raise CheckFailed(f"missing {key} file {run[key]}")
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            sessions = {(side, index): pool.submit(run_session, side, run, arguments, arguments.out)
                        for index, run in enumerate(runs) for side in ("flat", "model")}
            results = {key: future.result() for key, future in sessions.items()}
        for index, run in enumerate(runs):
            rows, run_faults = compare(results[("flat", index)], results[("model", index)], arguments.ports, arguments.threshold)
            document += table(run, arguments.layout, rows, run_faults, arguments.threshold)
            faults += [f"{run['mode']} {run['corner']}: {fault}" for fault in run_faults]
    except CheckFailed as error:
        print(f"MODEL CHECK FAIL {error}")
        return 1

    (arguments.out / "table.rst").write_text("\n".join(document))
    print("\n".join(document))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"MODEL CHECK FAIL {len(faults)} faults, tables in {arguments.out / 'table.rst'}")
        return 1
    print(f"MODEL CHECK PASS every arc within {arguments.threshold:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
