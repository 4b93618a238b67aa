#!/usr/bin/env python3
"""Holds the placed frame store and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# Tolerances on the layout's own targets, which its settings give (starting
# utilization, aspect ratio, keep-out share and the frozen outline)
UTILIZATION_TOLERANCE_PCT = 3.0   # until RTL freeze
ASPECT_TOLERANCE = 0.05
KEEPOUT_TOLERANCE_PCT = 1.0
OUTLINE_TOLERANCE_UM = 0.005
CHANNEL_MIN_UM = 110.0
CHANNEL_MAX_UM = 135.0
CLOCK_PIN_SPREAD = 0.05           # share of the die width around the middle
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
# Track axis and pitch of each pin layer, from 0
PIN_TRACKS = {"Metal2": ("x", 0.48), "Metal3": ("y", 0.42), "Metal4": ("x", 0.48)}
DRAIN_PIN_PITCH_UM = 0.84
# Repair and legalization fill some windows past the placement density. On
# both placed layouts the densest window of the 4K band's size (784.48 um by
# 17 rows) holds 0.63, and the tolerance adds 0.02 to that for the next run.
DRAIN_DENSITY_TOLERANCE = 0.05
DRAIN_CELLS = {"drain unit": r"u_drain[./\\]", "write registers": r"u_burst_store[./\\]+(even|odd)_data"}
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
CHAIN_COUNT = 9
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
CHAIN_NO_END = re.compile(r"sync.*stage1|core_reset_capture")

MACRO_ROLES = {
    "SB0": r"u_strip_buffer[./\\]+u_buffer0[./\\]+u_macro",
    "SB1": r"u_strip_buffer[./\\]+u_buffer1[./\\]+u_macro",
    "BG0": r"u_bg_update[./\\]+u_bank0[./\\]+u_macro",
    "BG1": r"u_bg_update[./\\]+u_bank1[./\\]+u_macro",
    "BURST0": r"u_burst_store[./\\]+u_bank0[./\\]+u_macro",
    "BURST1": r"u_burst_store[./\\]+u_bank1[./\\]+u_macro",
    "BURST2": r"u_burst_store[./\\]+u_bank2[./\\]+u_macro",
    "BURST3": r"u_burst_store[./\\]+u_bank3[./\\]+u_macro",
}
WEST_ROLES = ["SB0", "SB1", "BG0", "BG1"]
EAST_ROLES = ["BURST0", "BURST1", "BURST2", "BURST3"]


class CheckError(Exception):
    pass


def overlaps(a, b):
    """True where two boxes share area; edges that touch within a nanometre do not count."""
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def statements(text):
    """Splits a DEF or LEF section into statements at semicolons outside names."""
    return [part.strip() for part in re.split(r";\s*\n", text) if part.strip()]


def section(text, name):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def points(tokens):
    return [(tokens[i + 1], tokens[i + 2]) for i in range(len(tokens) - 3) if tokens[i] == "(" and tokens[i + 3] == ")"]


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise CheckError("%s has no units or die area" % path)
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.layer_blockages = {}
        self.special_wires = []
        self.net_pins = {}
        self.signal_wires = []
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;", text, re.M):
            site, x, y, orient, columns, lines, step_x, step_y = row.groups()
            self.rows.append((site, self.um(x), self.um(y), orient, int(columns), int(lines),
                              self.um(step_x or 0), self.um(step_y or 0)))
        if len(self.rows) != len(re.findall(r"^ROW ", text, re.M)):
            raise CheckError("%s has ROW statements that could not be read" % path)
        self.read_components(section(text, "COMPONENTS"))
        self.read_pins(section(text, "PINS"))
        self.read_blockages(section(text, "BLOCKAGES"))
        self.read_nets(section(text, "SPECIALNETS"), special=True)
        self.read_nets(section(text, "NETS"), special=False)
        if not self.components:
            raise CheckError("%s has no components" % path)

    def um(self, value):
        return int(value) / self.scale

    def read_components(self, text):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
        for statement in statements(text):
            match = pattern.match(statement)
            if not match:
                if statement.startswith("-"):
                    raise CheckError("unplaced or unread component: %s" % statement[:80])
                continue
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, self.um(x), self.um(y), orient, status)

    def read_pins(self, text):
        for statement in statements(text):
            name = re.match(r"-\s+(\S+)", statement)
            if not name:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[name.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "layer": layer.group(1) if layer else None,
                "place": (self.um(place.group(1)), self.um(place.group(2))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "rect": None,
            }
            if shape and place:
                if place.group(3) != "N":
                    raise CheckError("pin %s is placed %s; only N is read" % (name.group(1), place.group(3)))
                x, y = self.pins[name.group(1)]["place"]
                x0, y0, x1, y1 = (self.um(shape.group(index)) for index in (1, 2, 3, 4))
                self.pins[name.group(1)]["rect"] = (round(x + x0, 3), round(y + y0, 3), round(x + x1, 3), round(y + y1, 3))

    def read_blockages(self, text):
        rect = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        for statement in statements(text):
            box = rect.search(statement)
            if not box:
                continue
            box = tuple(self.um(value) for value in box.groups())
            layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
            if layer:
                self.layer_blockages.setdefault(layer.group(1), []).append(box)
            elif re.match(r"-\s+PLACEMENT", statement) and "+ SOFT" not in statement and "PARTIAL" not in statement:
                self.placement_blockages.append(box)

    def read_nets(self, text, special):
        for statement in statements(text):
            tokens = statement.split()
            if not tokens or tokens[0] != "-":
                continue
            net = tokens[1]
            index = 2
            connections = []
            while index + 3 < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            if not special:
                self.net_pins[net] = connections
            self.read_wiring(net, tokens[index:], special)

    def read_wiring(self, net, tokens, special):
        index = 0
        while index < len(tokens):
            if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            index += 1
            layer = tokens[index]
            index += 1
            width = 0.0
            if special and index < len(tokens) and re.match(r"^\d+$", tokens[index]):
                width = self.um(tokens[index])
                index += 1
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                if tokens[index] == "RECT" and last is not None:
                    offsets = [self.um(value) for value in tokens[index + 2:index + 6]]
                    box = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
                    (self.special_wires if special else self.signal_wires).append((net, layer, box))
                    index += 7
                elif tokens[index] == "(":
                    x = last[0] if tokens[index + 1] == "*" else self.um(tokens[index + 1])
                    y = last[1] if tokens[index + 2] == "*" else self.um(tokens[index + 2])
                    if last is not None and (x, y) != last:
                        half = width / 2.0
                        box = (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
                        (self.special_wires if special else self.signal_wires).append((net, layer, box))
                    last = (x, y)
                    index += 3
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                else:
                    if last is not None and not re.match(r"^-?\d+$", tokens[index]):
                        box = (last[0], last[1], last[0], last[1])
                        (self.special_wires if special else self.signal_wires).append((net, "via:" + tokens[index], box))
                    index += 1
            while index < len(tokens) and tokens[index] == "+":
                index += 2
                if index < len(tokens) and tokens[index - 1] in ("SHAPE", "STYLE", "MASK"):
                    continue


class Library:
    """Sizes, classes and pins of the cells and macros, and which cells are flops."""

    def __init__(self, lef_paths, liberty_path):
        self.size = {}
        self.kind = {}
        self.pin_direction = {}
        self.pin_boxes = {}
        self.site = {}
        for path in lef_paths:
            self.read_lef(path)
        self.flops = set()
        self.scan_flops = set()
        with open(liberty_path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"^\s*ff\s*\(", body, re.M):
                self.flops.add(match.group(1))
                if re.search(r"pin\s*\(\s*\"?SCE\"?\s*\)", body):
                    self.scan_flops.add(match.group(1))
        if not self.flops:
            raise CheckError("no flops found in %s" % liberty_path)

    def read_lef(self, path):
        with open(path) as handle:
            text = handle.read()
        for site in re.finditer(r"^SITE\s+(\S+)\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", site.group(2))
            if size:
                self.site[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: SPACER)?)", body)
            self.size[name] = (float(size.group(1)), float(size.group(2)))
            self.kind[name] = kind.group(1) if kind else "CORE"
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                self.pin_direction[(name, pin_name)] = direction.group(1) if direction else "INPUT"
                if not use or use.group(1) == "SIGNAL":
                    for box in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body):
                        self.pin_boxes.setdefault(name, []).append(tuple(float(value) for value in box.groups()))


def read_settings(paths):
    """Flow settings; a later file overrides an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (\S.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_abstract_pins(path):
    """Outline size and the signal pins' layers and boxes of an abstract."""
    reference = {}
    size = None
    name = use = layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"  SIZE (\S+) BY (\S+) ;", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"  PIN (\S+)$", line.rstrip())
            if match:
                name, use = match.group(1), None
                continue
            match = re.match(r"    USE (\S+) ;", line)
            if match:
                use = match.group(1)
            match = re.match(r"      LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"        RECT +(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and use in ("SIGNAL", "CLOCK"):
                if name in reference:
                    raise CheckError("pin %s has more than one shape in %s" % (name, path))
                reference[name] = (layer, tuple(round(float(value), 3) for value in match.groups()))
    if not reference:
        raise CheckError("no signal pin in %s" % path)
    return size, reference


def edge_of(rect, width, height):
    """Edge of an outline that a pin box touches, from the outline's lower left corner."""
    if rect[0] <= 0.001:
        return "west"
    if rect[2] >= width - 0.001:
        return "east"
    if rect[1] <= 0.001:
        return "south"
    if rect[3] >= height - 0.001:
        return "north"
    return None


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"index": int(fields[1]), "clock": fields[2], "in": fields[3], "out": fields[4],
                               "length": int(fields[5]), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckError("unread line in %s: %s" % (path, line.rstrip()))
    return chains


class Checker:
    def __init__(self, layout, library, settings, chains):
        self.layout = layout
        self.library = library
        self.settings = settings
        self.chains = chains
        self.results = []

    def report(self, name, good, detail):
        self.results.append(good)
        print("%s %-24s %s" % ("ok  " if good else "MISS", name, detail))

    def box(self, name):
        master, x, y, orient, _ = self.layout.components[name]
        width, height = self.library.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        die = self.layout.die
        margin_x = float(self.settings["core_margin_x"])
        margin_y = float(self.settings["core_margin_y"])
        return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)

    def macros(self):
        found = {}
        for role, pattern in MACRO_ROLES.items():
            names = [name for name, value in self.layout.components.items()
                     if self.library.kind.get(value[0]) == "BLOCK" and re.fullmatch(pattern, name)]
            if len(names) != 1:
                raise CheckError("macro %s: %d instances match" % (role, len(names)))
            found[role] = names[0]
        blocks = [name for name, value in self.layout.components.items() if self.library.kind.get(value[0]) == "BLOCK"]
        if len(blocks) != len(found):
            raise CheckError("%d macros in the layout, %d known" % (len(blocks), len(found)))
        return found

    def keepout(self):
        """The hard placement blockage that every layer also blocks."""
        for box in sorted(self.layout.placement_blockages, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]), reverse=True):
            if any(box in self.layout.layer_blockages.get(layer, []) for layer in KEEPOUT_LAYERS):
                return box
        raise CheckError("no placement blockage is also a routing blockage")

    def pin_edge(self, name):
        """'bottom' or 'top': the edge of the macro that holds its signal pins."""
        master, _, _, orient, _ = self.layout.components[name]
        height = self.library.size[master][1]
        boxes = self.library.pin_boxes.get(master, [])
        if not boxes:
            raise CheckError("no signal pins in the LEF of %s" % master)
        low = max(box[3] for box in boxes) < 0.1 * height
        high = min(box[1] for box in boxes) > 0.9 * height
        if not (low or high):
            raise CheckError("%s has signal pins on more than one edge" % master)
        flipped = orient in ("S", "FS")
        return "bottom" if low != flipped else "top"

    def target(self, name, scale=1.0):
        return float(self.settings[name]) * scale

    def check_outline(self):
        die = self.layout.die
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        aspect = self.target("aspect_ratio")
        self.report("outline", abs(ratio - aspect) <= ASPECT_TOLERANCE,
                    "%.2f x %.2f um, %.3f:1 east-west (%.2f +- %.2f)" % (width, height, ratio, aspect, ASPECT_TOLERANCE))
        frozen = [float(value) for value in self.settings["frozen_outline"].split()]
        if len(frozen) != 2:
            raise CheckError("frozen_outline is not a width and a height: %s" % self.settings["frozen_outline"])
        self.report("frozen outline", abs(width - frozen[0]) <= OUTLINE_TOLERANCE_UM and abs(height - frozen[1]) <= OUTLINE_TOLERANCE_UM,
                    "%.2f x %.2f um, %.0f um2, against the frozen %.2f x %.2f um" % (width, height, width * height, frozen[0], frozen[1]))

    def check_utilization(self, keepout, routed=False):
        cells = macros = 0.0
        for master, *_ in self.layout.components.values():
            width, height = self.library.size[master]
            if self.library.kind[master] == "BLOCK":
                macros += width * height
            elif self.library.kind[master] == "CORE":
                cells += width * height
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        inside = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
        keepout_area = max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
        ours = 100.0 * (cells + macros) / (core_area - keepout_area)
        plain = 100.0 * (cells + macros) / core_area
        utilization = self.target("target_utilization", 100.0)
        detail = ("%.1f%% of the core less the keep-out (%.0f +- %.0f), %.1f%% of the whole core; cells %.0f um2, macros %.0f um2"
                  % (ours, utilization, UTILIZATION_TOLERANCE_PCT, plain, cells, macros))
        if routed:
            # The target is the starting utilization, a placement figure. A routed
            # layout carries the tree and repair buffers on top, so it is shown only.
            print("note %-24s %s, after the tree and repairs; fill cells not counted" % ("utilization", detail))
            return
        self.report("utilization", abs(ours - utilization) <= UTILIZATION_TOLERANCE_PCT, detail)

    def check_keepout(self, keepout, macros):
        die = self.layout.die
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
        share = 100.0 * width * height / die_area
        wanted = self.target("keepout_share", 100.0)
        self.report("keep-out size", abs(share - wanted) <= KEEPOUT_TOLERANCE_PCT,
                    "%.2f x %.2f um at (%.2f %.2f), %.1f%% of the die (%.0f +- %.0f)"
                    % (width, height, keepout[0], keepout[1], share, wanted, KEEPOUT_TOLERANCE_PCT))
        missing = [layer for layer in KEEPOUT_LAYERS if keepout not in self.layout.layer_blockages.get(layer, [])]
        self.report("keep-out layers", not missing, "blocked on %s" % (", ".join(KEEPOUT_LAYERS) if not missing else
                                                                          "all but " + ", ".join(missing)))
        west_edge = max(self.box(macros[role])[2] for role in WEST_ROLES)
        east_edge = min(self.box(macros[role])[0] for role in EAST_ROLES)
        west, east = keepout[0] - west_edge, east_edge - keepout[2]
        corridor = float(self.settings["corridor_width"])
        self.report("corridors", min(west, east) >= corridor,
                    "%.2f um west, %.2f um east (at least %.0f)" % (west, east, corridor))
        centre_x = (keepout[0] + keepout[2]) / 2.0
        centre_y = (keepout[1] + keepout[3]) / 2.0
        gap_centre = (west_edge + east_edge) / 2.0
        die_centre_y = (die[1] + die[3]) / 2.0
        self.report("keep-out position", abs(centre_x - gap_centre) <= 1.0 and centre_y > die_centre_y,
                    "centre (%.2f %.2f), between the columns at x %.2f, die centre at y %.2f"
                    % (centre_x, centre_y, gap_centre, die_centre_y))
        cells = [name for name in self.layout.components if overlaps(self.box(name), keepout)]
        self.report("keep-out cells", not cells, "%d cells inside%s" % (len(cells), (": " + ", ".join(cells[:5])) if cells else ""))
        wires = [(net, layer) for net, layer, box in self.layout.special_wires + self.layout.signal_wires
                 if overlaps(box, keepout) or (box[0] == box[2] and keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3])]
        self.report("keep-out wires", not wires, "%d wires or vias inside%s" % (len(wires), (": %s" % wires[:5]) if wires else ""))

    def check_macros(self, macros):
        west_x = {round(self.box(macros[role])[0], 3) for role in WEST_ROLES}
        east_x = {round(self.box(macros[role])[0], 3) for role in EAST_ROLES}
        self.report("macro columns", len(west_x) == 1 and len(east_x) == 1 and max(west_x) < min(east_x),
                    "strip buffers and background store at x %s, burst store at x %s" % (sorted(west_x), sorted(east_x)))
        for role in sorted(macros):
            name = macros[role]
            orient = self.layout.components[name][3]
            if orient not in ("N", "FS"):
                self.report("macro " + role, False, "%s is %s, only R0 (N) or MX (FS) allowed" % (name, orient))
                continue
            box = self.box(name)
            edge = self.pin_edge(name)
            facing = None
            for other in macros.values():
                if other == name:
                    continue
                other_box = self.box(other)
                shared = min(box[2], other_box[2]) - max(box[0], other_box[0])
                if shared < 0.5 * (box[2] - box[0]):
                    continue
                gap = box[1] - other_box[3] if edge == "bottom" else other_box[1] - box[3]
                if gap >= 0 and (facing is None or gap < facing[1]):
                    facing = (other, gap)
            if facing is None:
                self.report("macro " + role, False, "%s %s: its pins on the %s edge face the core boundary" % (name, orient, edge))
                continue
            other, gap = facing
            other_edge = self.pin_edge(other)
            mutual = (edge == "bottom" and other_edge == "top") or (edge == "top" and other_edge == "bottom")
            good = mutual and CHANNEL_MIN_UM <= gap <= CHANNEL_MAX_UM
            self.report("macro " + role, good, "%s %s, pins %s, facing %s across %.2f um (%.0f to %.0f)%s"
                        % (name, "R0" if orient == "N" else "MX", "down" if edge == "bottom" else "up", other, gap,
                           CHANNEL_MIN_UM, CHANNEL_MAX_UM, "" if mutual else ", whose pins face away"))

    def check_pins(self, macros):
        die = self.layout.die
        ingress = (self.box(macros["SB1"])[3], self.box(macros["BG0"])[1])
        drain = (self.box(macros["BURST1"])[3], self.box(macros["BURST2"])[1])
        faults = []
        layers = set()
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None or pin["layer"] is None:
                faults.append("%s unplaced" % name)
                continue
            x, y = pin["place"]
            layers.add(pin["layer"])
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            port = re.sub(r"\\", "", name)
            if port.startswith("pix_"):
                wanted = side == "west" and ingress[0] <= y <= ingress[1]
            elif port.startswith("drn_"):
                wanted = side == "east" and drain[0] <= y <= drain[1]
            else:
                wanted = side == "south"
            if port == "clk":
                middle = (die[0] + die[2]) / 2.0
                wanted = wanted and abs(x - middle) <= CLOCK_PIN_SPREAD * (die[2] - die[0])
            if not wanted:
                faults.append("%s on the %s edge at (%.1f %.1f)" % (port, side, x, y))
            if pin["layer"] not in PIN_LAYERS:
                faults.append("%s on %s" % (port, pin["layer"]))
        self.report("pins", not faults, "pix_* west in %.0f-%.0f um, drn_* east in %.0f-%.0f um, the rest south, clk mid; layers %s%s"
                    % (ingress[0], ingress[1], drain[0], drain[1], ", ".join(sorted(layers)),
                       ("; " + "; ".join(faults[:6])) if faults else ""))

    def check_reference_pins(self, path):
        _, reference = read_abstract_pins(path)
        ours = {re.sub(r"\\", "", name): (pin["layer"], pin["rect"]) for name, pin in self.layout.pins.items()
                if pin["use"] not in ("POWER", "GROUND")}
        faults = ["%s missing" % name for name in sorted(set(reference) - set(ours))]
        faults += ["%s is new" % name for name in sorted(set(ours) - set(reference))]
        for name in sorted(set(reference) & set(ours)):
            if ours[name][1] is None:
                faults.append("%s has no shape" % name)
            elif ours[name][0] != reference[name][0] or any(abs(a - b) > 0.001 for a, b in zip(ours[name][1], reference[name][1])):
                faults.append("%s on %s at %s, not on %s at %s" % (name, ours[name][0], ours[name][1], reference[name][0], reference[name][1]))
        self.report("reference pins", not faults, "%d signal pins against %s%s" % (len(reference), os.path.basename(path),
                    ("; " + "; ".join(faults[:6])) if faults else ""))

    def check_pin_order(self, path, macros):
        size, reference = read_abstract_pins(path)
        if size is None:
            raise CheckError("no outline size in %s" % path)
        die = self.layout.die
        ours = {}
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["rect"] is None:
                raise CheckError("pin %s has no shape" % name)
            ours[re.sub(r"\\", "", name)] = (pin["layer"], pin["rect"])

        # Edges, layers and sizes
        def extent(rect):
            return round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3)

        def relative(rect):
            return (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])

        their_edge = {name: edge_of(rect, size[0], size[1]) for name, (_, rect) in reference.items()}
        our_edge = {name: edge_of(relative(rect), die[2] - die[0], die[3] - die[1]) for name, (_, rect) in ours.items()}
        faults = ["%s missing" % name for name in sorted(set(reference) - set(ours))]
        faults += ["%s is new" % name for name in sorted(set(ours) - set(reference))]
        faults += ["%s on no edge of the abstract" % name for name in sorted(reference) if their_edge[name] is None]
        common = sorted(set(reference) & set(ours))
        for name in common:
            if our_edge[name] != their_edge[name]:
                faults.append("%s on the %s edge, not the %s" % (name, our_edge[name], their_edge[name]))
            if ours[name][0] != reference[name][0]:
                faults.append("%s on %s, not %s" % (name, ours[name][0], reference[name][0]))
            if extent(ours[name][1]) != extent(reference[name][1]):
                faults.append("%s is %.2f x %.2f um, not %.2f x %.2f um" % ((name,) + extent(ours[name][1]) + extent(reference[name][1])))
        counts = {}
        for name in reference:
            counts[their_edge[name]] = counts.get(their_edge[name], 0) + 1
        self.report("abstract pins", not faults, "%d signal pins against %s, %s; same edges, layers and sizes%s"
                    % (len(reference), os.path.basename(path),
                       ", ".join("%d %s" % (counts[edge], edge) for edge in sorted(counts, key=str)),
                       ("; " + "; ".join(faults[:6])) if faults else ""))

        # Order along each edge
        # Pins that share a place along the edge (Metal2 under Metal4) must share it here too.
        def sequence(pins, edges, edge):
            places = {}
            for name in common:
                if edges[name] == edge and their_edge[name] == edge:
                    rect = pins[name][1]
                    along = (rect[1] + rect[3]) / 2.0 if edge in ("west", "east") else (rect[0] + rect[2]) / 2.0
                    places.setdefault(round(along, 3), []).append(name)
            return [sorted(places[place]) for place in sorted(places)]

        faults = []
        places = []
        for edge in sorted(set(their_edge.values()) - {None}):
            theirs = sequence(reference, their_edge, edge)
            mine = sequence(ours, our_edge, edge)
            places.append("%d places %s" % (len(theirs), edge))
            for position, (want, got) in enumerate(zip(theirs, mine)):
                if want != got:
                    faults.append("%s edge, place %d: %s where the abstract has %s" % (edge, position + 1, " ".join(got), " ".join(want)))
                    break
            else:
                if len(theirs) != len(mine):
                    faults.append("%s edge: %d places, the abstract %d" % (edge, len(mine), len(theirs)))
        self.report("pin order", not faults, "the abstract's order along each edge, %s%s"
                    % (", ".join(places), ("; " + "; ".join(faults[:6])) if faults else ""))

        # Tracks
        faults = []
        for name, (layer, rect) in sorted(ours.items()):
            if layer not in PIN_TRACKS:
                faults.append("%s on %s, which has no track rule here" % (name, layer))
                continue
            axis, pitch = PIN_TRACKS[layer]
            centre = (rect[0] + rect[2]) / 2.0 if axis == "x" else (rect[1] + rect[3]) / 2.0
            if abs(centre - round(centre / pitch) * pitch) > 0.0005:
                faults.append("%s centred at %s %.3f um, off the %s tracks" % (name, axis, centre, layer))
        self.report("pin tracks", not faults, "%d pin centres on the tracks (%s)%s"
                    % (len(ours), ", ".join("%s %s every %.2f um" % (layer, axis, pitch) for layer, (axis, pitch) in sorted(PIN_TRACKS.items())),
                       ("; " + "; ".join(faults[:6])) if faults else ""))

        # Drain pins
        band = (self.box(macros["BURST1"])[3], self.box(macros["BURST2"])[1])
        drain = sorted(((rect[1] + rect[3]) / 2.0, name, rect) for name, (_, rect) in ours.items() if name.startswith("drn_"))
        if not drain:
            raise CheckError("the layout has no drn_* pin")
        faults = ["%s and %s %.2f um apart" % (low[1], high[1], high[0] - low[0]) for low, high in zip(drain, drain[1:])
                  if abs(high[0] - low[0] - DRAIN_PIN_PITCH_UM) > 0.0005]
        faults += ["%s outside the band" % name for _, name, rect in drain if rect[1] < band[0] - 0.0005 or rect[3] > band[1] + 0.0005]
        self.report("drain pins", not faults, "%d drn_* pins at y %.2f to %.2f um, %.2f um apart, in the drain band %.2f-%.2f um%s"
                    % (len(drain), drain[0][0], drain[-1][0], DRAIN_PIN_PITCH_UM, band[0], band[1],
                       ("; " + "; ".join(faults[:6])) if faults else ""))

    def check_drain_band(self, macros):
        column = [self.box(macros[role]) for role in EAST_ROLES]
        band = (min(box[0] for box in column), self.box(macros["BURST1"])[3],
                max(box[2] for box in column), self.box(macros["BURST2"])[1])
        if not self.layout.rows:
            raise CheckError("the layout has no rows")

        # Rows
        row_area = 0.0
        row_places = set()
        for site, x, y, orient, columns, lines, step_x, step_y in self.layout.rows:
            if site not in self.library.site:
                raise CheckError("row site %s is in no LEF" % site)
            if orient not in ("N", "S", "FN", "FS"):
                raise CheckError("a row at y %.2f um is turned %s" % (y, orient))
            site_width, site_height = self.library.site[site]
            for line in range(lines):
                bottom = y + line * step_y
                if bottom < band[1] - 0.001 or bottom + site_height > band[3] + 0.001:
                    continue
                width = min(x + (columns - 1) * step_x + site_width, band[2]) - max(x, band[0])
                if width > 0:
                    row_area += width * site_height
                    row_places.add(round(bottom, 3))

        # Cells
        cell_area = 0.0
        for name, (master, *_) in self.layout.components.items():
            if self.library.kind[master] != "CORE":
                continue
            box = self.box(name)
            width = min(box[2], band[2]) - max(box[0], band[0])
            height = min(box[3], band[3]) - max(box[1], band[1])
            if width > 0 and height > 0:
                cell_area += width * height
        density = cell_area / row_area if row_area else float("inf")
        limit = float(self.settings["place_density"]) + DRAIN_DENSITY_TOLERANCE
        self.report("drain band", band[3] > band[1] and density <= limit,
                    "%.2f um between BURST1 and BURST2 at x %.2f-%.2f um: %d rows of %.0f um2, cells %.0f um2, density %.2f "
                    "(at most %.2f + %.2f)" % (band[3] - band[1], band[0], band[2], len(row_places), row_area, cell_area, density,
                                               float(self.settings["place_density"]), DRAIN_DENSITY_TOLERANCE))

        # Where the drain logic stands
        for label, pattern in DRAIN_CELLS.items():
            areas = {"in the band": [0, 0.0], "west of it": [0, 0.0], "elsewhere": [0, 0.0]}
            for name, (master, *_) in self.layout.components.items():
                if self.library.kind[master] != "CORE" or not re.match(pattern, name):
                    continue
                box = self.box(name)
                x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
                if band[0] <= x <= band[2] and band[1] <= y <= band[3]:
                    place = "in the band"
                elif x < band[0]:
                    place = "west of it"
                else:
                    place = "elsewhere"
                areas[place][0] += 1
                areas[place][1] += box_area(box)
            count = sum(value[0] for value in areas.values())
            total = sum(value[1] for value in areas.values())
            if not count:
                raise CheckError("no cell of the %s (%s)" % (label, pattern))
            print("note %-24s %d cells, %.0f um2: %s" % (label, count, total, ", ".join(
                "%d (%.0f um2, %.0f%%) %s" % (value[0], value[1], 100.0 * value[1] / total, place) for place, value in areas.items())))

    def check_layers(self):
        low, high = self.settings.get("signal_layers", "").split("-") if "-" in self.settings.get("signal_layers", "") else ("", "")
        setting = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
        wires = sorted({layer for _, layer, _ in self.layout.signal_wires if not layer.startswith("via:")} - set(SIGNAL_LAYERS))
        self.report("routing layers", setting and not wires, "signal layers %s-%s in the flow, %s"
                    % (low, high, "no signal wire above Metal5" if not wires else "signal wires on " + ", ".join(wires)))

    def driver(self, instance, pin):
        """Source of a pin's net through buffers and inverter pairs: a port name or (instance, pin)."""
        inverted = False
        for _ in range(64):
            net = self.pin_net.get((instance, pin))
            if net is None:
                return None
            source = None
            for other_instance, other_pin in self.layout.net_pins[net]:
                if other_instance == "PIN":
                    if other_pin in self.layout.pins and other_pin not in self.output_ports:
                        return None if inverted else other_pin
                    continue
                master = self.layout.components[other_instance][0]
                if self.library.pin_direction.get((master, other_pin)) == "OUTPUT":
                    source = (other_instance, other_pin)
            if source is None:
                return None
            master = self.layout.components[source[0]][0]
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                inverted ^= "_inv_" in master
                instance, pin = source[0], "A"
            else:
                return None if inverted else source
        return None

    def clock_root(self, instance):
        """Clock port behind a register, through buffers, inverter pairs and clock gates."""
        source = self.driver(instance, "CLK")
        for _ in range(32):
            if source is None or isinstance(source, str):
                return source
            if "lgcp" not in self.layout.components[source[0]][0]:
                return None
            source = self.driver(source[0], "CLK")
        return None

    def check_scan(self):
        self.pin_net = {}
        for net, connections in self.layout.net_pins.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        self.output_ports = {name for name, pin in self.layout.pins.items() if pin["direction"] == "OUTPUT"}
        spare_prefix = self.settings["spare_prefix"]
        all_flops = {name for name, value in self.layout.components.items() if value[0] in self.library.flops}
        spares = sorted(name for name in all_flops if name.startswith(spare_prefix))
        flops = all_flops - set(spares)
        chained = {name for chain in self.chains for name in chain["flops"]}
        spare_on_chain = sorted(set(spares) & chained)
        # A spare flop whose output drives a net was taken into use by an ECO.
        # It stays off the chains, and its scan enable may then come from scan_en.
        in_use = sorted(name for name in spares if (name, "Q") in self.pin_net)
        spare_enable = sorted(name for name in spares if name not in in_use and self.driver(name, "SCE") == "scan_en")
        self.report("spare flops", bool(spares) and not spare_on_chain and not spare_enable,
                    "%d spare flops (%s*), off the chains: %d on a chain, %d idle with SCE from scan_en, %d in use%s"
                    % (len(spares), spare_prefix, len(spare_on_chain), len(spare_enable), len(in_use),
                       (" (" + ", ".join(in_use) + ")") if in_use else ""))
        plain = sorted(name for name in flops if self.layout.components[name][0] not in self.library.scan_flops)
        self.report("scan flops", not plain and bool(flops), "%d flops, %d without scan%s"
                    % (len(flops), len(plain), (": " + ", ".join(plain[:5])) if plain else ""))

        scan_flops = flops - set(plain)
        no_enable = sorted(name for name in scan_flops if self.driver(name, "SCE") != "scan_en")
        self.report("scan enable", not no_enable, "%d of %d SCE pins from scan_en%s"
                    % (len(scan_flops) - len(no_enable), len(scan_flops), (": " + ", ".join(no_enable[:5])) if no_enable else ""))

        faults = []
        seen = {}
        for number, chain in enumerate(self.chains):
            flops_in_chain = chain["flops"]
            if chain["index"] != number or chain["length"] != len(flops_in_chain) or not flops_in_chain:
                faults.append("chain %d: header and list disagree" % number)
                continue
            if number < len(CHAIN_CLOCKS) and chain["clock"] != CHAIN_CLOCKS[number]:
                faults.append("chain %d is on %s, not %s" % (number, chain["clock"], CHAIN_CLOCKS[number]))
            wanted = "scan_in[%d]" % number
            for name in flops_in_chain:
                if name not in scan_flops:
                    faults.append("chain %d: %s is no scan flop of the layout" % (number, name))
                    break
                seen[name] = seen.get(name, 0) + 1
                source = self.driver(name, "SCD")
                if source != wanted:
                    faults.append("chain %d: %s SCD from %s, not %s" % (number, name, source, wanted))
                    break
                root = self.clock_root(name)
                if root != chain["clock"]:
                    faults.append("chain %d: %s clocked from %s" % (number, name, root))
                    break
                wanted = (name, "Q")
            last = flops_in_chain[-1]
            out_port = "scan_out[%d]" % number
            out_source = self.driver("PIN", out_port)
            if out_source != (last, "Q"):
                faults.append("chain %d: %s driven by %s, not %s/Q" % (number, out_port, out_source, last))
            if CHAIN_NO_END.search(last):
                faults.append("chain %d ends on synchronizer stage %s" % (number, last))
        twice = [name for name, count in seen.items() if count > 1]
        missing = sorted(scan_flops - set(seen))
        lengths = [len(chain["flops"]) for chain in self.chains]
        core_lengths = lengths[:CHAIN_COUNT - 1]
        balanced = bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 1
        good = len(self.chains) == CHAIN_COUNT and not faults and not twice and not missing and balanced
        detail = "%d chains of %s flops" % (len(self.chains), "/".join(str(length) for length in lengths))
        if missing:
            faults.append("%d scan flops in no chain, such as %s" % (len(missing), missing[0]))
        if twice:
            faults.append("%d flops in two chains" % len(twice))
        if not balanced:
            faults.append("clk chains unbalanced")
        self.report("scan chains", good, detail + (("; " + "; ".join(faults[:6])) if faults else ""))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/pnr/3_place.def"))
    parser.add_argument("--chains", default=None, help="chain list, default beside the DEF")
    parser.add_argument("--settings", action="append", default=None,
                        help="flow settings, given once per file; a later file overrides an earlier one")
    parser.add_argument("--routed", action="store_true", help="a routed layout: utilization is shown, not judged")
    parser.add_argument("--pins", default=None, help="abstract whose signal pins the layout must repeat exactly")
    parser.add_argument("--pin-order", default=None,
                        help="abstract whose signal pins the layout must repeat by edge, layer, size and order, on the tracks")
    args = parser.parse_args()
    settings_paths = args.settings or [os.path.join(root, "flow/settings.tcl")]
    chains_path = args.chains or os.path.join(os.path.dirname(args.def_path), "scan_chains.txt")
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")] + [os.path.join(sram, master + ".lef") for master in SRAM_MASTERS]
        liberty = os.path.join(platform, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
        settings = read_settings(settings_paths)
        library = Library(lefs, liberty)
        layout = Layout(args.def_path)
        chains = read_chains(chains_path)
        unknown = sorted({value[0] for value in layout.components.values()} - set(library.size))
        if unknown:
            raise CheckError("masters without LEF: %s" % ", ".join(unknown[:5]))
        checker = Checker(layout, library, settings, chains)
        macros = checker.macros()
        keepout = checker.keepout()
        checker.check_outline()
        checker.check_utilization(keepout, args.routed)
        checker.check_keepout(keepout, macros)
        checker.check_macros(macros)
        checker.check_pins(macros)
        if args.pins:
            checker.check_reference_pins(args.pins)
        if args.pin_order:
            checker.check_pin_order(args.pin_order, macros)
        checker.check_drain_band(macros)
        checker.check_layers()
        checker.check_scan()
    except (CheckError, KeyError, OSError, ValueError, IndexError) as error:
        print("MISS the check could not run: %s: %s" % (type(error).__name__, error))
        return 1
    met = sum(checker.results)
    print("Floorplan check of %s: %d of %d items met" % (args.def_path, met, len(checker.results)))
    return 0 if met == len(checker.results) else 1


if __name__ == "__main__":
    sys.exit(main())
