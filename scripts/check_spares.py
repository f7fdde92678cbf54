#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# SPARE MIX
KINDS = {
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "nand3": ("sg13g2_nand3_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf4": ("sg13g2_buf_4", 1),
    "sdfrbp": ("sg13g2_sdfrbp_1", 1),
}
TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
FLOP_TIES = {"RESET_B": "tiehi", "SCE": "tielo", "CLK": "tielo"}
FANOUT_LIMIT = 8                       # the kit Liberty's max fanout
SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")
PHYSICAL_NAME = re.compile(r"fill|decap|tap")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
ROTATED = {"E", "W", "FE", "FW"}

# Limit after a metal change. Every grid point has eight neighbours 260 um away (Manhattan):
# two along its row, two in the same column two rows off and four diagonal. A cell beside a
# cluster that has lost its last spare of a type therefore finds that type within 260 um, and
# the 20 um for spread and macro offsets that the full-mix limit of 150 um carries is kept.
USED_GRID_LIMIT = 280.0


class Undecided(Exception):
    pass


# CELL LEF
def read_cells(path):
    cells = {}
    cell = pin = name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cell = cells[name] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif cell is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                cell = None
            elif words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None:
                if words[0] == "DIRECTION":
                    cell["pins"][pin]["direction"] = " ".join(words[1:-1])
                elif words[0] == "USE":
                    cell["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
            elif words[0] == "CLASS":
                cell["class"] = " ".join(words[1:-1])
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
    if not cells:
        raise Undecided(f"{path} holds no cells")
    return cells


def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]


def outputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data["direction"] != "INPUT" and data["use"] not in ("POWER", "GROUND")]


# DEF
# One pass over the file. Wiring in NETS and every SPECIALNETS statement is skipped line by
# line, so the routed layout of the grade reads in a few seconds.
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}           # name: (master, x, y, orientation), x None when unplaced
        self.pins = {}                 # top pin: direction
        self.nets = {}                 # name: [(component or PIN, pin), ...]
        self.declared = {}


