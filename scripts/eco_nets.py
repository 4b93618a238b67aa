#!/usr/bin/env python3
"""Find the nets of a netlist that equal a decode of a few source nets.

Every source pattern is simulated at once as one bit of a Python integer. A
net counts as found when its value over all patterns equals the decode, or its
complement (then marked inverted). Nets that depend on anything but the
sources are never evaluated.
"""

import argparse
import re
import sys


def read_liberty(path):
    functions = {}
    inputs = {}
    cell = None
    pin = None
    direction = None
    text = open(path).read()
    for match in re.finditer(r'\b(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)|\bfunction\s*:\s*"([^"]+)"', text):
        if match.group(1) == 'cell':
            cell = match.group(2)
            functions[cell] = {}
            inputs[cell] = []
        elif match.group(1) == 'pin':
            pin = match.group(2)
        elif match.group(3):
            direction = match.group(3)
            if direction == 'input' and cell is not None:
                inputs[cell].append(pin)
        elif match.group(4) and cell is not None:
            functions[cell][pin] = match.group(4)
    return functions, inputs


def to_python(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", expression)
    return compile(expression.strip(), function, 'eval')


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:]
    instances = []
    statement = re.compile(r'(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)')
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ('wire', 'input', 'output', 'assign', 'module', 'endmodule'):
            continue
        name = match.group(2).strip()
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net:
                pins[pin] = net.strip().lstrip('\\')
        instances.append((master, name.lstrip('\\'), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--source', required=True, help='register name with {} for the bit index')
    parser.add_argument('--bits', type=int, required=True)
    parser.add_argument('--decode', action='append', required=True, help='NAME=VALUE, the net that is 1 at exactly that source value')
    args = parser.parse_args()

    functions, cell_inputs = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    patterns = 1 << args.bits
    mask = (1 << patterns) - 1

    outputs_of = {}
    for master, name, pins in instances:
        outputs_of[name.split('$')[0]] = pins
    values = {}
    for bit in range(args.bits):
        register = args.source.format(bit)
        if register not in outputs_of or 'Q' not in outputs_of[register]:
            print(f'FAIL source register {register} not found')
            return 1
        vector = 0
        for pattern in range(patterns):
            if pattern >> bit & 1:
                vector |= 1 << pattern
        values[outputs_of[register]['Q']] = vector

    gates = []
    for master, name, pins in instances:
        if master not in functions or not functions[master]:
            continue
        outputs = [(pin, function) for pin, function in functions[master].items() if pin in pins]
        if len(outputs) != 1 or not cell_inputs[master] or any(pin not in pins for pin in cell_inputs[master]):
            continue
        output, function = outputs[0]
        if not set(re.findall(r'[A-Za-z_]\w*', function)) <= set(cell_inputs[master]):
            continue
        gates.append((name, master, pins, cell_inputs[master], (output, to_python(function))))

    changed = True
    while changed:
        changed = False
        for name, master, pins, input_pins, (output, code) in gates:
            net = pins[output]
            if net in values:
                continue
            if all(pins[pin] in values for pin in input_pins):
                bound = {pin: values[pins[pin]] for pin in input_pins}
                values[net] = eval(code, {}, {'pins': bound}) & mask
                changed = True

    drivers = {pins[output]: (name, master) for name, master, pins, _, (output, _) in gates}
    status = 0
    for item in args.decode:
        label, value = item.split('=')
        target = 1 << int(value, 0)
        found = []
        for net, vector in values.items():
            if net not in drivers:
                continue
            if vector == target:
                found.append((net, 'true'))
            elif vector == mask ^ target:
                found.append((net, 'inverted'))
        if not found:
            print(f'MISS {label} no net decodes {value}')
            status = 1
        for net, polarity in sorted(found):
            name, master = drivers[net]
            print(f'FOUND {label} {net} {polarity} {master} {name}')
    print(f'evaluated {len(values) - args.bits} nets of the sources')
    return status


if __name__ == '__main__':
    sys.exit(main())
