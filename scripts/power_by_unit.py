#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import Undecided, read_cells, read_def  # noqa: E402

FLOP = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|sdfrbp|dlhq|dllrq)")
GATE = re.compile(r"^sg13g2_slgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_PORTS = ("clk", "cfg_clk")
HOLD_DEPTH = 3                         # levels searched from D back to the flop's own Q
MILLIWATT = 1e3


# SIGN-OFF TABLES
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Undecided(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Undecided(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Undecided(f"{path}:{number}: unparsed figure")
            if fields[0] in rows:
                raise Undecided(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Undecided(f"{path} holds no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Undecided(f"{path}:{number}: unparsed activity line")
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if "clk" not in activity:
        raise Undecided(f"{path}: no activity for clk")
    return activity


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, cells):
        self.master = {name: entry[0] for name, entry in layout.components.items()}
        self.pin_net = defaultdict(dict)          # instance: pin: net
        self.driver = {}                          # net: (instance or PIN, pin)
        self.loads = defaultdict(list)            # net: [(instance or PIN, pin)]
        for net, pins in layout.nets.items():
            for owner, pin in pins:
                if owner == "PIN":
                    direction = layout.pins.get(pin, "INPUT")
                    (self.loads[net].append((owner, pin)) if direction == "OUTPUT" else self.set_driver(net, owner, pin))
                    continue
                master = self.master.get(owner)
                if master is None:
                    raise Undecided(f"net {net} names {owner}, which is not placed")
                if master not in cells or pin not in cells[master]["pins"]:
                    raise Undecided(f"net {net}: no pin {pin} on {master} in the LEF")
                self.pin_net[owner][pin] = net
                data = cells[master]["pins"][pin]
                if data["use"] in ("POWER", "GROUND"):
                    continue
                if data["direction"] == "INPUT":
                    self.loads[net].append((owner, pin))
                else:
                    self.set_driver(net, owner, pin)

    def set_driver(self, net, owner, pin):
        if net in self.driver:
            raise Undecided(f"net {net} has two drivers")
        self.driver[net] = (owner, pin)

    def inputs(self, instance, cells):
        master = self.master[instance]
        return [net for pin, net in self.pin_net[instance].items()
                if cells[master]["pins"][pin]["direction"] == "INPUT" and cells[master]["pins"][pin]["use"] == "SIGNAL"]

    def outputs(self, instance, cells):
        master = self.master[instance]
        return [net for pin, net in self.pin_net[instance].items()
                if cells[master]["pins"][pin]["direction"] != "INPUT" and cells[master]["pins"][pin]["use"] == "SIGNAL"]


# The DEF escapes bus brackets in instance names, the table does not.
def plain(layout):
    layout.components = {name.replace("\\", ""): entry for name, entry in layout.components.items()}
    layout.nets = {net: [(owner.replace("\\", ""), pin) for owner, pin in pins] for net, pins in layout.nets.items()}


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)\.", name)
    return match[1][2:] if match else None


# CLOCK NETWORK
# Every repeater and gate reached from a clock port through repeaters and gates, and the flops
# and macros that the network clocks with the gate that they sit behind.
def clock_network(netlist, cells):
    network = set()
    behind = {}
    queue = deque((net, None) for net, (owner, pin) in netlist.driver.items() if owner == "PIN" and pin in CLOCK_PORTS)
    seen = set()
    while queue:
        net, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in netlist.loads[net]:
            if owner == "PIN":
                continue
            master = netlist.master[owner]
            if REPEATER.match(master) or GATE.match(master):
                if GATE.match(master) and pin != "CLK":
                    continue
                network.add(owner)
                for out in netlist.outputs(owner, cells):
                    queue.append((out, owner if GATE.match(master) else gate))
            elif (FLOP.match(master) and pin == "CLK") or (MACRO.match(master) and pin == "A_CLK"):
                behind[owner] = gate
    return network, behind


def holds_through_mux(netlist, cells, flop):
    own = netlist.pin_net[flop].get("Q")
    start = netlist.pin_net[flop].get("D")
    if own is None or start is None:
        return False
    frontier = {start}
    for _ in range(HOLD_DEPTH):
        if own in frontier:
            return True
        reached = set()
        for net in frontier:
            owner, _pin = netlist.driver.get(net, ("PIN", None))
            if owner == "PIN" or FLOP.match(netlist.master[owner]) or MACRO.match(netlist.master[owner]):
                continue
            reached.update(netlist.inputs(owner, cells))
        frontier = reached
    return own in frontier


# UNITS OF UNNAMED CELLS
# Synthesis flattens the hierarchy, so a cell without a unit in its name takes the unit of the
# nearest named cell that it drives, searched breadth first from the named cells back through
# the logic. Cells that reach only ports form the unit "ports".
def assign_units(netlist, cells, table, network):
    unit = {}
    queue = deque()
    for name in sorted(table):
        named = unit_of(name)
        if named is not None:
            unit[name] = named
            queue.append(name)
    for net, loads in sorted(netlist.loads.items()):
        if any(owner == "PIN" for owner, _pin in loads):
            owner, _pin = netlist.driver.get(net, ("PIN", None))
            if owner != "PIN" and owner not in unit:
                unit[owner] = "ports"
                queue.append(owner)
    while queue:
        name = queue.popleft()
        for net in netlist.inputs(name, cells):
            owner, _pin = netlist.driver.get(net, ("PIN", None))
            if owner == "PIN" or owner in unit or owner in network:
                continue
            unit[owner] = unit[name]
            queue.append(owner)
    return unit


def group_of(name, master, network):
    if name in network:
        return "clock network"
    if MACRO.match(master):
        return "macros"
    if FLOP.match(master):
        return "flops"
    if PHYSICAL.match(master) or name.startswith("spare_"):
        return "physical and spares"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--cycles-per-symbol", type=float, default=8.0)
    parser.add_argument("--total-mw", type=float, required=True, help="the sign-off's power_mw")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lef:
            cells.update(read_cells(path))
        layout = read_def(args.def_file)
        plain(layout)
        table = read_table(args.table)
        activity = read_activity(args.activity)

        # The table must list exactly the layout's instances, each with its master.
        missing = sorted(set(layout.components) - set(table))
        extra = sorted(set(table) - set(layout.components))
        if missing or extra:
            raise Undecided(f"the table does not fit the layout: {len(missing)} instances of the layout missing "
                            f"(first {missing[:3]}), {len(extra)} not in the layout (first {extra[:3]})")
        for name, row in table.items():
            if row[0] != layout.components[name][0]:
                raise Undecided(f"{name} is a {row[0]} in the table and a {layout.components[name][0]} in the layout")
        total = sum(row[4] for row in table.values()) * MILLIWATT
        if abs(total - args.total_mw) > 0.005 * args.total_mw:
            raise Undecided(f"the table adds up to {total:.3f} mW, the sign-off gives {args.total_mw:.3f} mW")

        netlist = Netlist(layout, cells)
        network, behind = clock_network(netlist, cells)
        unit = assign_units(netlist, cells, table, network)
        clock_rate = activity["clk"][0]
    except (Undecided, OSError) as error:
        print(f"power by unit: {error}")
        return 1

    # GROUPS AND KINDS
    lines = [f"Power of {args.def_file} on the sign-off's table {args.table}: {total:.3f} mW", ""]
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (master, internal, switching, leakage, whole) in table.items():
        entry = groups[group_of(name, master, network)]
        for index, value in enumerate((internal, switching, leakage, whole)):
            entry[index] += value * MILLIWATT
        entry[4] += 1
    lines.append(f"{'group':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for group in ("clock network", "flops", "logic", "macros", "physical and spares"):
        internal, switching, leakage, whole, count = groups[group]
        lines.append(f"{group:22s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {whole:9.3f}")
    lines.append("")

    # UNITS
    # Clock network cells are counted in their own line; a flop's clock pin is in the flop.
    units = defaultdict(lambda: defaultdict(float))
    for name, (master, internal, switching, leakage, whole) in table.items():
        group = group_of(name, master, network)
        if group in ("clock network", "physical and spares"):
            continue
        owner = unit.get(name, "unreached")
        units[owner][group] += whole * MILLIWATT
        units[owner]["total"] += whole * MILLIWATT
        if group == "flops":
            clocked = activity.get(f"{name}.CLK", (None, None))[0]
            if clocked is None:
                print(f"power by unit: no activity for {name}.CLK")
                return 1
            rate = clocked / clock_rate if clocked else 0.0
            if behind.get(name) is not None:
                kind = "gated"
            elif holds_through_mux(netlist, cells, name):
                kind = "hold mux"
            else:
                kind = "ungated"
            units[owner][f"n {kind}"] += 1
            units[owner][f"mw {kind}"] += whole * MILLIWATT
            units[owner][f"rate {kind}"] += rate
    lines.append(f"{'unit':10s} {'total mW':>8s} {'flops':>7s} {'logic':>7s} {'macros':>7s}   "
                 f"{'gated n/clock/mW':>20s} {'hold mux n/mW':>15s} {'ungated n/mW':>14s}")
    for owner, entry in sorted(units.items(), key=lambda item: -item[1]["total"]):
        def share(kind):
            count = int(entry[f"n {kind}"])
            if not count:
                return "-"
            clocked = entry[f"rate {kind}"] / count
            return f"{count}/{clocked:.3f}/{entry[f'mw {kind}']:.2f}" if kind == "gated" else f"{count}/{entry[f'mw {kind}']:.2f}"
        lines.append(f"{owner:10s} {entry['total']:8.3f} {entry['flops']:7.3f} {entry['logic']:7.3f} {entry['macros']:7.3f}   "
                     f"{share('gated'):>20s} {share('hold mux'):>15s} {share('ungated'):>14s}")
    lines.append("")

    # MACROS
    lines.append(f"{'macro':24s} {'mW':>7s} {'enabled/symbol':>15s} {'reads/symbol':>13s} {'writes/symbol':>14s}")
    for name in sorted(name for name, row in table.items() if MACRO.match(row[0])):
        duty = []
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            key = f"{name}.{pin}"
            if key not in activity:
                print(f"power by unit: no activity for {key}")
                return 1
            duty.append(activity[key][1] * args.cycles_per_symbol)
        lines.append(f"{name:24s} {table[name][4] * MILLIWATT:7.3f} {duty[0]:15.3f} {duty[1]:13.3f} {duty[2]:14.3f}")
    lines.append("")

    # CLOCK GATES
    lines.append(f"{'clock gate':34s} {'flops':>6s} {'clock share':>12s}")
    gates = defaultdict(int)
    for flop, gate in behind.items():
        if gate is not None:
            gates[gate] += 1
    for gate in sorted(gates):
        rate = activity.get(f"{gate}.GCLK", (0.0, 0.0))[0] / clock_rate
        lines.append(f"{gate:34s} {gates[gate]:6d} {rate:12.3f}")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
