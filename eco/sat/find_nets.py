#!/usr/bin/env python3
"""Finds the nets of the routed netlist that the saturation ECO connects to.

Every register output, macro output and input port gets random values, the combinational
cells are evaluated from their Liberty functions, and each net is compared with the value
that the RTL gives the wanted signal. A net that matches on every vector, in either
polarity, is a candidate. The result is a Tcl file that the ECO script sources.
"""

import argparse
import random
import re
import sys

VECTORS = 4096
NTAPS = 12
GROUP = NTAPS // 4
GROUPBITS = GROUP * 36
TAPBITS = NTAPS * 36


# LIBERTY
def read_liberty(path):
    """Cell name to {output pin: function}; sequential outputs are marked None."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
            if not direction or direction.group(1) != 'output':
                continue
            function = re.search(r'function\s*:\s*"([^"]*)"', segment.split('pin (')[0])
            formula = function.group(1) if function else None
            if formula is None or re.search(r'IQ|int_|CLK', formula):
                formula = None
            outputs[pin.group(1)] = formula
        cells[name] = outputs
    return cells


def compile_function(formula):
    expression = formula.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', 'ONES', re.sub(r'\b0\b', 'ZERO', expression))
    return compile(expression.strip(), formula, 'eval')


# NETLIST
def read_netlist(path):
    """Instances as (master, name, {pin: net}) and the module's input ports."""
    text = open(path).read()
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    inputs = set()
    instances = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == 'input':
            inputs.update(expand_ports(words[1]))
            continue
        if words[0] in ('output', 'wire', 'inout', 'assign'):
            if words[0] == 'assign':
                sys.exit(f'unexpected assign: {statement}')
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            sys.exit(f'unparsed statement: {statement[:120]}')
        pins = {}
        connections = match.group(3)
        for pin in re.finditer(r'\.(\w+)\(\{([^}]*)\}\)', connections):
            nets = [clean(net) for net in pin.group(2).split(',')]
            for bit, net in enumerate(reversed(nets)):
                pins[f'{pin.group(1)}[{bit}]'] = net
        connections = re.sub(r'\.(\w+)\(\{([^}]*)\}\)', '', connections)
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^\s()]+)?\s*\)', connections):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, inputs


def expand_ports(text):
    match = re.match(r'\[(\d+):(\d+)\]\s*(\S+)', text.strip())
    if match:
        high, low, name = int(match.group(1)), int(match.group(2)), clean(match.group(3))
        return {f'{name}[{bit}]' for bit in range(low, high + 1)}
    return {clean(text)}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def register_name(instance):
    return re.sub(r'\$_.*$', '', instance)


# SIMULATION
def simulate(instances, inputs, library, free_values):
    ones = (1 << VECTORS) - 1
    values = {}
    gates = []
    driven = {}
    for master, name, pins in instances:
        if master not in library:
            for pin, net in pins.items():
                if pin.startswith('A_DOUT') or pin.startswith('B_DOUT'):
                    values[net] = free_values(name, pin)
            continue
        for pin, formula in library[master].items():
            if pin not in pins:
                continue
            net = pins[pin]
            if formula is None:
                values[net] = free_values(name, pin)
            else:
                gates.append((net, compile_function(formula), pins, name))
                driven[net] = len(gates) - 1
    for port in inputs:
        values.setdefault(port, free_values('port', port))
    for constant, value in (("1'b0", 0), ("1'b1", ones)):
        values[constant] = value

    # Depth-first evaluation, so that no ordering pass is needed.
    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driven:
                sys.exit(f'net without a driver: {current}')
            target, code, pins, name = gates[driven[current]]
            missing = [input_net for pin, input_net in pins.items() if input_net not in values and input_net != target]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: values[input_net] for pin, input_net in pins.items() if input_net != target}
            scope.update(ONES=ones, ZERO=0)
            values[target] = eval(code, {}, scope) & ones
            stack.pop()

    for net in driven:
        evaluate(net)
    return values


