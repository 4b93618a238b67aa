#!/usr/bin/env python3
"""Hold-buffer area of a netlist as a share of its standard-cell area."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    if not areas:
        raise SystemExit("no cell areas in " + " ".join(paths))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="instance names of the hold buffers that timing repair inserts")
    parser.add_argument("--macro-pattern", default=r"RM_IHPSG13_\w+")
    parser.add_argument("--limit-pct", type=float, default=8.0)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    hold = re.compile(args.hold_pattern + "$")
    macro = re.compile(args.macro_pattern + "$")
    total = 0.0
    hold_area = 0.0
    hold_count = 0
    cells = 0
    unknown = set()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            if macro.match(master) or master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
                continue
            if master not in areas:
                unknown.add(master)
                continue
            cells += 1
            total += areas[master]
            if hold.match(name):
                hold_count += 1
                hold_area += areas[master]
    if unknown:
        raise SystemExit(f"cells without a Liberty area: {sorted(unknown)[:10]}")
    if cells == 0:
        raise SystemExit(f"{args.netlist}: no cell instances")

    share = 100.0 * hold_area / total
    print(f"cells {cells}, area {total:.0f} um2")
    print(f"hold buffers {hold_count}, area {hold_area:.0f} um2, {share:.2f}% of the cell area (limit {args.limit_pct:g}%)")
    if share >= args.limit_pct:
        print("MISS hold buffers over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
