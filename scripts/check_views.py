#!/usr/bin/env python3
"""Reads the hand-off views back and holds them to the signed layout, the RTL and the floorplan."""

import argparse
import itertools
import os
import re
import sys

DESIGN = "frame_store"
# Nominal voltage and temperatures of each corner's libraries: the SRAMs' fast
# views are characterized at -55 C, the cells' at -40 C.
CORNERS = {"slow": (1.08, (125.0,)), "fast": (1.32, (-40.0, -55.0))}
MODES = ["func", "shift", "capture"]
VIEW_FILES = (["%s.gds", "%s.lef", "%s.v", "%s_scan.txt"]
              + ["%%s_%s.lib" % corner for corner in CORNERS]
              + ["%%s_%s.spef" % corner for corner in CORNERS]
              + ["%%s_%s.sdc" % mode for mode in MODES])
CLOCK_PIN_SPREAD = 0.05           # share of the die width around the middle
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal2"
CHAIN_COUNT = 9

# Clock of each port's arcs and checks, first match wins
PORT_CLOCKS = [
    (r"scan_(in|out)\[8\]$", "pclk"),
    (r"(scan_|pix_|drn_|rst_n$)", "clk"),
    (r"(apb_|presetn$)", "pclk"),
]


class CheckError(Exception):
    pass


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError("%s is missing or empty" % path)
    with open(path) as handle:
        return handle.read()


def covered(box, rectangles):
    """True where the union of the rectangles covers the box."""
    cuts = sorted({box[0], box[2]} | {x for r in rectangles for x in (r[0], r[2]) if box[0] < x < box[2]})
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2.0
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= middle <= r[2])
        reach = box[1]
        for low, high in spans:
            if low > reach + 1e-6:
                break
            reach = max(reach, high)
        if reach < box[3] - 1e-6:
            return False
    return True


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def rtl_ports(path):
    """Port bits of the top module with their directions."""
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+logic\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?)\s*[,)]?\s*$",
                                               read(path), re.M):
        for name in [name.strip() for name in names.split(",") if name.strip()]:
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise CheckError("no ports in %s" % path)
    return ports


def tech_layers(path):
    """Routing and cut layers in order, each cut with the layer below it."""
    layers = []
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n(?:(?!END).*\n)*?\s*TYPE\s+(\w+)\s*;", read(path), re.M):
        layers.append((name, kind))
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cuts = [name for index, (name, kind) in enumerate(layers)
            if kind == "CUT" and index > 0 and layers[index - 1][1] == "ROUTING"]
    if not routing:
        raise CheckError("no routing layers in %s" % path)
    return routing, cuts


class Abstract:
    def __init__(self, path):
        text = read(path)
        macro = re.search(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if not macro:
            raise CheckError("%s holds no macro" % path)
        self.name = macro.group(1)
        body = macro.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
        if not size:
            raise CheckError("%s has no SIZE" % path)
        self.size = (float(size.group(1)), float(size.group(2)))
        self.origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        self.pins = {}
        for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin)
            use = re.search(r"USE\s+(\w+)", pin)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": self.shapes("\n".join(re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin, re.M | re.S))),
            }
        obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        self.obstructions = self.shapes(obstructions.group(1)) if obstructions else {}

    @staticmethod
    def shapes(text):
        found = {}
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                found.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            else:
                raise CheckError("unread line in the abstract: %s" % line.strip())
        return found


