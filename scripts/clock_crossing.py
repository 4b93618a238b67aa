#!/usr/bin/env python3
"""Clock nets of a routed layout that cross a macro.

No vertical layer crosses an SRAM, so a clock branch from a driver on one side
of a macro to a load on the other is routed round the macro's end, and its
registers come late. A branch crosses a macro when both of its L-shaped paths
run into some macro deeper than its halo, and a net crosses one when one of its
wires does.
"""

import argparse
import os
import re
import sys

HALO_UM = 5.0
OUTPUT_PINS = {"X", "Y", "GCLK", "Q"}


class CheckError(Exception):
    pass


def read_lef(paths):
    sizes, clock_pins = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError("%s: no SIZE for %s" % (path, name))
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pin = re.search(r"^\s*PIN A_CLK\n(.*?)^\s*END A_CLK", body, re.M | re.S)
            if pin:
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(1))
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                clock_pins[name] = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
    return sizes, clock_pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        elif statement.strip():
            raise CheckError("unread component: %s" % statement.strip()[:80])
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no NETS section" % path)
    for statement in section.group(1).split(";\n"):
        if "+ USE CLOCK" not in statement:
            continue
        name = re.match(r"\s*- (\S+)", statement).group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ROUTED")[0])
        wires = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", statement):
            last = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
        nets[name] = (pins, wires)
    return components, nets


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient not in ("N", "FS"):
        raise CheckError("macro orientation %s not read" % orient)
    return (x, y, x + width, y + height)


def pin_point(component, sizes, clock_pins, pin):
    master, x, y, orient = component
    width, height = sizes[master]
    if master in clock_pins and pin == "A_CLK":
        px, py = clock_pins[master]
        return (x + px, y + (height - py if orient == "FS" else py))
    return (x + width / 2.0, y + height / 2.0)


def segment_enters(box, start, end):
    """An axis-parallel segment that reaches into the box's interior."""
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    return low_x < box[2] and box[0] < high_x and low_y < box[3] and box[1] < high_y if (low_x != high_x or low_y != high_y) \
        else box[0] < low_x < box[2] and box[1] < low_y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        sizes, clock_pins = read_lef(args.lef)
        components, nets = read_def(args.def_path)
        unknown = sorted({value[0] for value in components.values()} - set(sizes))
        if unknown:
            raise CheckError("masters without LEF: %s" % ", ".join(unknown[:5]))
        macros = {name: macro_box(value, sizes) for name, value in components.items() if value[0] in clock_pins}
        if not macros:
            raise CheckError("no macro with a clock pin in %s" % args.def_path)
        if not nets:
            raise CheckError("no clock net in %s" % args.def_path)
        inner = {name: (box[0] + HALO_UM, box[1] + HALO_UM, box[2] - HALO_UM, box[3] - HALO_UM)
                 for name, box in macros.items()}
        crossings = []
        pairs = 0
        for net, (pins, wires) in sorted(nets.items()):
            drivers = [(inst, pin) for inst, pin in pins if inst == "PIN" or pin in OUTPUT_PINS]
            if len(drivers) != 1:
                raise CheckError("clock net %s has %d drivers" % (net, len(drivers)))
            driver = drivers[0]
            if driver[0] == "PIN":
                continue
            start = pin_point(components[driver[0]], sizes, clock_pins, driver[1])
            for inst, pin in pins:
                if (inst, pin) == driver or inst == "PIN":
                    continue
                end = pin_point(components[inst], sizes, clock_pins, pin)
                pairs += 1
                corner_a, corner_b = (end[0], start[1]), (start[0], end[1])
                blocked = [[macro for macro, box in inner.items()
                            if segment_enters(box, start, corner) or segment_enters(box, corner, end)]
                           for corner in (corner_a, corner_b)]
                if blocked[0] and blocked[1]:
                    crossings.append("%s from %s to %s %s goes round %s" % (net, driver[0], inst, pin,
                                                                             ", ".join(sorted(set(blocked[0] + blocked[1])))))
            for macro, box in inner.items():
                over = sorted({layer for layer, first, last in wires if segment_enters(box, first, last)})
                if over:
                    crossings.append("%s runs over %s on %s" % (net, macro, ", ".join(over)))
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print("MISS the check could not run: %s: %s" % (type(error).__name__, error))
        return 1
    for line in crossings:
        print("MISS clock net %s" % line)
    print("Clock branches crossing a macro in %s: %d, of %d branches on %d clock nets, %d macros"
          % (os.path.basename(args.def_path), len(crossings), pairs, len(nets), len(macros)))
    return 1 if crossings else 0


if __name__ == "__main__":
    sys.exit(main())
