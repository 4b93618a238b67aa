#!/usr/bin/env python3
"""Power breakdown of a signed layout in the workload, by part of the design."""

import argparse
import collections
import json
import re
import sys

UNITS = [
    ("u_pix_ingress", "ingress"),
    ("u_quad_accum", "quadrant sums"),
    ("u_bg_update", "background update"),
    ("u_block_coder", "coder"),
    ("u_slot_packer", "packer"),
    ("u_slot_alloc", "allocator"),
    ("u_drain", "drain"),
    ("u_strip_buffer", "strip buffer control"),
    ("u_burst_store", "burst store control"),
    ("u_apb_bridge", "bridge and registers"),
    ("u_csr", "bridge and registers"),
    ("u_core_reset_sync", "bridge and registers"),
    ("u_apb_reset_sync", "bridge and registers"),
]
PORT_UNITS = [("pix_", "ingress"), ("drn_", "drain"), ("apb_", "bridge and registers"), ("scan_", "scan ports")]
CLOCK_PORTS = ("clk", "pclk")
SRAM_COUNT = 8


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + "."):
            return unit
    return None


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"] or "clock_internal_w" not in header:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line.strip()}")
            row = dict(zip(header, fields))
            for key in ("internal_w", "switching_w", "leakage_w"):
                row[key] = float(row[key])
            row["total_w"] = float(row["total_w"])
            row["clock_w"] = None if row["clock_total_w"] == "-" else float(row["clock_total_w"])
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_connections(path):
    drivers = {}
    loads = collections.defaultdict(list)
    pins = collections.defaultdict(dict)
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["instance", "pin", "direction", "net"]:
            fail(f"{path}: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line.strip()}")
            instance, pin, direction, net = fields
            if instance == "PORT":
                # A port drives its net when it is an input of the block
                if direction == "input":
                    drivers[net] = ("PORT", pin)
                else:
                    loads[net].append(("PORT", pin))
                continue
            pins[instance][pin] = net
            if direction == "output":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return drivers, loads, pins


def read_access(path):
    counts = {}
    pattern = re.compile(r"^SRAM_ACCESS \S*?dut\.(\S+)\.u_access_count writes (\d+) reads (\d+) "
                         r"idle_write_high (\d+) idle (\d+) time_ns ([0-9.]+)$")
    with open(path) as log:
        lines = log.read().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"{path}: the counting run did not pass")
    for line in lines:
        if line.startswith("SRAM_ACCESS"):
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unparsed line {line}")
            wrapper = match.group(1)
            counts[wrapper + ".u_macro"] = {
                "writes": int(match.group(2)), "reads": int(match.group(3)),
                "idle_write_high": int(match.group(4)), "idle": int(match.group(5)),
                "time_ns": float(match.group(6))}
    if len(counts) != SRAM_COUNT:
        fail(f"{path}: {len(counts)} SRAMs counted, expected {SRAM_COUNT}")
    return counts


def sram_size(name):
    """Words and bits of an SRAM master or its Liberty file, such as 1024x64."""
    match = re.search(r"RM_IHPSG13_1P_(\d+x\d+)_", name)
    return match.group(1) if match else None


def read_clock_energies(path):
    """Energy in pJ of one rising A_CLK edge under each when-condition of the macro's Liberty."""
    text = open(path).read()
    start = text.find("pin(A_CLK)")
    end = text.find("bus(", start)
    if start < 0 or end < 0:
        fail(f"{path}: no A_CLK pin")
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([0-9.]+)\);', text[start:end]):
        key = tuple(sorted(term.strip() for term in when.split("&")))
        energies[key] = float(value)
    if len(energies) != 8:
        fail(f"{path}: {len(energies)} A_CLK conditions read, expected 8")
    return energies


def clock_energy(energies, men, wen, ren):
    key = tuple(sorted([("" if men else "!") + "A_MEN", ("" if wen else "!") + "A_WEN", ("" if ren else "!") + "A_REN"]))
    return energies[key]


