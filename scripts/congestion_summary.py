#!/usr/bin/env python3
"""Global-route congestion of a stage: usage by layer from its log, and the densest gcells from its congestion report."""

import argparse
import collections
import re
import sys


class ReadError(Exception):
    pass


def layer_table(log_path, which):
    """The first or last congestion table in a stage log, as (layer, resource, demand, usage, overflow) rows."""
    with open(log_path) as handle:
        text = handle.read()
    tables = re.findall(r"Final congestion report:\n(.*?)\n-{20,}\nTotal[^\n]*\n", text, re.S)
    if not tables:
        raise ReadError("no congestion table in %s" % log_path)
    rows = []
    for line in tables[0 if which == "first" else -1].splitlines():
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            layer, resource, demand, usage, _, _, overflow = match.groups()
            rows.append((layer, int(resource), int(demand), float(usage), int(overflow)))
        elif line.strip() and not re.match(r"^(Layer|-+)", line.strip()):
            raise ReadError("unread line in the congestion table of %s: %s" % (log_path, line))
    if not rows:
        raise ReadError("empty congestion table in %s" % log_path)
    return rows


def gcells(report_path):
    """Edges over capacity in a congestion report: direction, box, capacity, usage and nets."""
    with open(report_path) as handle:
        text = handle.read()
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                         r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    found = []
    for match in pattern.finditer(text):
        direction, sources, capacity, usage, _, x0, y0, x1, y1 = match.groups()
        nets = [name[4:] for name in sources.split() if name.startswith("net:")]
        found.append((direction, (float(x0), float(y0), float(x1), float(y1)), int(capacity), int(usage), nets))
    if len(found) != text.count("violation type:"):
        raise ReadError("%d entries in %s, %d read" % (text.count("violation type:"), report_path, len(found)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="stage log with the router's congestion table")
    parser.add_argument("--report", required=True, help="congestion report of the same route")
    parser.add_argument("--table", choices=["first", "last"], default="last", help="which congestion table of the log")
    parser.add_argument("--top", type=int, default=5, help="densest gcells to name")
    parser.add_argument("--bin", type=float, default=100.0, help="side of the squares that edges over capacity are counted in, um")
    args = parser.parse_args()
    try:
        rows = layer_table(args.log, args.table)
        edges = gcells(args.report)
    except (ReadError, OSError) as error:
        print("FAIL the congestion could not be read: %s" % error)
        return 1

    print("%-8s %10s %10s %8s %10s" % ("layer", "resource", "demand", "usage", "overflow"))
    for layer, resource, demand, usage, overflow in rows:
        print("%-8s %10d %10d %7.2f%% %10d" % (layer, resource, demand, usage, overflow))
    print("%-8s %10d %10d %7.2f%% %10d" % ("total", sum(row[1] for row in rows), sum(row[2] for row in rows),
                                           100.0 * sum(row[2] for row in rows) / max(1, sum(row[1] for row in rows)),
                                           sum(row[4] for row in rows)))

    print("%d gcell edges over capacity" % len(edges))
    ranked = sorted(edges, key=lambda edge: (edge[3] / edge[2] if edge[2] else float("inf"), edge[3]), reverse=True)
    for direction, box, capacity, usage, nets in ranked[:args.top]:
        print("densest %-10s (%.1f %.1f)-(%.1f %.1f) um: usage %d of %d, nets %s" % (
            direction, box[0], box[1], box[2], box[3], usage, capacity, " ".join(nets[:4]) + (" ..." if len(nets) > 4 else "")))
    squares = collections.Counter()
    for direction, box, capacity, usage, nets in edges:
        squares[(direction, int(box[0] // args.bin * args.bin), int(box[1] // args.bin * args.bin))] += usage - capacity
    for (direction, x, y), over in squares.most_common(args.top):
        print("square %-10s at (%d %d) um, %.0f um side: %d tracks over" % (direction, x, y, args.bin, over))
    return 0


if __name__ == "__main__":
    sys.exit(main())
