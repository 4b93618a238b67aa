#!/usr/bin/env python3
"""Check the scan chain list against a netlist and write the chain include of the shift testbench."""

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENTIFIER})\s*\(")
HEADER = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
CLOCKS = ("clk", "pclk")


class CheckError(Exception):
    pass


def plain_name(name):
    """Instance name without Verilog or database escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def storage_cells(liberty_path):
    """Cells of the library that hold state, less the integrated clock gates."""
    storage = set()
    gates = set()
    cell = None
    try:
        with open(liberty_path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                    storage.add(cell)
                elif cell and "clock_gating_integrated_cell" in line:
                    gates.add(cell)
    except OSError as error:
        raise CheckError(f"cannot read {liberty_path}: {error.strerror}")
    if not storage:
        raise CheckError(f"{liberty_path} has no flop")
    return storage - gates


def read_chains(path):
    chains = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            index, clock, scan_in, scan_out, length = header.groups()
            if not index == scan_in == scan_out:
                raise CheckError(f"{path}:{number}: chain {index} names ports of chain {scan_in} and {scan_out}")
            if int(index) != len(chains):
                raise CheckError(f"{path}:{number}: chain {index} out of order")
            if clock not in CLOCKS:
                raise CheckError(f"{path}:{number}: chain {index} on unknown clock {clock}")
            chains.append({"clock": clock, "length": int(length), "flops": []})
        elif line.startswith("  ") and len(line.split()) == 1 and chains:
            chains[-1]["flops"].append(plain_name(line.strip()))
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"chain {index} declares {chain['length']} flops and lists {len(chain['flops'])}")
        if not chain["flops"]:
            raise CheckError(f"chain {index} is empty")
    return chains


def used_spares(path, names):
    """Spare flops whose Q pin is connected."""
    text = open(path).read()
    used = []
    for name in names:
        found = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if found is None:
            raise CheckError(f"{path}: spare {name} not found")
        if re.search(r"\.Q\s*\(\s*\S", found.group(1)):
            used.append(name)
    return used


def read_netlist(path, top):
    """Instances (name -> cell) and port widths of the top module."""
    instances = {}
    ports = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            port = PORT.match(line)
            if port:
                width = 1 if port.group(2) is None else abs(int(port.group(2)) - int(port.group(3))) + 1
                ports[port.group(4)] = width
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                name = plain_name(found.group(2))
                if name in instances:
                    raise CheckError(f"{path}: instance {name} appears twice")
                instances[name] = found.group(1)
    if not inside:
        raise CheckError(f"{path} has no module {top}")
    if not instances:
        raise CheckError(f"{path}: module {top} has no instance")
    return instances, ports


def check(chains, instances, ports, storage, spare_prefix):
    errors = []
    for port in ("scan_in", "scan_out"):
        if ports.get(port) != len(chains):
            errors.append(f"the netlist's {port} has {ports.get(port, 0)} bits for {len(chains)} chains")

    owner = {}
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            if flop in owner:
                errors.append(f"{flop} is on chain {owner[flop][0]} and again on chain {index}")
                continue
            owner[flop] = (index, position)
            if flop.startswith(spare_prefix):
                errors.append(f"chain {index} position {position}: {flop} is a spare flop")
            cell = instances.get(flop)
            if cell is None:
                errors.append(f"chain {index} position {position}: {flop} is not in the netlist")
            elif cell not in storage:
                errors.append(f"chain {index} position {position}: {flop} is a {cell}, not a flop")

    unchained = sorted(name for name, cell in instances.items()
                       if cell in storage and name not in owner and not name.startswith(spare_prefix))
    for name in unchained:
        errors.append(f"{name} ({instances[name]}) is on no chain")
    return errors


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"dut.{name}.Q"
    return f"dut.\\{name} .Q"


def write_include(path, chains, source):
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"// Generated by scripts/scan_shift.py from {source}",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam bit CHAIN_ON_PCLK [CHAIN_COUNT] = '{" + ", ".join("1'b1" if c["clock"] == "pclk" else "1'b0" for c in chains) + "};",
        "",
        "// Flop outputs in shift order, position 0 next to scan_in",
        "wire [LONGEST_CHAIN-1:0] chain_state [CHAIN_COUNT];",
    ]
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign chain_state[{index}][{position}] = {reference(flop)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written at stitching")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, to tell flops from other cells")
    parser.add_argument("--top", default="frame_store")
    parser.add_argument("--clocks", nargs="+", choices=CLOCKS, help="clock of each chain, chain 0 first")
    parser.add_argument("--include", help="testbench include to write")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which stay off the chains")
    args = parser.parse_args()

    try:
        storage = storage_cells(args.liberty)
        chains = read_chains(args.chains)
        instances, ports = read_netlist(args.netlist, args.top)
        errors = check(chains, instances, ports, storage, args.spare_prefix)
        if args.clocks and args.clocks != [chain["clock"] for chain in chains]:
            errors.append("chain clocks are " + " ".join(chain["clock"] for chain in chains) + ", not " + " ".join(args.clocks))
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    flops = sum(1 for cell in instances.values() if cell in storage)
    spare_flops = sum(1 for name, cell in instances.items() if cell in storage and name.startswith(args.spare_prefix))
    # A spare flop whose output drives a net has been put to use by an ECO. It
    # is a functional flop that no chain reaches, so scan does not test it.
    used = used_spares(args.netlist, [name for name, cell in instances.items()
                                      if cell in storage and name.startswith(args.spare_prefix)])
    print(f"{len(instances)} instances, {flops} flops ({spare_flops} of them spare, off the chains), {len(chains)} chains")
    print(f"{len(used)} spare flops in functional use, not tested by scan" + (": " + " ".join(used) if used else ""))
    for index, chain in enumerate(chains):
        print(f"chain {index}  {chain['clock']:<4}  {chain['length']:5d} flops")
    for error in errors[:40]:
        print(f"FAIL {error}")
    if len(errors) > 40:
        print(f"FAIL ... and {len(errors) - 40} more")
    if errors:
        return 1

    if args.include:
        write_include(args.include, chains, args.chains)
    print("every flop but the spares is on exactly one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