class Layout:
    """Die, pins and blockages of the signed DEF."""

    def __init__(self, path):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise CheckError("%s has no units or die area" % path)
        scale = float(units.group(1))
        self.die = [int(value) / scale for value in die.groups()]
        self.pins = {}
        pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
        if not pins:
            raise CheckError("%s has no PINS" % path)
        for statement in re.split(r";\s*\n", pins.group(1)):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = tokens[1].replace("\\", "")
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            port = []
            for index, token in enumerate(tokens):
                if token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                elif token == "PORT":
                    port = []
                elif token == "LAYER":
                    numbers = [int(value) for value in tokens[index + 2:index + 10] if re.match(r"-?\d+$", value)]
                    port.append((tokens[index + 1], numbers[:4]))
                elif token in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    if orient != "N":
                        raise CheckError("pin %s is placed %s, which this check does not turn" % (name, orient))
                    for layer, (x0, y0, x1, y1) in port:
                        pin["shapes"].setdefault(layer, []).append(((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))
            self.pins[name] = pin
        self.placement_blockages = []
        self.layer_blockages = {}
        blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
        for statement in re.split(r";\s*\n", blockages.group(1) if blockages else ""):
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            if "RECT" not in statement or len(numbers) < 4:
                continue
            box = tuple(numbers[:4])
            layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
            if layer:
                self.layer_blockages.setdefault(layer.group(1), []).append(box)
            elif re.search(r"-\s+PLACEMENT", statement) and "SOFT" not in statement and "PARTIAL" not in statement:
                self.placement_blockages.append(box)


def liberty_pins(path):
    """Pins of the library's one cell with the kinds and clocks of their timing groups."""
    text = read(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if cells != [DESIGN]:
        raise CheckError("%s holds the cells %s, not %s alone" % (path, cells, DESIGN))
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(-?[\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    pins = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            current = match.group(1)
            pins.setdefault(current, {"direction": None, "clock": False, "related": set()})
            continue
        if re.match(r"\s*(bus|bundle)\s*\(", line):
            current = None
        if current is None:
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            pins[current]["direction"] = match.group(1).upper()
        if re.match(r"\s*clock\s*:\s*true", line):
            pins[current]["clock"] = True
        match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)", line)
        if match:
            pins[current]["related"].update(match.group(1).split())
    if not pins:
        raise CheckError("%s has no pins" % path)
    return pins, (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)


def netlist_facts(path):
    """Instance names and the input ports that something reads."""
    text = read(path)
    body = text.split(";", 1)[-1]
    instances = set()
    for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        instances.add(name.lstrip("\\"))
    used = set()
    for expression in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body):
        used.add(expression.replace(" ", ""))
    for expression in re.findall(r"^\s*assign\s+[^=]+=\s*([^;]+);", body, re.M):
        used.add(expression.strip().replace(" ", ""))
    if not instances:
        raise CheckError("no instances in %s" % path)
    return instances, used


def case_analysis_ports(path):
    return set(re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+?)\}?\]", read(path), re.M))