def add_component(layout, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Undecided(f"unparsed component statement: {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    place = (None, None, None)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            except (IndexError, ValueError):
                raise Undecided(f"unparsed placement of component {name}")
    layout.components[name] = (master, *place)


def add_pin(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Undecided(f"unparsed pin statement: {' '.join(tokens[:6])}")
    direction = "INPUT"
    for index, token in enumerate(tokens[:-1]):
        if token == "DIRECTION" and tokens[index - 1] == "+":
            direction = tokens[index + 1]
    layout.pins[tokens[1]] = direction


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net = None
    group = None
    wiring = False
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if wiring:
                    if ";" not in line:
                        continue
                    wiring = False
                    net = None
                    line = line.split(";", 1)[1]
                if line.startswith("END NETS"):
                    if net is not None or group is not None:
                        raise Undecided("NETS ends inside a statement")
                    section = None
                    continue
                for token in line.split():
                    if wiring:
                        if token == ";":
                            wiring = False
                            net = None
                    elif group is not None:
                        if token == ")":
                            if len(group) < 2:
                                raise Undecided(f"unparsed connection in net {net}")
                            layout.nets[net].append((group[0], group[1]))
                            group = None
                        else:
                            group.append(token)
                    elif net is None:
                        if token == "-":
                            net = ""
                        else:
                            raise Undecided(f"unparsed NETS statement near '{token}'")
                    elif net == "":
                        net = token
                        if net in layout.nets:
                            raise Undecided(f"net {net} appears twice")
                        layout.nets[net] = []
                    elif token == "(":
                        group = []
                    elif token == "+":
                        wiring = True
                    elif token == ";":
                        net = None
                    elif token != "MUSTJOIN":
                        raise Undecided(f"unparsed word '{token}' in net {net}")
                continue

            if section in ("COMPONENTS", "PINS"):
                if line.startswith("END " + section):
                    if statement:
                        raise Undecided(f"{section} ends inside a statement")
                    section = None
                    continue
                for token in line.replace(";", " ; ").split():
                    if token == ";":
                        (add_component if section == "COMPONENTS" else add_pin)(layout, statement)
                        statement = []
                    else:
                        statement.append(token)
                continue

            if section is not None:
                if line.startswith("END " + section):
                    section = None
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                layout.declared[section] = int(words[1])
            elif words[0] in SKIPPED_SECTIONS:
                section = words[0]

    if section is not None or wiring:
        raise Undecided(f"the DEF ends inside {section or 'NETS'}")
    if layout.units is None:
        raise Undecided("the DEF gives no UNITS DISTANCE MICRONS")
    found = {"COMPONENTS": len(layout.components), "PINS": len(layout.pins), "NETS": len(layout.nets)}
    for key in ("COMPONENTS", "NETS"):
        if key not in layout.declared:
            raise Undecided(f"the DEF has no {key} section")
    for key, count in layout.declared.items():
        if count != found[key]:
            raise Undecided(f"{key} declares {count} entries, {found[key]} were read")
    return layout


def centre(layout, cells, name):
    master, x, y, orientation = layout.components[name]
    if x is None:
        raise Undecided(f"{name} is not placed")
    if master not in cells or cells[master]["size"] is None:
        raise Undecided(f"{name}: no size for {master} in the cell LEF")
    width, height = cells[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    return x / layout.units + width / 2.0, y / layout.units + height / 2.0


# CLUSTERS
def find_clusters(layout, failures):
    spares = defaultdict(lambda: defaultdict(dict))   # cluster: kind: n: name
    ties = defaultdict(lambda: defaultdict(dict))
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            failures.append(f"FAIL {name} does not follow the spare naming spare_<cluster>_<kind>_<n>")
            continue
        cluster, kind, number = match[1], match[2], int(match[3])
        if kind in KINDS:
            spares[cluster][kind][number] = name
        elif kind in TIES:
            ties[cluster][kind][number] = name
        else:
            failures.append(f"FAIL {name} is of no known spare kind")
            continue
        expected = KINDS[kind][0] if kind in KINDS else TIES[kind]
        if master != expected:
            failures.append(f"FAIL {name} is a {master}, {expected} expected")
    return spares, ties


def check_mix(spares, ties, failures):
    for cluster in sorted(set(spares) | set(ties)):
        for kind, (_, count) in KINDS.items():
            numbers = sorted(spares[cluster][kind])
            if len(numbers) != count:
                failures.append(f"FAIL cluster {cluster} holds {len(numbers)} {kind}, {count} expected")
            elif numbers != list(range(count)):
                failures.append(f"FAIL cluster {cluster} numbers its {kind} {numbers}, 0 to {count - 1} expected")
        for kind in TIES:
            if not ties[cluster][kind]:
                failures.append(f"FAIL cluster {cluster} holds no {kind}")


# USED SPARES
# One line per used spare, INSTANCE PIN=NET ..., naming every pin that the change connected.
def read_used(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            name, pins = words[0], {}
            for word in words[1:]:
                pin, _, net = word.partition("=")
                if not pin or not net or pin in pins:
                    raise Undecided(f"{path} line {number}: unparsed connection '{word}'")
                pins[pin] = net
            if not pins:
                raise Undecided(f"{path} line {number}: {name} lists no pin")
            if name in used:
                raise Undecided(f"{path} line {number}: {name} is listed twice")
            used[name] = pins
    return used


def check_used_names(layout, cells, used, failures):
    for name, pins in sorted(used.items()):
        match = SPARE_NAME.fullmatch(name)
        if not match or match[2] not in KINDS:
            failures.append(f"FAIL used {name} is no spare gate or flop")
        elif name not in layout.components:
            failures.append(f"FAIL used spare {name} is not in the layout")
        else:
            master = layout.components[name][0]
            signals = inputs_of(cells[master]) + outputs_of(cells[master]) if master in cells else []
            for pin in sorted(set(pins) - set(signals)):
                failures.append(f"FAIL used spare {name} has no pin {pin}")


# Net names are compared without the escapes that DEF puts before brackets.
def plain(net):
    return net.replace("\\", "")


def check_listed(name, direction, pin, net, listed, failures):
    if net is None:
        failures.append(f"FAIL {name} {direction} {pin} is on no net, {listed} listed")
    elif plain(net) != plain(listed):
        failures.append(f"FAIL {name} {direction} {pin} is on net {net}, {listed} listed")


# CONNECTIONS
class Nets:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.of_pin = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component != "PIN" and component not in layout.components:
                    raise Undecided(f"net {net} names the unknown component {component}")
                self.of_pin[(component, pin)] = net

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.layout.pins.get(pin, "INPUT") == "INPUT" else "INPUT"
        master = self.layout.components[component][0]
        data = self.cells.get(master, {"pins": {}})["pins"].get(pin)
        return data["direction"] if data else "UNKNOWN"

    def drivers(self, net):
        return [(component, pin) for component, pin in self.layout.nets[net] if self.direction(component, pin) != "INPUT"]

    def loads(self, net):
        return [(component, pin) for component, pin in self.layout.nets[net] if self.direction(component, pin) == "INPUT"]

    def is_flop_clock(self, component, pin):
        if component == "PIN" or pin != "CLK":
            return False
        pins = self.cells.get(self.layout.components[component][0], {"pins": {}})["pins"]
        return "Q" in pins and pins["Q"]["direction"] == "OUTPUT"


def check_leaf(nets, net):
    drivers = nets.drivers(net)
    loads = nets.loads(net)
    if len(drivers) != 1 or drivers[0][0].startswith("spare_"):
        return "it is not driven by exactly one cell of the design"
    if not all(nets.is_flop_clock(*load) for load in loads):
        return "it also reaches pins other than flop clocks"
    if not any(not component.startswith("spare_") for component, _ in loads):
        return "it clocks no flop of the design"
    if len(loads) > FANOUT_LIMIT:
        return f"it has {len(loads)} loads, over the limit of {FANOUT_LIMIT}"
    return clock_gate_above(nets, net)


# A leaf behind a clock gate arrives early and breaks the skew limit, so the tree is walked
# up through single-input cells to the clock port.
def clock_gate_above(nets, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if any(component == "PIN" for component, _ in nets.layout.nets[net]):
            return None
        drivers = nets.drivers(net)
        if len(drivers) != 1:
            return f"net {net} above it has {len(drivers)} drivers"
        component = drivers[0][0]
        master = nets.layout.components[component][0]
        inputs = inputs_of(nets.cells[master]) if master in nets.cells else []
        if len(inputs) != 1:
            return f"it reaches the clock port through {component} ({master}), a clock gate or logic"
        net = nets.of_pin.get((component, inputs[0]))
        if net is None:
            return f"input {inputs[0]} of {component} above it is on no net"
    return f"its clock path loops at net {net}"


def check_connections(layout, cells, spares, ties, clock_leaf, used, failures, notes):
    nets = Nets(layout, cells)
    listed_pins = 0
    ties_by_name = {name: (cluster, kind) for cluster in ties for kind in ties[cluster] for name in ties[cluster][kind].values()}
    inputs = outputs = 0
    clocks = {"tielo": 0, "clock leaf": 0}
    clock_of = {}
    leaves = set()

    for cluster in sorted(spares):
        for kind in KINDS:
            for name in spares[cluster][kind].values():
                master = layout.components[name][0]
                if master not in cells:
                    failures.append(f"FAIL {name}: {master} is not in the cell LEF")
                    continue
                listed = used.get(name, {})
                for pin in inputs_of(cells[master]):
                    if pin in listed:
                        listed_pins += 1
                        check_listed(name, "input", pin, nets.of_pin.get((name, pin)), listed[pin], failures)
                        continue
                    inputs += 1
                    required = FLOP_TIES.get(pin) if kind == "sdfrbp" else None
                    net = nets.of_pin.get((name, pin))
                    if net is None:
                        failures.append(f"FAIL {name} input {pin} is on no net")
                        continue
                    drivers = nets.drivers(net)
                    tie = ties_by_name.get(drivers[0][0]) if len(drivers) == 1 else None
                    if tie and tie[0] == cluster and required in (None, tie[1]):
                        if pin == "CLK":
                            clocks["tielo"] += 1
                            clock_of[cluster] = "tielo"
                        continue
                    if pin == "CLK" and clock_leaf and not tie:
                        problem = check_leaf(nets, net)
                        if problem is None:
                            clocks["clock leaf"] += 1
                            clock_of[cluster] = "leaf"
                            leaves.add(net)
                            continue
                        failures.append(f"FAIL {name} input CLK is on net {net}, which is no tielo of cluster {cluster} and no clock leaf: {problem}")
                        continue
                    if tie and tie[0] == cluster:
                        failures.append(f"FAIL {name} input {pin} is on {drivers[0][0]}, a {required} is required")
                        continue
                    driven = ", ".join(f"{component} {driver}" for component, driver in drivers) or "nothing"
                    hint = " (a clock leaf is accepted only with --clock-leaf)" if pin == "CLK" and not clock_leaf else ""
                    failures.append(f"FAIL {name} input {pin} is on net {net}, driven by {driven}, not by a tie cell of cluster {cluster}{hint}")
                for pin in outputs_of(cells[master]):
                    net = nets.of_pin.get((name, pin))
                    if pin in listed:
                        listed_pins += 1
                        check_listed(name, "output", pin, net, listed[pin], failures)
                        continue
                    outputs += 1
                    if net is not None and len(layout.nets[net]) > 1:
                        others = [f"{component} {other}" for component, other in layout.nets[net] if (component, other) != (name, pin)]
                        failures.append(f"FAIL {name} output {pin} drives net {net} ({', '.join(others[:3])})")

    # tie nets
    largest = (0, None)
    tie_nets = 0
    for name, (cluster, kind) in sorted(ties_by_name.items()):
        master = layout.components[name][0]
        for pin in outputs_of(cells.get(master, {"pins": {}})):
            net = nets.of_pin.get((name, pin))
            if net is None:
                continue
            tie_nets += 1
            loads = [load for load in layout.nets[net] if load != (name, pin)]
            largest = max(largest, (len(loads), name))
            if len(loads) > FANOUT_LIMIT:
                failures.append(f"FAIL {name} drives {len(loads)} loads on net {net}, over the limit of {FANOUT_LIMIT}")
            strangers = [f"{component} {other}" for component, other in loads if not component.startswith("spare_")]
            if strangers:
                failures.append(f"FAIL {name} also drives pins that are no spares ({', '.join(strangers[:3])})")

    if used:
        notes.append(f"Used: {len(used)} spares, {listed_pins} listed pins checked against their nets")
    notes.append(f"Inputs: {inputs} spare inputs checked against the ties of their own cluster")
    notes.append(f"Flop clocks: {clocks['tielo']} on a tielo, {clocks['clock leaf']} on a clock leaf"
                 + (f" ({', '.join(sorted(leaves)[:4])}{' ...' if len(leaves) > 4 else ''})" if leaves else ""))
    notes.append(f"Outputs: {outputs} spare outputs, each allowed on no net or a net of its own")
    notes.append(f"Tie nets: {tie_nets}, largest load {largest[0]} ({largest[1]}), limit {FANOUT_LIMIT}")
    return clock_of


# DISTANCE
def measured_cells(layout, cells):
    counted = []
    left_out = defaultdict(int)
    for name, (master, x, y, orientation) in layout.components.items():
        cell = cells.get(master)
        if cell is None or not cell["class"].startswith("CORE"):
            left_out[f"macros {master}"] += 1
        elif cell["class"] in PHYSICAL_CLASSES or PHYSICAL_NAME.search(master):
            left_out["fill, decap and tap"] += 1
        elif name.startswith("spare_"):
            left_out["spare and spare tie"] += 1
        else:
            counted.append(name)
    return counted, left_out


def cluster_centres(layout, cells, spares, ties):
    centres = {}
    for cluster in sorted(set(spares) | set(ties)):
        members = [name for kind in spares[cluster] for name in spares[cluster][kind].values()]
        members = members or [name for kind in ties[cluster] for name in ties[cluster][kind].values()]
        points = [centre(layout, cells, name) for name in members if layout.components[name][0] in cells]
        if not points:
            continue
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return centres


def spread(layout, cells, spares, centres):
    widest = (0.0, None)
    for cluster, (cx, cy) in centres.items():
        for kind in spares[cluster]:
            for name in spares[cluster][kind].values():
                if layout.components[name][0] in cells:
                    x, y = centre(layout, cells, name)
                    widest = max(widest, (abs(x - cx) + abs(y - cy), name))
    return f"Spread: a spare lies at most {widest[0]:.1f} um from its cluster centre ({widest[1]})"


def nearest_two(point, centres):
    x, y = point
    best = second = (float("inf"), None)
    for cluster, (cx, cy) in centres.items():
        distance = abs(x - cx) + abs(y - cy)
        if distance < best[0]:
            best, second = (distance, cluster), best
        elif distance < second[0]:
            second = (distance, cluster)
    return best, second


def check_distance(layout, cells, centres, limit, failures, notes):
    counted, left_out = measured_cells(layout, cells)
    if not counted:
        raise Undecided("no standard cell to measure")
    points = [(centre(layout, cells, name), name) for name in counted]
    items = list(centres.values())
    worst = (-1.0, None, None)
    for (x, y), name in points:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in items)
        if distance > worst[0]:
            worst = (distance, name, (x, y))
    distance, name, (x, y) = worst
    cluster = nearest_two((x, y), centres)[0][1]
    notes.append(f"Distance: {len(counted)} standard cells measured, largest {distance:.1f} um from {name} "
                 f"at ({x:.1f}, {y:.1f}) to cluster {cluster}, limit {limit:g} um")
    notes.append("Left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    if distance > limit:
        failures.append(f"FAIL largest distance {distance:.1f} um from {name} to cluster {cluster} is over {limit:g} um")


# Cells are taken in row order and start from the spare nearest the previous cell, so most of
# them are settled by one distance.
def check_used_grid(layout, cells, spares, used, limit, failures, notes):
    counted, _ = measured_cells(layout, cells)
    points = sorted(((centre(layout, cells, name), name) for name in counted), key=lambda point: (point[0][1], point[0][0]))
    notes.append(f"Used grid: largest distance from a standard cell to the nearest unused spare of each type, limit {limit:g} um")
    notes.append(f"  {'Type':<8}{'Unused':>7}{'Largest (um)':>14}  {'Cell':<16}Spare")
    for kind in KINDS:
        targets = [(centre(layout, cells, name), name) for cluster in sorted(spares) for name in spares[cluster][kind].values()
                   if name not in used and layout.components[name][0] in cells]
        if not targets:
            failures.append(f"FAIL no unused {kind} is left")
            continue
        worst = (-1.0, None, None)
        hint = targets[0]
        for (x, y), name in points:
            if abs(x - hint[0][0]) + abs(y - hint[0][1]) <= worst[0]:
                continue
            distance, hint = min(((abs(x - target[0][0]) + abs(y - target[0][1]), target) for target in targets),
                                 key=lambda item: item[0])
            if distance > worst[0]:
                worst = (distance, name, hint[1])
        distance, name, spare = worst
        notes.append(f"  {kind:<8}{len(targets):>7}{distance:>14.1f}  {name:<16}{spare}")
        if distance > limit:
            failures.append(f"FAIL largest distance {distance:.1f} um from {name} to an unused {kind} ({spare}) is over {limit:g} um")


# REPORT
# The report file holds a row for every cluster, the printed report only the rows off the mix.
def mix_table(layout, spares, ties, centres, clock_of):
    columns = list(KINDS) + list(TIES)
    header = "Cluster  Centre x, y (um)    " + " ".join(f"{kind:>6}" for kind in columns) + "  Clock"
    mix = [count for _, count in KINDS.values()]
    rows = []
    for cluster in sorted(set(spares) | set(ties)):
        x, y = centres.get(cluster, (float("nan"), float("nan")))
        counts = [len(spares[cluster][kind]) for kind in KINDS] + [len(ties[cluster][kind]) for kind in TIES]
        off_mix = counts[:len(KINDS)] != mix or min(counts[len(KINDS):]) < 1
        rows.append((off_mix, f"{cluster:<8} {x:8.1f} {y:8.1f}     " + " ".join(f"{count:>6}" for count in counts)
                     + f"  {clock_of.get(cluster, '-')}"))
    footer = f"{'Mix':<8} {'':17}    " + " ".join(f"{count:>6}" for count in mix) + " " + " ".join(f"{'>=1':>6}" for _ in TIES)
    masters = defaultdict(int)
    for cluster in spares:
        for kind in KINDS:
            for name in spares[cluster][kind].values():
                masters[(kind, layout.components[name][0])] += 1
    order = sorted(masters.items(), key=lambda item: list(KINDS).index(item[0][0]))
    summary = "Masters: " + ", ".join(f"{kind} {master} ({count})" for (kind, master), count in order)
    full = [header] + [row for _, row in rows] + [footer, summary]
    off = [row for off_mix, row in rows if off_mix]
    short = ([header] + off + [footer] if off else [f"Mix: all {len(rows)} clusters hold the mix"]) + [summary]
    return full, short


def analyse(arguments, cells):
    layout = read_def(arguments.def_file)
    failures = []
    notes = []
    spares, ties = find_clusters(layout, failures)
    if not spares and not ties:
        raise Undecided("no spare cluster in the layout")
    check_mix(spares, ties, failures)
    used = read_used(arguments.used) if arguments.used else {}
    check_used_names(layout, cells, used, failures)
    clock_of = check_connections(layout, cells, spares, ties, arguments.clock_leaf, used, failures, notes)
    centres = cluster_centres(layout, cells, spares, ties)
    notes.append(spread(layout, cells, spares, centres))
    check_distance(layout, cells, centres, arguments.max_distance, failures, notes)
    if arguments.used:
        check_used_grid(layout, cells, spares, used, arguments.used_distance, failures, notes)
    tables = mix_table(layout, spares, ties, centres, clock_of)
    counts = (len(set(spares) | set(ties)), sum(len(names) for cluster in spares.values() for names in cluster.values()),
              sum(len(names) for cluster in ties.values() for names in cluster.values()))
    return tables, notes, failures, counts


# BAD COPIES
# The copies change the DEF text as little as possible: one connection, or the component
# statements and connections of one cluster with the component count put right. The copy of
# the used list names for one input the net of another listed pin.
def write_bad_used(arguments, cells):
    layout = read_def(arguments.def_file)
    used = read_used(arguments.used)
    inputs = [(name, pin) for name, pins in used.items() if name in layout.components
              for pin in pins if pin in inputs_of(cells.get(layout.components[name][0], {"pins": {}}))]
    if not inputs:
        raise Undecided(f"{arguments.used} lists no spare input")
    name, pin = inputs[0]
    wrong = next((net for pins in used.values() for net in pins.values() if plain(net) != plain(used[name][pin])), None)
    if wrong is None:
        raise Undecided(f"{arguments.used} lists one net only")
    lines = []
    for line in Path(arguments.used).read_text().splitlines():
        words = line.split()
        if words and words[0] == name:
            line = " ".join(words[:1] + [f"{pin}={wrong}" if word.partition("=")[0] == pin else word for word in words[1:]])
        lines.append(line)
    Path(arguments.bad_used).write_text("\n".join(lines) + "\n")
    print(f"bad copy {arguments.bad_used}: input {pin} of {name} listed on {wrong}, not {used[name][pin]}")


def write_bad_copy(arguments, cells):
    layout = read_def(arguments.def_file)
    failures = []
    spares, ties = find_clusters(layout, failures)
    if not spares:
        raise Undecided("no spare cluster in the layout")
    nets = Nets(layout, cells)
    used = read_used(arguments.used) if arguments.used else {}

    if arguments.bad_copy in ("input", "unwired"):
        candidates = ((spares[cluster][kind][number], pin) for cluster in sorted(spares) for kind in KINDS
                      for number in sorted(spares[cluster][kind])
                      for pin in inputs_of(cells.get(layout.components[spares[cluster][kind][number]][0], {"pins": {}})))
        if arguments.bad_copy == "input":
            candidates = (candidate for candidate in candidates if candidate[1] not in used.get(candidate[0], {}))
        else:
            candidates = (candidate for candidate in candidates if candidate[1] in used.get(candidate[0], {}))
        target = next((candidate for candidate in candidates if candidate in nets.of_pin), None)
        if target is None:
            raise Undecided("no " + ("spare input" if arguments.bad_copy == "input" else "listed input of a used spare") + " on a net")
        pattern = re.compile(r"\(\s*" + re.escape(target[0]) + r"\s+" + re.escape(target[1]) + r"\s*\)[ \t]?")
        summary = f"input {target[1]} of {target[0]} taken off net {nets.of_pin[target]}"
        prefix = None
    else:
        centres = cluster_centres(layout, cells, spares, ties)
        if len(centres) < 2:
            raise Undecided("one cluster only, none can be removed")
        # Take out the cluster that leaves a cell farthest from any other cluster.
        counted, _ = measured_cells(layout, cells)
        exposed = defaultdict(float)
        for name in counted:
            best, second = nearest_two(centre(layout, cells, name), centres)
            exposed[best[1]] = max(exposed[best[1]], second[0])
        cluster = max(exposed, key=exposed.get)
        prefix = f"spare_{cluster}_"
        pattern = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)[ \t]?")
        removed = sum(1 for name in layout.components if name.startswith(prefix))
        summary = f"cluster {cluster} removed ({removed} components), nearest cells then {exposed[cluster]:.1f} um from another cluster"

    section = None
    dropping = False
    changed = 0
    with open(arguments.def_file) as source, open(arguments.bad_def, "w") as target_file:
        for line in source:
            if line.startswith(("COMPONENTS ", "NETS ", "END COMPONENTS", "END NETS")):
                section = None if line.startswith("END") else line.split()[0]
                if prefix and section == "COMPONENTS":
                    line = f"COMPONENTS {layout.declared['COMPONENTS'] - removed} ;\n"
            elif section == "COMPONENTS" and prefix:
                if dropping or line.lstrip().startswith("- " + prefix):
                    dropping = ";" not in line
                    changed += 1
                    continue
            elif section == "NETS" and (prefix or not changed) and "spare_" in line:
                line, count = pattern.subn("", line, count=0 if prefix else 1)
                changed += count
            target_file.write(line)
    if not changed:
        raise Undecided("the bad copy is equal to the original")
    print(f"bad copy {arguments.bad_def}: {summary}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report")
    parser.add_argument("--clock-leaf", action="store_true")
    parser.add_argument("--max-distance", type=float, default=150.0)
    parser.add_argument("--used")
    parser.add_argument("--used-distance", type=float, default=USED_GRID_LIMIT)
    parser.add_argument("--bad-copy", choices=("input", "cluster", "unwired", "wrong-net"))
    parser.add_argument("--bad-def")
    parser.add_argument("--bad-used")
    arguments = parser.parse_args()

    lines = [f"Spare cells of {arguments.def_file}" + (f" with the used spares of {arguments.used}" if arguments.used else ""), ""]
    printed = None
    status = 1
    try:
        for path in (arguments.def_file, arguments.lef) + ((arguments.used,) if arguments.used else ()):
            if not Path(path).is_file():
                raise Undecided(f"missing file {path}")
        cells = read_cells(arguments.lef)
        missing = [master for master in [m for m, _ in KINDS.values()] + list(TIES.values()) if master not in cells]
        if missing:
            raise Undecided(f"the cell LEF lacks {', '.join(missing)}")
        if arguments.bad_copy in ("unwired", "wrong-net") and not arguments.used:
            raise Undecided(f"--bad-copy {arguments.bad_copy} needs --used")
        if arguments.bad_copy == "wrong-net":
            if not arguments.bad_used:
                raise Undecided("--bad-copy wrong-net needs --bad-used")
            write_bad_used(arguments, cells)
            return 0
        if arguments.bad_copy:
            if not arguments.bad_def:
                raise Undecided("--bad-copy needs --bad-def")
            write_bad_copy(arguments, cells)
            return 0
        (full, short), notes, failures, (clusters, spares, ties) = analyse(arguments, cells)
        verdict = "FAIL" if failures else "PASS"
        tail = [""] + notes + [""] + failures + [f"Spare check {verdict}: {clusters} clusters, {spares} spares, "
                                                 f"{ties} tie cells, {len(failures)} failed"]
        printed = lines + short + tail
        lines += full + tail
        status = 1 if failures else 0
    except Undecided as reason:
        lines.append(f"Spare check FAIL: cannot decide, {reason}")
    except (OSError, ValueError) as error:
        lines.append(f"Spare check FAIL: cannot decide, {error}")

    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    printed = printed or lines
    if len(printed) > 60:
        printed = printed[:50] + [f"... {len(printed) - 51} lines more in the report", printed[-1]]
    print("\n".join(printed))
    return status


if __name__ == "__main__":
    sys.exit(main())
