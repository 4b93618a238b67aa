#!/usr/bin/env python3
"""Room for a later metal or spare-cell ECO in a routed DEF: the spare clusters, and the free tracks by layer in the east corridor and escape."""

import argparse
import collections
import math
import re
import sys


class ReadError(Exception):
    pass


def read_tech(path):
    """Routing layers of the technology LEF: direction, pitch, width and least spacing, in um."""
    layers = collections.OrderedDict()
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif words[0] == "PITCH":
                layers[name]["pitch"] = float(words[1])
            elif words[0] == "WIDTH" and len(words) == 3 and "width" not in layers[name]:
                layers[name]["width"] = float(words[1])
            elif words[0] == "WIDTH" and len(words) >= 4 and words[1] == "0.00" and "spacing" not in layers[name]:
                layers[name]["spacing"] = float(words[2])
            elif words[0] == "SPACING" and len(words) == 3 and "spacing" not in layers[name]:
                layers[name]["spacing"] = float(words[1])
    routing = collections.OrderedDict()
    for name, layer in layers.items():
        if layer.get("type") == "ROUTING":
            for key in ("direction", "pitch", "width", "spacing"):
                if key not in layer:
                    raise ReadError("routing layer %s of %s has no %s" % (name, path, key))
            routing[name] = layer
    if not routing:
        raise ReadError("no routing layer in %s" % path)
    return routing


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of a section, each as a token list from '-' to ';'."""
    tokens = []
    for line in lines:
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            tokens.append(token)
            if token == ";":
                yield tokens
                tokens = []
    if tokens:
        raise ReadError("a statement has no closing ';': %s" % " ".join(tokens[:8]))


def read_def(path):
    sections = collections.defaultdict(list)
    header = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "TRACKS_", "PINS", "VIAS") and section is None \
                    and words[-1] == ";":
                section = words[0]
                continue
            if section is not None and words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                header.append(line)
            else:
                sections[section].append(line)
    for needed in ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        if not sections[needed]:
            raise ReadError("%s has no %s section" % (path, needed))
    units = None
    die = None
    tracks = collections.defaultdict(dict)
    for line in header:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] == "TRACKS":
            # TRACKS X start DO count STEP step LAYER name
            tracks[words[8]][words[1]] = (float(words[2]), int(words[4]), float(words[6]))
    if units is None or die is None or not tracks:
        raise ReadError("%s has no units, die area or tracks" % path)
    for layer in tracks.values():
        for axis, (start, count, step) in layer.items():
            layer[axis] = (start / units, count, step / units)
    return units, [value / units for value in die], tracks, sections


def wires(statement, units, special):
    """Segments of a net statement as (layer, x0, y0, x1, y1, width or None), in um."""
    segments = []
    index = 0
    layer = None
    width = None
    previous = None
    while index < len(statement):
        token = statement[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if token == "SHIELD":
                index += 1
            layer = statement[index + 1]
            index += 2
            width = None
            previous = None
            if special and index < len(statement) and re.fullmatch(r"\d+", statement[index]):
                width = float(statement[index]) / units
                index += 1
            continue
        if layer is None:
            index += 1
            continue
        if token == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if len(values) < 2:
                raise ReadError("unread point %s" % " ".join(statement[index:close + 1]))
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y, width))
            previous = (x, y)
            index = close + 1
            continue
        if token in ("RECT", "VIRTUAL"):
            close = statement.index(")", index)
            index = close + 1
            if token == "VIRTUAL":
                previous = None
            continue
        if token == "+":
            index += 1
            continue
        if token in ("SHAPE", "USE", "MASK", "STYLE", "SOURCE", "WEIGHT", "TAPERRULE"):
            index += 2
            continue
        index += 1
    return segments


def components(sections, units):
    found = {}
    for statement in statements(sections["COMPONENTS"]):
        if statement[0] != "-":
            raise ReadError("unread component line %s" % " ".join(statement[:6]))
        name, master = statement[1], statement[2]
        location = None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED") and statement[index + 1] == "(":
                location = (float(statement[index + 2]) / units, float(statement[index + 3]) / units, statement[index + 5])
        found[name.replace("\\", "")] = (master, location)
    return found


def keepout(sections, units):
    boxes = collections.Counter()
    for statement in statements(sections["BLOCKAGES"]):
        if "LAYER" in statement and "RECT" in statement:
            at = statement.index("RECT")
            boxes[tuple(float(statement[at + offset]) / units for offset in (2, 3, 6, 7))] += 1
    if not boxes:
        raise ReadError("no routing blockage in the DEF")
    box, count = boxes.most_common(1)[0]
    return box, count


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def free_tracks(layer_name, layer, track, region, segments, supply):
    """Free tracks of one layer at cuts across its direction inside a region: count, least and mean free, and mean signal use."""
    vertical = layer["direction"] == "VERTICAL"
    start, count, step = track
    low, high = (region[0], region[2]) if vertical else (region[1], region[3])
    along_low, along_high = (region[1], region[3]) if vertical else (region[0], region[2])
    first = max(0, int(math.ceil((low - start) / step)))
    last = min(count - 1, int(math.floor((high - start) / step)))
    if last < first:
        return None
    total = last - first + 1
    occupied = collections.defaultdict(list)
    signal_length = 0.0
    for _, x0, y0, x1, y1, _ in segments:
        across0, across1 = (x0, x1) if vertical else (y0, y1)
        along0, along1 = (y0, y1) if vertical else (x0, x1)
        if across0 == across1:
            index = round((across0 - start) / step)
            if first <= index <= last:
                lower, upper = max(min(along0, along1), along_low), min(max(along0, along1), along_high)
                if upper > lower:
                    occupied[index].append((lower, upper))
                    signal_length += upper - lower
        elif along0 == along1 and along_low <= along0 <= along_high:
            # a jog across the layer's direction blocks each track it crosses
            for index in range(max(first, int(math.ceil((min(across0, across1) - start) / step))),
                               min(last, int(math.floor((max(across0, across1) - start) / step))) + 1):
                occupied[index].append((along0 - layer["width"], along0 + layer["width"]))
    blocked_tracks = set()
    for _, x0, y0, x1, y1, width in supply:
        across0, across1 = (x0, x1) if vertical else (y0, y1)
        along0, along1 = (y0, y1) if vertical else (x0, x1)
        if across0 != across1 or not width:
            continue
        reach = width / 2.0 + layer["spacing"] + layer["width"] / 2.0
        lower, upper = max(min(along0, along1), along_low), min(max(along0, along1), along_high)
        if upper <= lower:
            continue
        for index in range(max(first, int(math.ceil((across0 - reach - start) / step))),
                           min(last, int(math.floor((across0 + reach - start) / step))) + 1):
            if abs(start + index * step - across0) < reach:
                occupied[index].append((lower, upper))
                if upper - lower >= 0.99 * (along_high - along_low):
                    blocked_tracks.add(index)
    events = []
    for index, intervals in occupied.items():
        intervals.sort()
        merged = [list(intervals[0])]
        for lower, upper in intervals[1:]:
            if lower <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], upper)
            else:
                merged.append([lower, upper])
        for lower, upper in merged:
            events.append((lower, 1))
            events.append((upper, -1))
    events.sort(key=lambda event: (event[0], -event[1]))
    cuts = [along_low + 0.5 + step_index for step_index in range(int(along_high - along_low))]
    if not cuts:
        cuts = [(along_low + along_high) / 2.0]
    frees = []
    active = 0
    event_index = 0
    for cut in cuts:
        while event_index < len(events) and events[event_index][0] <= cut:
            active += events[event_index][1]
            event_index += 1
        frees.append(total - active)
    least = min(frees)
    where = cuts[frees.index(least)]
    return {
        "tracks": total,
        "supply": len(blocked_tracks),
        "signal": signal_length / (along_high - along_low),
        "least": least,
        "where": where,
        "mean": sum(frees) / len(frees),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro master, once each")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--registers", default=r"^u_bg_update\.g_bank\[\d\]\.writeback_data\[\d+\]",
                        help="instance names of the compare-and-update's write-back registers (regular expression)")
    parser.add_argument("--nearest", type=int, default=3, help="nearest spare clusters to name for each place")
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5",
                        help="signal layers to count free tracks on; Metal1 holds the cells' pins and rails")
    args = parser.parse_args()
    try:
        layers = read_tech(args.tech_lef)
        sizes = read_macro_sizes(args.macro_lef)
        units, die, tracks, sections = read_def(args.def_path)
        cells = components(sections, units)
        keepout_box, keepout_layers = keepout(sections, units)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print("FAIL the layout could not be read: %s" % error)
        return 1

    # Burst macros by name
    bursts = {}
    for name, (master, location) in cells.items():
        match = re.match(r"^u_burst_store\.u_bank(\d)\.u_macro$", name)
        if match:
            if master not in sizes or location is None:
                print("FAIL %s (%s) has no size or place" % (name, master))
                return 1
            width, height = sizes[master]
            bursts["BURST%s" % match.group(1)] = (location[0], location[1], location[0] + width, location[1] + height)
    if "BURST1" not in bursts:
        print("FAIL no BURST1 macro (u_burst_store.u_bank1.u_macro) in the DEF")
        return 1
    burst1 = bursts["BURST1"]
    column_x0 = min(box[0] for box in bursts.values())
    column_x1 = max(box[2] for box in bursts.values())
    regions = collections.OrderedDict([
        ("east corridor", (keepout_box[2], die[1], column_x0, die[3])),
        ("east corridor beside BURST1", (keepout_box[2], burst1[1], column_x0, burst1[3])),
        ("east escape beside BURST1", (column_x1, burst1[1], die[2], burst1[3])),
    ])
    print("keep-out (%.2f %.2f)-(%.2f %.2f) um, blocked on %d layers" % (keepout_box + (keepout_layers,)))
    for name, box in regions.items():
        print("region %-28s (%.2f %.2f)-(%.2f %.2f) um" % ((name,) + box))

    # Spare clusters
    clusters = collections.OrderedDict()
    for name, (master, location) in sorted(cells.items()):
        match = re.match(r"^%s(.+?)_(\d+)_([a-z0-9]+)_\d+$" % re.escape(args.spare_prefix), name)
        if not match:
            continue
        if location is None:
            print("FAIL spare %s is not placed" % name)
            return 1
        key = "%s_%s" % (match.group(1), match.group(2))
        cluster = clusters.setdefault(key, {"kinds": collections.Counter(), "points": []})
        cluster["kinds"][match.group(3)] += 1
        cluster["points"].append(location[:2])
    if not clusters:
        print("FAIL no spare cell named %s* in the DEF" % args.spare_prefix)
        return 1
    kinds = collections.Counter()
    for cluster in clusters.values():
        kinds.update(cluster["kinds"])
        cluster["center"] = (sum(point[0] for point in cluster["points"]) / len(cluster["points"]),
                             sum(point[1] for point in cluster["points"]) / len(cluster["points"]))
    areas = collections.Counter(key.rsplit("_", 1)[0] for key in clusters)
    print("spares: %d cells in %d clusters (%s); kinds %s" % (
        sum(kinds.values()), len(clusters), ", ".join("%s %d" % item for item in sorted(areas.items())),
        ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    for key, cluster in clusters.items():
        print("cluster %-10s at (%.1f %.1f) um: %s" % (key, cluster["center"][0], cluster["center"][1],
                                                      ", ".join("%d %s" % (count, kind) for kind, count in sorted(cluster["kinds"].items()))))

    # Write-back registers
    pattern = re.compile(args.registers)
    registers = [location for name, (master, location) in cells.items()
                 if pattern.match(name) and location is not None and re.match(r"^sg13g2_s?df", master)]
    if not registers:
        print("FAIL no register matches %s" % args.registers)
        return 1
    register_box = (min(point[0] for point in registers), min(point[1] for point in registers),
                    max(point[0] for point in registers), max(point[1] for point in registers))
    print("compare-and-update write-back registers: %d within (%.1f %.1f)-(%.1f %.1f) um" % ((len(registers),) + register_box))

    places = collections.OrderedDict([
        ("east escape beside BURST1", regions["east escape beside BURST1"]),
        ("east corridor beside BURST1", regions["east corridor beside BURST1"]),
        ("compare-and-update registers", register_box),
    ])
    for place, box in places.items():
        ranked = sorted(clusters.items(), key=lambda item: box_distance(item[1]["center"], box))
        print("nearest to %-28s %s" % (place + ":", "; ".join(
            "%s %.0f um" % (key, box_distance(cluster["center"], box)) for key, cluster in ranked[:args.nearest])))

    # Free tracks
    signal = collections.defaultdict(list)
    for statement in statements(sections["NETS"]):
        for segment in wires(statement, units, special=False):
            signal[segment[0]].append(segment)
    supply = collections.defaultdict(list)
    for statement in statements(sections["SPECIALNETS"]):
        for segment in wires(statement, units, special=True):
            supply[segment[0]].append(segment)
    if not signal:
        print("FAIL no routed signal wire in the DEF")
        return 1
    print("routed wires: %s" % ", ".join("%s %d" % (name, len(signal[name])) for name in layers if name in signal))
    print("%-28s %-9s %7s %7s %8s %7s %7s %s" % ("region", "layer", "tracks", "supply", "signal", "free", "least", "least at"))
    for region_name, region in regions.items():
        for layer_name, layer in layers.items():
            axis = "X" if layer["direction"] == "VERTICAL" else "Y"
            if layer_name not in tracks or axis not in tracks[layer_name]:
                continue
            if layer_name not in args.layers.split(","):
                continue
            figures = free_tracks(layer_name, layer, tracks[layer_name][axis], region,
                                  signal.get(layer_name, []), supply.get(layer_name, []))
            if figures is None:
                continue
            where = ("y %.1f" if layer["direction"] == "VERTICAL" else "x %.1f") % figures["where"]
            print("%-28s %-9s %7d %7d %8.1f %7.1f %7d %s" % (region_name, layer_name, figures["tracks"], figures["supply"],
                                                          figures["signal"], figures["mean"], figures["least"], where))
    return 0


if __name__ == "__main__":
    sys.exit(main())
