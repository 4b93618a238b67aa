#!/usr/bin/env python3
"""List every instance of a netlist or DEF whose cell is not approved."""

import argparse
import collections
import fnmatch
import re
import sys

MACROS = ["RM_IHPSG13_*"]

VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1",
    "wand", "wor", "supply0", "supply1", "assign", "parameter", "localparam",
    "defparam", "genvar", "integer", "real", "time", "specparam", "timeunit",
    "timeprecision",
}

UNSUPPORTED = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "function",
    "task", "generate", "specify", "interface", "package", "class", "begin",
}


class CheckError(Exception):
    pass


def read_names(path):
    try:
        with open(path) as handle:
            names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise CheckError(f"{path} lists no cells")
    return names


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def verilog_instances(text):
    """Yield (module, instance, cell) for every instance in a structural netlist."""
    text = strip_verilog(text)
    if re.search(r"^\s*`", text, re.M):
        text = re.sub(r"^\s*`(timescale|default_nettype|celldefine|endcelldefine)\b[^\n]*", " ", text, flags=re.M)
        if re.search(r"^\s*`", text, re.M):
            raise CheckError("compiler directives other than `timescale are not read")
    modules = re.findall(rf"\bmodule\s+({IDENTIFIER})", text)
    if not modules:
        raise CheckError("no module found")
    defined = set(modules)
    found = []
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        module, body = match.group(1), match.group(2)
        statements = split_statements(body)
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = re.match(IDENTIFIER, statement)
            if not first:
                raise CheckError(f"unread statement in {module}: {statement[:60]}")
            word = first.group(0)
            if word in VERILOG_KEYWORDS:
                continue
            if word in UNSUPPORTED:
                raise CheckError(f"{module} is not a structural netlist ({word})")
            rest = statement[first.end():].lstrip()
            if rest.startswith("#"):
                rest = skip_parentheses(rest[1:].lstrip())
            name = re.match(rf"({IDENTIFIER})\s*(\[[^\]]*\])?\s*\(", rest)
            if not name:
                raise CheckError(f"unread statement in {module}: {statement[:60]}")
            if word in defined:
                continue
            found.append((module, name.group(1), word))
    if text.count("endmodule") != len(modules):
        raise CheckError("module and endmodule do not pair")
    return found


def skip_parentheses(text):
    if not text.startswith("("):
        raise CheckError(f"unread parameter list: {text[:60]}")
    depth = 0
    for position, character in enumerate(text):
        depth += character == "("
        depth -= character == ")"
        if depth == 0:
            return text[position + 1:].lstrip()
    raise CheckError("unbalanced parentheses")


def split_statements(body):
    """Split on semicolons outside parentheses, keeping escaped names whole."""
    statements = []
    current = []
    depth = 0
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[position:end])
            position = end
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        if character == ";" and depth == 0:
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        position += 1
    if depth != 0:
        raise CheckError("unbalanced parentheses")
    if "".join(current).strip():
        raise CheckError("text after the last statement of a module")
    return statements


def def_instances(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError("no COMPONENTS section")
    declared = int(match.group(1))
    found = []
    for entry in re.split(r";", match.group(2)):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unread component: {entry[:60]}")
        found.append(("", words[1], words[2]))
    if len(found) != declared:
        raise CheckError(f"COMPONENTS declares {declared} and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--approved", default="build/setup/approved_cells.txt")
    parser.add_argument("--physical", default="build/setup/physical_cells.txt")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, counted apart")
    options = parser.parse_args()

    try:
        approved = read_names(options.approved)
        physical = read_names(options.physical)
        try:
            with open(options.design) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {options.design}: {error.strerror}")
        if options.design.endswith((".def", ".DEF")):
            instances = def_instances(text)
        else:
            instances = verilog_instances(text)
        if not instances:
            raise CheckError("no instance found")
    except CheckError as error:
        print(f"check_cells: {options.design}: {error}", file=sys.stderr)
        return 2

    def allowed(cell):
        return cell in approved or cell in physical or any(fnmatch.fnmatchcase(cell, pattern) for pattern in MACROS)

    outside = [(module, name, cell) for module, name, cell in instances if not allowed(cell)]
    for module, name, cell in outside:
        place = f"{module}/" if module else ""
        print(f"unapproved  {cell:<24} {place}{name}")
    by_cell = collections.Counter(cell for _, _, cell in outside)
    for cell, count in sorted(by_cell.items()):
        print(f"total       {cell:<24} {count}")
    spares = [cell for _, name, cell in instances if name.startswith(options.spare_prefix)]
    spare_mix = ", ".join(f"{count} {cell}" for cell, count in sorted(collections.Counter(spares).items()))
    print(f"spare cells {len(spares)}{': ' + spare_mix if spares else ''}")
    print(f"{len(outside)} of {len(instances)} instances outside the approved list in {options.design} "
          f"({len(instances) - len(spares)} for the function, {len(spares)} spare)")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
