#!/usr/bin/env python3
import argparse
import re
import sys

PAIR = "u_regs.u_revision.g_bit[{bit}].u_{side}"
OUTPUT_PIN = {"high": "L_HI", "low": "L_LO"}


def net_pattern(net):
    # An escaped name ends at white space, a plain one at the first character that no name holds.
    net = net.strip()
    if net.startswith("\\"):
        return re.escape(net) + r"(?=\s)"
    return r"(?<![\w$\\.])" + re.escape(net) + r"(?![\w$\[])"


def drop_output(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"port {port} is not in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def tie_output(text, bit, side):
    name = re.escape("\\" + PAIR.format(bit=bit, side=side))
    match = re.search(name + r"\s+\(\s*\." + OUTPUT_PIN[side] + r"\s*\(\s*([^()]*?)\s*\)", text)
    if not match:
        # A layout leaves the open cell of a pair without any pin.
        match = re.search(name + r"\s+\(()\s*\)", text)
    if not match:
        sys.exit(f"no tie cell {PAIR.format(bit=bit, side=side)} with its output pin")
    net = match.group(1)
    if net.startswith("\\"):
        net += " "
    return match, net


def loads(text, net, driver):
    # Every reference to the net must be a pin, apart from its declaration.
    pins = []
    for match in re.finditer(net_pattern(net), text):
        before = text[max(0, match.start() - 200):match.start()]
        if re.search(r"\bwire\s*$", before):
            continue
        pin = re.search(r"\.(\w+)\s*\(\s*$", before)
        if not pin:
            sys.exit(f"net {net.strip()} is used other than on a pin, near: {text[match.start() - 60:match.end()]!r}")
        if match.start() == driver:
            continue
        pins.append(match)
    return pins


def wrong_tie(text, bit):
    ties = {side: tie_output(text, bit, side) for side in ("high", "low")}
    found = {}
    for side, (match, net) in ties.items():
        found[side] = loads(text, net, match.start(1)) if net.strip() else []
    used = [side for side in found if found[side]]
    if len(used) != 1:
        sys.exit(f"bit {bit}: {len(used)} ties of the pair have loads, so no wrong tie can be made")
    source = used[0]
    target = "low" if source == "high" else "high"
    target_match, target_net = ties[target]

    # Loads move from the end so that earlier offsets stay valid.
    if not target_net.strip():
        target_net = f"wrong_tie_{bit}"
    edits = [(load.start(), load.end(), target_net.strip() + (" " if target_net.startswith("\\") else "")) for load in found[source]]
    if not target_match.group(1).strip():
        pin = "." + OUTPUT_PIN[target]
        value = target_net if pin in target_match.group(0) else f"{pin}({target_net})"
        edits.append((target_match.start(1), target_match.end(1), value))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    if target_net == f"wrong_tie_{bit}":
        first_wire = re.search(r"^([ \t]*)wire\b", text, re.M)
        text = text[:first_wire.start()] + f"{first_wire.group(1)}wire {target_net};\n" + text[first_wire.start():]
    print(f"bit {bit}: {len(found[source])} loads moved from {PAIR.format(bit=bit, side=source)} "
          f"to {PAIR.format(bit=bit, side=target)} (net {target_net.strip()})")
    return text


def buffer_sources(text):
    # The input net of every buffer and delay cell, by its output net.
    sources = {}
    for match in re.finditer(r"^\s*sg13g2_(?:buf_\d+|dlygate\w+)\s+\S+\s+\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1))}
        if set(pins) == {"A", "X"}:
            sources[pins["X"]] = pins["A"]
    return sources


def source_of(net, sources):
    seen = set()
    while net in sources and net not in seen:
        seen.add(net)
        net = sources[net]
    return net


def merge_clones(text, suffixes):
    # A clock gate cloned by the clock tree stage has the master of its gate, and its clock,
    # enable and test enable come from the same nets as the gate's through buffers alone. Its
    # loads move to the gate's output and the clone goes, so that the proof pairs every gated
    # register with a gate of the RTL.
    sources = buffer_sources(text)
    merged = 0
    for suffix in suffixes:
        for clone in list(re.finditer(r"^\s*(\w+)\s+(\\\S+_" + re.escape(suffix) + r")\s+\((.*?)\);\n", text, re.M | re.S)):
            master, name, body = clone.group(1), clone.group(2), clone.group(3)
            original = name[: -len(suffix) - 1]
            gate = re.search(r"^\s*(\w+)\s+" + re.escape(original) + r"\s+\((.*?)\);", text, re.M | re.S)
            if not gate:
                sys.exit(f"clone {name} has no gate {original}")
            if gate.group(1) != master:
                sys.exit(f"clone {name} is a {master}, its gate a {gate.group(1)}")
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            gate_pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", gate.group(2))}
            if set(pins) != {"GATE", "SCE", "CLK", "GCLK"} or set(gate_pins) != set(pins):
                sys.exit(f"clone {name} or its gate has pins {sorted(pins)} and {sorted(gate_pins)}")
            for pin in ("CLK", "GATE", "SCE"):
                if source_of(pins[pin], sources) != source_of(gate_pins[pin], sources):
                    sys.exit(f"clone {name} takes {pin} from {source_of(pins[pin], sources)}, its gate from "
                             f"{source_of(gate_pins[pin], sources)}")
            start = text.find(clone.group(0))
            text = text[:start] + text[start + len(clone.group(0)):]
            net = pins["GCLK"] + (" " if pins["GCLK"].startswith("\\") else "")
            target = gate_pins["GCLK"] + (" " if gate_pins["GCLK"].startswith("\\") else "")
            text = re.sub(r"^\s*wire\s+" + net_pattern(net) + r"\s*;\n", "", text, flags=re.M)
            for load in reversed(loads(text, net, -1)):
                text = text[:load.start()] + target + text[load.end():]
            merged += 1
    print(f"{merged} cloned clock gates merged into their gates")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--wrong-tie", type=int, metavar="BIT")
    parser.add_argument("--merge-clones", action="append", default=[], metavar="SUFFIX")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.merge_clones:
        text = merge_clones(text, args.merge_clones)
    for port in args.drop_output:
        text = drop_output(text, port)
    if args.wrong_tie is not None:
        text = wrong_tie(text, args.wrong_tie)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