def read_duties(path, macros):
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\.(A_MEN|A_WEN|A_REN)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for line in activity:
            if ".u_macro.A_" not in line:
                continue
            match = pattern.match(line.strip())
            if match and match.group(1) in macros:
                duties[(match.group(1), match.group(2))] = float(match.group(4))
    if len(duties) != 3 * len(macros):
        fail(f"{path}: {len(duties)} macro enable duties read, expected {3 * len(macros)}")
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--access", required=True, help="log of the counting run of the workload")
    parser.add_argument("--report", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--activity", required=True, help="sign-off's activity of the same run")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--counted-limit-mw", type=float,
                        help="fail when the total with SRAM accesses counted is above this")
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "period_ns", "leakage_power_mw"):
        if key not in figures:
            fail(f"{args.report}: no figure {key}")
    signoff_mw = figures["power_mw"]
    workload_ns = figures["workload_ns"]
    period_ns = figures["period_ns"]

    rows = read_instances(args.instances)
    drivers, loads, pins = read_connections(args.connections)
    access = read_access(args.access)
    energies = {}
    for path in args.liberty:
        size = sram_size(path)
        if size is None:
            fail(f"{path}: no SRAM size in the name")
        energies[size] = read_clock_energies(path)

    total_w = sum(row["total_w"] for row in rows.values())
    leakage_w = sum(row["leakage_w"] for row in rows.values())

    # Clock nets: from the clock ports through buffers, inverters and clock gates
    clock_nets = set()
    clock_drivers = set()
    frontier = [net for net in CLOCK_PORTS]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PORT":
                continue
            cell = rows[instance]["cell"]
            if re.match(r"sg13g2_(buf|inv)_", cell) and pin == "A":
                output = pins[instance].get("X") or pins[instance].get("Y")
                clock_drivers.add(instance)
                frontier.append(output)
            elif "lgcp" in cell and pin == "CLK":
                clock_drivers.add(instance)
                frontier.append(pins[instance]["GCLK"])

    # Tree buffers that reach SRAM clock pins alone
    sink_memo = {}

    def sink_kinds(instance):
        if instance in sink_memo:
            return sink_memo[instance]
        sink_memo[instance] = set()
        kinds = set()
        output = pins[instance].get("X") or pins[instance].get("Y") or pins[instance].get("GCLK")
        for load, pin in loads.get(output, []):
            if load == "PORT":
                kinds.add("port")
            elif load in clock_drivers:
                kinds |= sink_kinds(load)
            elif rows[load]["cell"].startswith("RM_IHPSG13"):
                kinds.add("sram")
            elif pin == "A" and rows[load]["cell"].startswith("sg13g2_antenna"):
                continue
            else:
                kinds.add("register")
        sink_memo[instance] = kinds
        return kinds

    # Data cells: unit by the registers, macros and ports that each one feeds
    unit_memo = {}

    def endpoint_unit(instance, pin):
        if instance == "PORT":
            for prefix, unit in PORT_UNITS:
                if pin.startswith(prefix):
                    return unit
            return "ports"
        return unit_of(instance) or ("spares" if instance.startswith("spare_") else "top")

    def units_fed(instance):
        if instance in unit_memo:
            return unit_memo[instance]
        unit_memo[instance] = collections.Counter()
        fed = collections.Counter()
        for pin, net in pins[instance].items():
            if drivers.get(net) != (instance, pin):
                continue
            for load, load_pin in loads.get(net, []):
                if load != "PORT" and kind_of(load) in ("logic", "repair", "hold"):
                    fed.update(units_fed(load))
                elif load != "PORT" and rows[load]["cell"].startswith("sg13g2_antenna"):
                    continue
                else:
                    fed[endpoint_unit(load, load_pin)] += 1
        unit_memo[instance] = fed
        return fed

    def kind_of(instance):
        row = rows[instance]
        cell = row["cell"]
        if cell.startswith("RM_IHPSG13"):
            return "sram"
        if re.search(r"fill|antenna|decap", cell):
            return "physical"
        if "tie" in cell:
            return "tie"
        if instance.startswith("spare_"):
            return "spare"
        if "dfrbp" in cell:
            return "register"
        if "lgcp" in cell:
            return "clock gate"
        if instance in clock_drivers:
            return "clock buffer"
        if instance.startswith("hold"):
            return "hold"
        if re.match(r"(rebuffer|load_slew|fanout|max_cap|wire|remap|split|port_buffer)", instance):
            return "repair"
        return "logic"

    lines = collections.OrderedDict()

    def add(key, watts, count=1):
        entry = lines.setdefault(key, [0.0, 0])
        entry[0] += watts
        entry[1] += count

    units = collections.defaultdict(lambda: collections.Counter())
    sram_rows = {}
    for instance, row in rows.items():
        kind = kind_of(instance)
        watts = row["total_w"]
        if kind == "sram":
            sram_rows[instance] = row
            add(("sram", instance), watts)
        elif kind == "clock buffer":
            add(("clock", "SRAM clock branch" if sink_kinds(instance) == {"sram"} else "tree buffers and wires"), watts)
        elif kind == "clock gate":
            add(("clock", "clock gates and their gated nets"), watts)
        elif kind == "register":
            if row["clock_w"] is None:
                fail(f"{instance}: register without its clock-side figure")
            add(("clock", "register clock pins"), row["clock_w"])
            add(("registers", "data side"), watts - row["clock_w"])
            unit = unit_of(instance) or "top"
            units[unit]["registers"] += 1
            units[unit]["register data"] += watts - row["clock_w"]
            units[unit]["register clock"] += row["clock_w"]
        elif kind in ("logic", "repair"):
            fed = units_fed(instance)
            shares = sum(fed.values())
            if not shares:
                add(("other", "logic that feeds nothing"), watts)
                continue
            for unit, count in fed.items():
                units[unit]["logic"] += watts * count / shares
                units[unit]["logic cells"] += count / shares
            add(("logic", "repair buffers" if kind == "repair" else "logic cells"), watts)
        elif kind == "hold":
            add(("other", "hold buffers"), watts)
        elif kind == "spare":
            add(("other", "spare cells"), watts)
        else:
            add(("other", kind + " cells"), watts)

    # SRAMs counted against the timer
    workload_s = workload_ns * 1e-9
    srams = []
    if len(sram_rows) != SRAM_COUNT:
        fail(f"{args.instances}: {len(sram_rows)} SRAMs, expected {SRAM_COUNT}")
    duties = read_duties(args.activity, list(sram_rows))
    cycles = round(workload_ns / period_ns)
    for instance in sorted(sram_rows):
        if instance not in access:
            fail(f"{instance}: not counted")
        count = access[instance]
        if abs(count["time_ns"] - workload_ns) > period_ns:
            fail(f"{instance}: counted over {count['time_ns']} ns, sign-off's workload is {workload_ns} ns")
        size = sram_size(sram_rows[instance]["cell"])
        if size not in energies:
            fail(f"{instance}: no Liberty given for {sram_rows[instance]['cell']}")
        table = energies[size]
        counted_j = 1e-12 * (count["writes"] * clock_energy(table, 1, 1, 0) + count["reads"] * clock_energy(table, 1, 0, 1)
                             + count["idle_write_high"] * clock_energy(table, 0, 1, 0))
        men, wen, ren = (duties[(instance, pin)] for pin in ("A_MEN", "A_WEN", "A_REN"))
        counted_men = (count["writes"] + count["reads"]) / cycles
        if abs(counted_men - men) > 0.01 * max(men, 0.01):
            fail(f"{instance}: enabled in {counted_men:.5f} of the counted cycles, in {men:.5f} of sign-off's run; "
                 "the counts are not of the design that sign-off measured")
        independent_j = 0.0
        for m in (0, 1):
            for w in (0, 1):
                for r in (0, 1):
                    probability = (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
                    independent_j += probability * cycles * clock_energy(table, m, w, r) * 1e-12
        srams.append({
            "instance": instance, "cell": sram_rows[instance]["cell"], **{k: count[k] for k in ("writes", "reads", "idle_write_high", "idle")},
            "timer_mw": sram_rows[instance]["total_w"] * 1e3, "counted_mw": counted_j / workload_s * 1e3,
            "independent_mw": independent_j / workload_s * 1e3,
            "write_pj": clock_energy(table, 1, 1, 0), "read_pj": clock_energy(table, 1, 0, 1)})

    # Report
    def mw(watts):
        return watts * 1e3

    print(f"workload {workload_ns:.3f} ns at {period_ns} ns, {cycles} cycles")
    print(f"sign-off power_mw {signoff_mw:.3f}, instance sum {mw(total_w):.3f}, leakage {mw(leakage_w):.4f}")
    difference = abs(mw(total_w) - signoff_mw) / signoff_mw * 100
    print(f"sum against sign-off: {difference:.3f}%")
    if difference > 2.0:
        fail(f"the parts add up to {mw(total_w):.3f} mW, sign-off reports {signoff_mw:.3f} mW")
    print()
    print(f"{'part':52s} {'mW':>8s} {'share':>7s} {'cells':>7s}")
    for (group, name), (watts, count) in lines.items():
        if group == "sram":
            continue
        print(f"{group + ': ' + name:52s} {mw(watts):8.3f} {100 * watts / total_w:6.1f}% {count:7d}")
    sram_w = sum(watts for (group, _), (watts, _) in lines.items() if group == "sram")
    print(f"{'sram: eight macros (timer)':52s} {mw(sram_w):8.3f} {100 * sram_w / total_w:6.1f}% {len(sram_rows):7d}")
    print()
    # The timer's figure of a macro is its clock-edge access term, which the
    # product of independent enable probabilities reproduces, plus the power of
    # its other pins. Counting replaces the access term alone.
    print(f"{'SRAM':36s} {'writes':>7s} {'reads':>6s} {'idle':>6s} {'timer':>7s} {'access':>7s} {'pins':>6s} "
          f"{'counted':>8s} {'with pins':>9s}")
    for sram in srams:
        sram["pins_mw"] = sram["timer_mw"] - sram["independent_mw"]
        print(f"{sram['instance']:36s} {sram['writes']:7d} {sram['reads']:6d} {sram['idle']:6d} "
              f"{sram['timer_mw']:7.3f} {sram['independent_mw']:7.3f} {sram['pins_mw']:6.3f} "
              f"{sram['counted_mw']:8.3f} {sram['counted_mw'] + sram['pins_mw']:9.3f}")
    timer_sram = sum(s["timer_mw"] for s in srams)
    access_sram = sum(s["independent_mw"] for s in srams)
    counted_sram = sum(s["counted_mw"] for s in srams)
    counted_total = signoff_mw - access_sram + counted_sram
    print(f"{'all eight':36s} {'':7s} {'':6s} {'':6s} {timer_sram:7.3f} {access_sram:7.3f} {timer_sram - access_sram:6.3f} "
          f"{counted_sram:8.3f} {counted_sram + timer_sram - access_sram:9.3f}")
    print(f"counted total {counted_total:.3f} mW, {counted_total * period_ns:.1f} pJ a cycle")
    print()
    print(f"{'unit':24s} {'regs':>6s} {'reg clock':>10s} {'reg data':>9s} {'logic':>8s} {'cells':>7s}")
    for unit in sorted(units, key=lambda u: -sum(units[u][k] for k in ("register clock", "register data", "logic"))):
        figures_unit = units[unit]
        print(f"{unit:24s} {int(figures_unit['registers']):6d} {mw(figures_unit['register clock']):10.3f} "
              f"{mw(figures_unit['register data']):9.3f} {mw(figures_unit['logic']):8.3f} {figures_unit['logic cells']:7.0f}")

    if args.json:
        json.dump({"signoff_mw": signoff_mw, "sum_mw": mw(total_w), "leakage_mw": mw(leakage_w),
                   "counted_total_mw": counted_total,
                   "parts": {f"{g}: {n}": mw(w) for (g, n), (w, _) in lines.items()},
                   "srams": srams,
                   "units": {u: {k: (mw(v) if k not in ("registers", "logic cells") else v) for k, v in f.items()} for u, f in units.items()}},
                  open(args.json, "w"), indent=1)

    if args.counted_limit_mw is not None:
        print()
        if counted_total > args.counted_limit_mw:
            fail(f"counted total {counted_total:.3f} mW is above the limit of {args.counted_limit_mw:.3f} mW")
        print(f"PASS counted total {counted_total:.3f} mW within the limit of {args.counted_limit_mw:.3f} mW")


if __name__ == "__main__":
    main()
