#!/usr/bin/env python3
"""Build the approved cell list from the installed slow Liberty."""

import argparse
import itertools
import os
import re
import sys

DEFAULT_LIBERTY = (
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/"
    "sg13g2_stdcell_slow_1p08V_125C.lib"
)

RULES = {
    "drive1_3in": "drive-1 cell with three or more inputs",
    "mux4": "4:1 mux",
    "three_state": "tri-state buffer or inverter",
    "latch": "latch other than the integrated clock gate",
    "delay": "delay cell",
    "set_reset": "flop with both asynchronous set and reset",
    "not_logic": "not logic for synthesis",
}

# Delay cells have a buffer's function, so they are told by timing. At the
# smallest slew and load the library's buffers lie within 1.4 times the fastest
# and its delay cells at 2.7 times or more.
DELAY_RATIO = 2.0


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


TOKEN = re.compile(
    r'\s+|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+',
    re.S,
)


def tokenize(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"unreadable text at line {line}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        if token[0] == '"':
            token = ("str", token[1:-1])
        else:
            token = ("sym", token)
        yield token


def parse_liberty(text):
    tokens = list(tokenize(text))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise LibertyError(f"expected '{value}', found '{found}'")
        index += 1

    def read_args():
        nonlocal index
        expect("(")
        args = []
        while tokens[index][1] != ")" or tokens[index][0] == "str":
            if tokens[index] != ("sym", ","):
                args.append(tokens[index][1])
            index += 1
            if index >= len(tokens):
                raise LibertyError("unterminated argument list")
        index += 1
        return args

    def read_body(group):
        nonlocal index
        while True:
            if index >= len(tokens):
                raise LibertyError(f"group {group.kind} is not closed")
            kind, value = tokens[index]
            if kind == "sym" and value == "}":
                index += 1
                return
            index += 1
            following = tokens[index][1] if index < len(tokens) else ""
            if following == ":":
                index += 1
                parts = []
                while tokens[index][1] != ";" or tokens[index][0] == "str":
                    parts.append(tokens[index][1])
                    index += 1
                    if tokens[index][1] == "}" and tokens[index][0] == "sym":
                        break
                if tokens[index][1] == ";":
                    index += 1
                group.attrs[value] = " ".join(parts)
            elif following == "(":
                args = read_args()
                if index < len(tokens) and tokens[index][1] == "{":
                    index += 1
                    child = Group(value, args)
                    read_body(child)
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][1] == ";":
                        index += 1
                    group.complex.append((value, args))
            else:
                raise LibertyError(f"unexpected '{following}' after '{value}'")

    if not tokens or tokens[0][1] != "library":
        raise LibertyError("no library group")
    index = 1
    library = Group("library", read_args())
    expect("{")
    read_body(library)
    return library


# Liberty function expressions

def function_inputs(expression):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression)))