class Checker:
    def __init__(self):
        self.results = []

    def report(self, item, good, detail):
        self.results.append(good)
        print("%-4s %-24s %s" % ("ok" if good else "MISS", item, detail))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(root, "build/views"))
    parser.add_argument("--lef", default=None, help="abstract to check in place of the one among the views")
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/pnr/7_eco.def"))
    parser.add_argument("--rtl", default=os.path.join(root, "rtl/frame_store.sv"))
    parser.add_argument("--timer", nargs="*", default=[], help="reports of scripts/check_views.tcl, one a corner")
    parser.add_argument("--same-abstract", default=None, help="abstract of an earlier release that this one must equal")
    args = parser.parse_args()
    checker = Checker()
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
        routing, cuts = tech_layers(os.path.join(platform, "lef/sg13g2_tech.lef"))
        view = lambda pattern: os.path.join(args.views, pattern % DESIGN)

        # Files
        missing = [pattern % DESIGN for pattern in VIEW_FILES
                   if not os.path.isfile(view(pattern)) or os.path.getsize(view(pattern)) == 0]
        checker.report("files", not missing, "%d views%s" % (len(VIEW_FILES), ", missing " + ", ".join(missing) if missing else ""))
        ports = rtl_ports(args.rtl)
        layout = Layout(args.def_path)
        abstract = Abstract(args.lef or view("%s.lef"))
        instances, used = netlist_facts(view("%s.v"))

        # Outline
        die = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
        good = (abstract.name == DESIGN and all(abs(a - b) < 1e-3 for a, b in zip(abstract.size, die))
                and abstract.origin == (0.0, 0.0) and layout.die[:2] == [0.0, 0.0])
        checker.report("outline", good, "abstract %s %.2f x %.2f um, signed layout %.2f x %.2f um"
                       % (abstract.name, abstract.size[0], abstract.size[1], die[0], die[1]))

        # Pins against the RTL and the signed layout
        signals = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        faults = ["%s missing" % name for name in sorted(set(ports) - set(signals))]
        faults += ["%s not in the RTL" % name for name in sorted(set(signals) - set(ports))]
        faults += ["%s is %s" % (name, signals[name]["direction"]) for name in sorted(set(ports) & set(signals))
                   if signals[name]["direction"] != ports[name]]
        faults += ["%s placed apart from the signed layout" % name for name in sorted(signals)
                   if name not in layout.pins or sorted(signals[name]["shapes"].items()) != sorted(
                       (layer, [tuple(round(v, 3) for v in box) for box in boxes])
                       for layer, boxes in layout.pins[name]["shapes"].items())]
        shapes = [(name, layer, box) for name, pin in signals.items() for layer, boxes in pin["shapes"].items() for box in boxes]
        faults += ["%s and %s overlap on %s" % (a[0], b[0], a[1]) for a, b in itertools.combinations(shapes, 2)
                   if a[1] == b[1] and overlaps(a[2], b[2])]
        checker.report("pins", not faults, "%d signal pins for %d RTL port bits%s"
                       % (len(signals), len(ports), "; " + "; ".join(faults[:5]) if faults else ""))

        # Pin sides
        faults = []
        spans = {}
        middle = (layout.die[0] + layout.die[2]) / 2.0
        for name, pin in sorted(signals.items()):
            boxes = [box for boxes in pin["shapes"].values() for box in boxes]
            if not boxes or any(layer not in PIN_LAYERS for layer in pin["shapes"]):
                faults.append("%s on %s" % (name, ", ".join(pin["shapes"]) or "no layer"))
                continue
            x = sum((box[0] + box[2]) / 2.0 for box in boxes) / len(boxes)
            y = sum((box[1] + box[3]) / 2.0 for box in boxes) / len(boxes)
            distances = {"west": x - layout.die[0], "east": layout.die[2] - x,
                         "south": y - layout.die[1], "north": layout.die[3] - y}
            side = min(distances, key=distances.get)
            wanted = "west" if name.startswith("pix_") else "east" if name.startswith("drn_") else "south"
            if side != wanted:
                faults.append("%s on the %s edge" % (name, side))
            if name == "clk" and abs(x - middle) > CLOCK_PIN_SPREAD * (layout.die[2] - layout.die[0]):
                faults.append("clk at x %.1f, off the middle" % x)
            spans.setdefault(wanted, []).append(y if wanted in ("west", "east") else x)
        checker.report("pin sides", not faults, "pix_* west at y %s, drn_* east at y %s, the rest south at x %s%s"
                       % tuple(["%.0f-%.0f" % (min(spans.get(side, [0])), max(spans.get(side, [0])))
                                for side in ("west", "east", "south")] + ["; " + "; ".join(faults[:5]) if faults else ""]))

        # Keep-out
        keepouts = [box for box in layout.placement_blockages
                    if all(box in layout.layer_blockages.get(layer, []) for layer in routing)]
        if len(keepouts) != 1:
            raise CheckError("%d placement blockages of the signed layout are blocked on every routing layer" % len(keepouts))
        keepout = keepouts[0]
        open_layers = [layer for layer in routing + cuts if not covered(keepout, abstract.obstructions.get(layer, []))]
        checker.report("keep-out", not open_layers, "(%.2f %.2f) to (%.2f %.2f) um obstructed on %d of %d routing and via layers%s"
                       % (keepout + (len(routing) + len(cuts) - len(open_layers), len(routing) + len(cuts),
                                     ", open on " + ", ".join(open_layers) if open_layers else "")))

        # Supply pins and the layers closed over the die
        supplies = {name: pin for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
        faults = []
        for name in ("VDD", "VSS"):
            pin = supplies.get(name)
            if not pin or set(pin["shapes"]) != {SUPPLY_LAYER}:
                faults.append("%s not on %s alone" % (name, SUPPLY_LAYER))
            elif sorted(pin["shapes"][SUPPLY_LAYER]) != sorted(
                    tuple(round(v, 3) for v in box) for box in layout.pins.get(name, {"shapes": {}})["shapes"].get(SUPPLY_LAYER, [])):
                faults.append("%s straps differ from the signed layout" % name)
            else:
                blocked = [box for box in pin["shapes"][SUPPLY_LAYER]
                           if any(overlaps(box, other) for other in abstract.obstructions.get(SUPPLY_LAYER, []))]
                if blocked:
                    faults.append("%d %s straps under an obstruction" % (len(blocked), name))
        whole = (0.0, 0.0) + abstract.size
        faults += ["%s open over the die" % layer for layer in routing
                   if layer != SUPPLY_LAYER and not covered(whole, abstract.obstructions.get(layer, []))]
        checker.report("supply pins", not faults, "%s on %s, %s open outside the keep-out; %s closed over the die%s"
                       % (" and ".join("%s %d straps" % (name, len(pin["shapes"].get(SUPPLY_LAYER, [])))
                                       for name, pin in sorted(supplies.items())),
                          SUPPLY_LAYER, SUPPLY_LAYER, "-".join([routing[0], routing[-2]]),
                          "; " + "; ".join(faults[:5]) if faults else ""))

        # Timing views
        unread = {name for name, direction in ports.items() if direction == "INPUT" and name not in used}
        held = case_analysis_ports(view("%s_func.sdc"))
        for corner, (volts, degrees) in CORNERS.items():
            pins, conditions = liberty_pins(view("%%s_%s.lib" % corner))
            faults = []
            exempt = 0
            for name, direction in sorted(ports.items()):
                pin = pins.get(name)
                if pin is None:
                    faults.append("%s missing" % name)
                    continue
                if pin["direction"] != direction:
                    faults.append("%s is %s" % (name, pin["direction"]))
                if name in ("clk", "pclk"):
                    if not pin["clock"]:
                        faults.append("%s is no clock" % name)
                    continue
                clock = next(clock for pattern, clock in PORT_CLOCKS if re.match(pattern, name)) \
                    if any(re.match(pattern, name) for pattern, _ in PORT_CLOCKS) else None
                if clock in pin["related"]:
                    continue
                if name in unread or name in held:
                    exempt += 1
                    continue
                faults.append("%s has no arc or check against %s" % (name, clock))
            if conditions[0] != volts or conditions[1] not in degrees:
                faults.append("library at %s V and %s C" % conditions)
            checker.report("timing view %s" % corner, not faults,
                           "%d ports with an arc or check against their clock, %d unread or held by the func mode "
                           "(%s V, %s C)%s" % (len(ports) - exempt - len(faults), exempt, conditions[0], conditions[1],
                                                   "; " + "; ".join(faults[:5]) if faults else ""))

        # Scan order
        chains = []
        faults = []
        for line in read(view("%s_scan.txt")).splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"chain (\d+) (\w+) (\S+) (\S+) (\d+)$", line)
            if match:
                chains.append([match.groups(), []])
            elif line.startswith("  ") and chains:
                chains[-1][1].append(line.strip())
            else:
                raise CheckError("unread line in the scan order: %s" % line)
        for (number, clock, scan_in, scan_out, length), flops in chains:
            if scan_in not in ports or scan_out not in ports or int(length) != len(flops):
                faults.append("chain %s: ports %s, %s, %d of %s flops" % (number, scan_in, scan_out, len(flops), length))
            faults += ["%s is not in the netlist" % flop for flop in flops if flop not in instances]
        checker.report("scan order", len(chains) == CHAIN_COUNT and not faults, "%d chains of %s flops%s"
                       % (len(chains), "/".join(str(len(flops)) for _, flops in chains), "; " + "; ".join(faults[:5]) if faults else ""))

        # Abstract of the earlier release
        # A metal-only change must leave the abstract as it was. The writer's
        # first line names its version and is not compared.
        if args.same_abstract:
            # A pin's antenna figures follow the wiring inside the block, so a
            # new layout may change them; everything else must stay.
            def shapes(text):
                return [(number, line) for number, line in enumerate(text.splitlines(), 1)
                        if number > 1 and not line.strip().startswith("ANTENNA")]
            ours = shapes(read(args.lef or view("%s.lef")))
            theirs = shapes(read(args.same_abstract))
            differ = [a[0] for a, b in zip(ours, theirs) if a[1] != b[1]]
            good = not differ and len(ours) == len(theirs)
            checker.report("same abstract", good, "%d lines but antenna figures against %s%s" % (len(ours), args.same_abstract,
                           "" if good else ", first difference at line %d" % (differ[0] if differ else min(len(ours), len(theirs)) + 2)))

        # Netlist, parasitics and constraints in the timer
        if len(args.timer) != len(CORNERS):
            raise CheckError("%d timer reports for %d corners" % (len(args.timer), len(CORNERS)))
        for path in args.timer:
            text = read(path)
            if not re.search(r"^Views timer check at the \w+ corner done", text, re.M):
                raise CheckError("the timer check in %s did not finish" % path)
            for line in re.findall(r"^(?:ok|MISS) .*$", text, re.M):
                checker.report(line[4:29].strip(), line.startswith("ok"), line[29:].strip())
    except (CheckError, KeyError, OSError, ValueError, IndexError, StopIteration) as error:
        print("MISS the check could not run: %s: %s" % (type(error).__name__, error))
        return 1
    met = sum(checker.results)
    print("Views check of %s: %d of %d items met" % (args.views, met, len(checker.results)))
    return 0 if met == len(checker.results) else 1


if __name__ == "__main__":
    sys.exit(main())