# EXPECTED SIGNALS
def tap_flop(bit):
    """Register of tap register bit, by the region that holds it."""
    group = bit // GROUPBITS
    for word in range(3):
        low = max(group * GROUPBITS, word * 192)
        high = min((group + 1) * GROUPBITS, (word + 1) * 192)
        if low <= bit < high:
            return f'u_taps.g_group[{group}].g_word[{word}].g_region.value[{bit - low}]'
    raise ValueError(bit)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('liberty')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--bad', action='store_true', help='count only clamps at the upper limit, which no net of the netlist decides')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances, inputs = read_netlist(arguments.netlist)
    generator = random.Random(arguments.seed)

    # Per-vector register values: taps near either end of their range on half the vectors.
    registers = {}

    def word(name, width, values):
        for bit in range(width):
            plane = 0
            for vector, value in enumerate(values):
                plane |= ((value >> bit) & 1) << vector
            registers[f'{name}[{bit}]'] = plane

    tap_values = {}
    for tap in range(NTAPS):
        for part in range(2):
            values = []
            for vector in range(VECTORS):
                if vector % 2:
                    edge = generator.choice([(1 << 17) - 1, -(1 << 17)])
                    value = edge - generator.randrange(1024) if edge > 0 else edge + generator.randrange(1024)
                else:
                    value = generator.randrange(-(1 << 17), 1 << 17)
                values.append(value & ((1 << 18) - 1))
            tap_values[tap, part] = values
            for bit in range(18):
                plane = 0
                for vector, value in enumerate(values):
                    plane |= ((value >> bit) & 1) << vector
                registers[tap_flop(tap * 36 + part * 18 + bit)] = plane
    corrections = {}
    for tap in range(GROUP):
        for part, suffix in enumerate(('r', 'i')):
            values = [generator.randrange(1 << 23) for _ in range(VECTORS)]
            corrections[tap, part] = values
            word(f'u_lms.g_tap[{tap}].correction_{suffix}', 23, values)
    steps = [generator.randrange(8) for _ in range(VECTORS)]
    groups = [generator.randrange(4) for _ in range(VECTORS)]
    word('u_lms.step', 3, steps)
    word('u_lms.tap_group', 2, groups)

    used = set()
    outputs = {}

    def free_values(instance, pin):
        name = register_name(instance)
        if pin in ('Q',) and name in registers:
            used.add(name)
            return registers[name]
        value = generator.getrandbits(VECTORS)
        if pin == 'Q':
            outputs[name] = value
        return value

    values = simulate(instances, inputs, library, free_values)
    # The correction bits below the smallest shift less one never reach a sum, and synthesis drops them.
    unread = {f'u_lms.g_tap[{tap}].correction_{part}[{bit}]' for tap in range(GROUP) for part in 'ri' for bit in range(9)}
    missing = set(registers) - used - unread
    if missing:
        sys.exit(f'{len(missing)} registers of the model are not in the netlist, e.g. {sorted(missing)[:3]}')

    # Clamp of each part of each tap of the written group, as the RTL decides it.
    wanted = {}
    for tap in range(GROUP):
        for part in range(2):
            plane = 0
            for vector in range(VECTORS):
                shift = (8 | steps[vector]) + 2
                correction = signed(corrections[tap, part][vector], 23)
                shifted = correction >> shift
                round_bit = (corrections[tap, part][vector] >> (shift - 1)) & 1
                tap_value = signed(tap_values[groups[vector] * GROUP + tap, part][vector], 18)
                total = tap_value + signed(shifted & 0x1fff, 13) + round_bit
                lower = -(1 << 40) if arguments.bad else -(1 << 17)
                if not lower <= total < (1 << 17):
                    plane |= 1 << vector
            wanted[f'clamp_{tap}_{"ri"[part]}'] = plane
    for name, plane in wanted.items():
        count = bin(plane).count('1')
        if count < VECTORS // 40 or count > VECTORS - VECTORS // 40:
            sys.exit(f'{name}: {count} of {VECTORS} vectors clamp, too few to tell nets apart')

    # Register outputs that the new logic reads, with their buffered copies.
    sources = {'write': 'u_lms.write', 'acc_valid': 'u_bridge.acc_valid_q', 'acc_we': 'u_bridge.acc_we_q'}
    sources.update({f'acc_addr_{bit}': f'u_bridge.acc_addr_q[{bit}]' for bit in range(6)})
    sources.update({f'slot_beam_{bit}': f'u_fir.beam_q[{bit}]' for bit in range(6)})
    for name, register in sources.items():
        if register not in outputs:
            sys.exit(f'{name}: register {register} is not in the netlist')
        wanted[name] = outputs[register]

    ones = (1 << VECTORS) - 1
    lines = []
    for name, plane in sorted(wanted.items()):
        true = sorted(net for net, value in values.items() if value == plane)
        inverted = sorted(net for net, value in values.items() if value == plane ^ ones)
        print(f'{name}: {len(true)} nets, {len(inverted)} inverted: {true[:4]} {inverted[:4]}')
        if not true and not inverted:
            sys.exit(f'{name}: no net of the netlist carries the clamp decision')
        lines.append(f'dict set eco_candidates {name} true {{{" ".join(true)}}}')
        lines.append(f'dict set eco_candidates {name} inverted {{{" ".join(inverted)}}}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
