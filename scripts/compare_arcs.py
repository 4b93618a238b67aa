#!/usr/bin/env python3
"""Port arcs of two timing views of the block, side by side.

For every pin of the reference view, each arc's first table entry (least
input slew and load) is taken from both views, and the change is summed up by
port group and kind of arc: clock to output, setup and hold. A pin or arc that
one view lacks, or a view with no arcs, stops the report.
"""

import argparse
import re
import sys

GROUPS = [("pix_*", r"pix_"), ("drn_*", r"drn_"), ("apb_*", r"apb_"), ("scan_*", r"scan_"), ("other", r"")]


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin, body in re.findall(r'^\s*pin\("?([^")]+)"?\)\s*\{(.*?)^\s{4}\}', text, re.M | re.S):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind:
                continue
            for table, values in re.findall(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\(\s*\"([^\"]+)\"",
                                            timing):
                first = float(values.split(",")[0])
                key = (pin, related.group(1), kind.group(1), table)
                arcs[key] = max(arcs.get(key, first), first)
    if not arcs:
        raise ValueError("no timing arcs in %s" % path)
    return arcs


def group_of(pin):
    for name, prefix in GROUPS:
        if pin.startswith(prefix):
            return name
    return "other"


def kind_of(timing_type, table):
    if table.startswith("cell_"):
        return "clock to output"
    return "setup" if "setup" in timing_type else "hold" if "hold" in timing_type else timing_type


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="timing view of the earlier layout")
    parser.add_argument("candidate", help="timing view of the new layout")
    args = parser.parse_args()
    try:
        old = read_arcs(args.reference)
        new = read_arcs(args.candidate)
    except (OSError, ValueError) as error:
        print("FAIL the arcs could not be read: %s" % error)
        return 1
    missing = sorted(set(old) ^ set(new))
    if missing:
        print("FAIL %d arcs stand in one view only, such as %s" % (len(missing), " ".join(missing[0][:3])))
        return 1
    rows = {}
    for key in old:
        pin, related, timing_type, table = key
        rows.setdefault((group_of(pin), related, kind_of(timing_type, table)), []).append(new[key] - old[key])
    print("%-8s %-6s %-16s %6s %9s %9s %9s" % ("ports", "clock", "arc", "arcs", "least", "mean", "most"))
    for (group, related, kind), changes in sorted(rows.items()):
        print("%-8s %-6s %-16s %6d %+9.3f %+9.3f %+9.3f" % (group, related, kind, len(changes), min(changes),
                                                        sum(changes) / len(changes), max(changes)))
    print("%d arcs compared, changes in ns (candidate less reference)" % len(old))
    return 0


if __name__ == "__main__":
    sys.exit(main())