def evaluate(expression, values):
    """Evaluate a Liberty function (! ' & * | + ^, juxtaposition as AND)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("|", "+"):
            take()
            value = parse_xor() | value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value &= parse_not()
        return value

    def parse_not():
        if peek() == "!":
            take()
            return 1 - parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{expression}'")
            return value
        if token in ("0", "1"):
            return int(token)
        if token not in values:
            raise LibertyError(f"unknown name {token} in '{expression}'")
        return values[token]

    result = parse_or()
    if position != len(tokens):
        raise LibertyError(f"unparsed function '{expression}'")
    return result


def is_mux(expression, inputs, selects):
    """True when the function is a 2**selects:1 mux over the other inputs."""
    if len(inputs) != selects + 2 ** selects:
        return False
    for chosen in itertools.permutations(inputs, selects):
        data = [name for name in inputs if name not in chosen]
        picks = set()
        for code in range(2 ** selects):
            select_values = {name: (code >> bit) & 1 for bit, name in enumerate(chosen)}
            picked = None
            for name in data:
                follows = True
                for pattern in range(2 ** len(data)):
                    values = dict(select_values)
                    values.update({other: (pattern >> bit) & 1 for bit, other in enumerate(data)})
                    if evaluate(expression, values) != values[name]:
                        follows = False
                        break
                if follows:
                    picked = name
                    break
            if picked is None:
                break
            picks.add(picked)
        if len(picks) == len(data):
            return True
    return False


# Cell facts

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        pins = group.children("pin")
        for bus in group.children("bus"):
            pins.extend(bus.children("pin") or [bus])
        self.inputs = [pin.args[0] for pin in pins if pin.attr("direction") == "input"]
        self.outputs = [pin for pin in pins if pin.attr("direction") == "output"]
        self.inouts = [pin for pin in pins if pin.attr("direction") == "inout"]
        self.flops = group.children("ff") + group.children("ff_bank")
        self.clock_gate = group.attr("clock_gating_integrated_cell") is not None
        self.latches = group.children("latch") + group.children("latch_bank")
        if not self.clock_gate:
            self.latches += group.children("statetable")
        # Without a drive_strength attribute the drive is the number that ends the
        # cell's name, as the kit names its cells (sg13g2_nand3_1).
        match = re.search(r"_(\d+)$", self.name)
        strength = group.attr("drive_strength")
        self.drive = int(float(strength)) if strength else (int(match.group(1)) if match else None)

    def flag(self, name):
        return str(self.group.attr(name, "false")).lower() == "true"

    def physical_only(self):
        if any(self.flag(name) for name in ("is_filler_cell", "is_decap_cell", "is_tap_cell")):
            return True
        return not self.outputs and not self.inouts

    def logic_function(self):
        functions = [pin.attr("function") for pin in self.outputs if pin.attr("function")]
        return functions[0] if len(functions) == 1 and len(self.outputs) == 1 else None

    def buffer_delay(self):
        """Smallest-load delay of a plain non-inverting buffer, else None."""
        function = self.logic_function()
        if self.flops or self.latches or len(self.inputs) != 1 or function != self.inputs[0]:
            return None
        if self.outputs[0].attr("three_state"):
            return None
        delays = []
        for timing in self.outputs[0].children("timing"):
            for kind in ("cell_rise", "cell_fall"):
                for table in timing.children(kind):
                    values = [entry for kind_, entry in table.complex if kind_ == "values"]
                    if values:
                        first = re.split(r"[,\s]+", values[0][0].strip())[0]
                        delays.append(float(first))
        return max(delays) if delays else None


def classify(cells):
    buffer_delays = {cell.name: cell.buffer_delay() for cell in cells}
    known = [delay for delay in buffer_delays.values() if delay]
    fastest = min(known) if known else None
    removed = {}
    for cell in cells:
        reasons = []
        drives = any(pin.attr("function") for pin in cell.outputs)
        if cell.physical_only() or not (drives or cell.clock_gate):
            reasons.append("not_logic")
        if cell.drive == 1 and len(cell.inputs) >= 3:
            reasons.append("drive1_3in")
        function = cell.logic_function()
        if function and not cell.flops and not cell.latches:
            inputs = function_inputs(function)
            if set(inputs) == set(cell.inputs) and is_mux(function, inputs, 2):
                reasons.append("mux4")
        if any(pin.attr("three_state") for pin in cell.outputs + cell.inouts):
            reasons.append("three_state")
        if cell.latches and not cell.clock_gate:
            reasons.append("latch")
        delay = buffer_delays[cell.name]
        if delay and fastest and delay > DELAY_RATIO * fastest:
            reasons.append("delay")
        for flop in cell.flops:
            if flop.attr("clear") and flop.attr("preset"):
                reasons.append("set_reset")
                break
        if reasons:
            removed[cell.name] = reasons
    return removed


def write_list(path, names, source, title):
    with open(path, "w") as handle:
        handle.write(f"# {title}, generated by scripts/cell_list.py from {os.path.basename(source)}\n")
        for name in names:
            handle.write(name + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--out", default="build/setup")
    options = parser.parse_args()

    path = os.path.expandvars(options.liberty)
    if "$" in path:
        sys.exit(f"cell_list: unset variable in {options.liberty}")
    try:
        with open(path) as handle:
            library = parse_liberty(handle.read())
    except (OSError, LibertyError) as error:
        sys.exit(f"cell_list: cannot read {path}: {error}")

    cells = [Cell(group) for group in library.children("cell")]
    if not cells:
        sys.exit(f"cell_list: {path} holds no cells")
    try:
        removed = classify(cells)
    except LibertyError as error:
        sys.exit(f"cell_list: {error}")

    approved = sorted(cell.name for cell in cells if cell.name not in removed)
    barred = sorted(removed)
    physical = sorted(cell.name for cell in cells if cell.physical_only())
    if not approved:
        sys.exit("cell_list: no cell is left")

    os.makedirs(options.out, exist_ok=True)
    write_list(os.path.join(options.out, "approved_cells.txt"), approved, path, "Approved cells")
    write_list(os.path.join(options.out, "dont_use.txt"), barred, path, "Cells barred from synthesis")
    write_list(os.path.join(options.out, "physical_cells.txt"), physical, path, "Physical-only cells")

    width = max(len(name) for name in barred)
    print(f"{'removed cell':<{width}}  inputs  rule")
    for name in barred:
        cell = next(cell for cell in cells if cell.name == name)
        rules = "; ".join(RULES[reason] for reason in removed[name])
        print(f"{name:<{width}}  {len(cell.inputs):>6}  {rules}")
    print(f"{len(cells)} cells read, {len(barred)} removed, {len(approved)} approved")

    flops = [cell.name for cell in cells if cell.flops and cell.name in approved]
    gates = [cell.name for cell in cells if cell.clock_gate and cell.name in approved]
    muxes = [
        cell.name for cell in cells if cell.name in approved and cell.logic_function()
        and is_mux(cell.logic_function(), function_inputs(cell.logic_function()), 1)
    ]
    print("approved flops: " + " ".join(flops))
    print("approved clock gates: " + " ".join(gates))
    print("approved muxes: " + " ".join(muxes))


if __name__ == "__main__":
    main()
