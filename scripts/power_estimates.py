#!/usr/bin/env python3
"""Power of a signed layout by scene and library corner, by the timer's measure and with SRAM accesses counted."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_breakdown import SRAM_COUNT, clock_energy, fail, read_access, read_clock_energies, read_duties

ENABLES = ("A_MEN", "A_WEN", "A_REN")


def read_run(path):
    """Figures that scripts/power_corner.tcl printed for one scene at one corner."""
    if not os.path.exists(path):
        fail(f"{path}: no such run")
    run = {"srams": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "POWER" and len(fields) == 6:
            run[fields[1]] = dict(zip(("internal", "switching", "leakage", "total"), map(float, fields[2:])))
        elif fields[0] == "SRAM":
            if len(fields) != 8:
                fail(f"{path}: unparsed line {line.strip()}")
            run["srams"][fields[1]] = {"cell": fields[2], "timer_mw": float(fields[3]), "leakage_mw": float(fields[4]),
                                       "nets": dict(zip(ENABLES, fields[5:8]))}
        elif fields[0] == "PINS":
            run["pins"], run["unset"] = int(fields[1]), int(fields[3])
        elif fields[0] == "SAIF":
            run["missing"] = int(fields[4])
    for key in ("all", "sram", "pins"):
        if key not in run:
            fail(f"{path}: no {key} line, the run did not finish")
    if len(run["srams"]) != SRAM_COUNT:
        fail(f"{path}: {len(run['srams'])} SRAMs, expected {SRAM_COUNT}")
    if run["unset"] or run.get("missing"):
        fail(f"{path}: {run['unset']} pins and {run.get('missing', 0)} nets without activity")
    return run


def read_saif(path, nets):
    """Duration in ns and the duty of each named net of a SAIF file."""
    wanted = set(nets)
    duties = {}
    duration = None
    pattern = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    for line in open(path):
        match = re.match(r"^\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1)) * 1e-3
            continue
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            if name in wanted:
                low, high = int(match.group(2)), int(match.group(3))
                duties[name] = high / (low + high)
    if duration is None:
        fail(f"{path}: no DURATION")
    missing = wanted - set(duties)
    if missing:
        fail(f"{path}: no activity of {sorted(missing)}")
    return duration, duties


def scene_figures(name, corner, sram_corner, run, access_path, activity_path, report, liberty_dir):
    """Sign-off's measure of the run and the total with the SRAM access term counted."""
    period_ns = report["period_ns"]
    access = read_access(access_path)
    if activity_path.endswith(".saif"):
        nets = [net for sram in run["srams"].values() for net in sram["nets"].values()]
        duration_ns, net_duties = read_saif(activity_path, nets)
        duties = {(instance, pin): net_duties[net] for instance, sram in run["srams"].items()
                  for pin, net in sram["nets"].items()}
    else:
        duration_ns = report["workload_ns"]
        duties = read_duties(activity_path, list(run["srams"]))
    cycles = round(duration_ns / period_ns)

    srams = []
    for instance, sram in sorted(run["srams"].items()):
        if instance not in access:
            fail(f"{name}: {instance} not counted")
        count = access[instance]
        if abs(count["time_ns"] - duration_ns) > period_ns:
            fail(f"{name}: counted over {count['time_ns']} ns, the activity covers {duration_ns} ns; "
                 "the counts are not of the same run")
        counted_men = (count["writes"] + count["reads"]) / cycles
        men, wen, ren = (duties[(instance, pin)] for pin in ENABLES)
        if abs(counted_men - men) > 0.01 * max(men, 0.01):
            fail(f"{name}: {instance} enabled in {counted_men:.5f} of the counted cycles and in {men:.5f} "
                 "of the activity; the counts are not of the same run")

        liberty = os.path.join(liberty_dir, f"{sram['cell']}_{sram_corner}.lib")
        if not os.path.exists(liberty):
            fail(f"{name}: no Liberty {liberty} for {instance}")
        table = read_clock_energies(liberty)
        counted_pj = (count["writes"] * clock_energy(table, 1, 1, 0) + count["reads"] * clock_energy(table, 1, 0, 1)
                      + count["idle_write_high"] * clock_energy(table, 0, 1, 0))
        independent_pj = 0.0
        for m in (0, 1):
            for w in (0, 1):
                for r in (0, 1):
                    probability = (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
                    independent_pj += probability * cycles * clock_energy(table, m, w, r)
        srams.append({"instance": instance, "writes": count["writes"], "reads": count["reads"],
                      "timer_mw": sram["timer_mw"], "access_mw": independent_pj / duration_ns,
                      "counted_mw": counted_pj / duration_ns})

    access_mw = sum(sram["access_mw"] for sram in srams)
    counted_mw = sum(sram["counted_mw"] for sram in srams)
    total = run["all"]["total"]
    return {"scene": name, "corner": corner, "sram_corner": sram_corner, "cycles": cycles,
            "duration_ns": duration_ns, "signoff_mw": total, "leakage_mw": run["all"]["leakage"],
            "sram_leakage_mw": run["sram"]["leakage"], "sram_timer_mw": run["sram"]["total"],
            "sram_access_mw": access_mw, "sram_counted_mw": counted_mw,
            "counted_mw": total - access_mw + counted_mw, "srams": srams}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json of the layout")
    parser.add_argument("--runs", required=True, help="folder of the runs, SCENE/power_CORNER.log")
    parser.add_argument("--liberty-dir", required=True, help="folder of the SRAM Liberty files")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "SRAM_CORNER"),
                        help="cell library corner and the SRAM views used with it")
    parser.add_argument("--scene", nargs=3, action="append", default=[], metavar=("NAME", "ACCESS", "ACTIVITY"),
                        help="counting run log and activity (SAIF, or sign-off's activity script) of a scene")
    parser.add_argument("--difference", nargs=3, action="append", default=[], metavar=("NAME", "SCENE", "BASELINE"),
                        help="a row for the part of a scene's run that its baseline's shorter run does not hold")
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "ACCESS", "ACTIVITY"),
                        help="a scene run at the first corner alone, whose measure must equal sign-off's")
    parser.add_argument("--reference-percent", type=float, default=1.0)
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    if not args.scene and not args.reference:
        fail("no scene given")

    report = json.load(open(args.report)).get("figures", {})
    for key in ("power_mw", "workload_ns", "period_ns"):
        if key not in report:
            fail(f"{args.report}: no figure {key}")

    rows = []
    for name, access_path, activity_path in args.scene:
        for corner, sram_corner in args.corner:
            run = read_run(os.path.join(args.runs, name, f"power_{corner}.log"))
            rows.append(scene_figures(name, corner, sram_corner, run, access_path, activity_path, report,
                                      args.liberty_dir))

    # Energy of the longer run less that of the shorter, over the cycles between them
    for name, scene, baseline in args.difference:
        for corner, _ in args.corner:
            whole = next((row for row in rows if row["scene"] == scene and row["corner"] == corner), None)
            start = next((row for row in rows if row["scene"] == baseline and row["corner"] == corner), None)
            if whole is None or start is None or whole["duration_ns"] <= start["duration_ns"]:
                fail(f"{name}: no longer run of {scene} than of {baseline} at {corner}")
            duration_ns = whole["duration_ns"] - start["duration_ns"]
            row = {"scene": name, "corner": corner, "sram_corner": whole["sram_corner"],
                   "cycles": whole["cycles"] - start["cycles"], "duration_ns": duration_ns}
            for key in ("signoff_mw", "leakage_mw", "sram_leakage_mw", "sram_timer_mw", "sram_access_mw",
                        "sram_counted_mw", "counted_mw"):
                row[key] = (whole[key] * whole["duration_ns"] - start[key] * start["duration_ns"]) / duration_ns
            rows.append(row)

    reference = None
    if args.reference:
        name, access_path, activity_path = args.reference
        corner, sram_corner = args.corner[0]
        run = read_run(os.path.join(args.runs, name, f"power_{corner}.log"))
        reference = scene_figures(name, corner, sram_corner, run, access_path, activity_path, report, args.liberty_dir)

    print(f"{'scene':16s} {'corner':16s} {'cycles':>7s} {'sign-off':>9s} {'leakage':>8s} {'SRAM timer':>11s} "
          f"{'access':>7s} {'counted':>8s} {'counted total':>14s} {'pJ a cycle':>11s}")
    for row in rows + ([reference] if reference else []):
        print(f"{row['scene']:16s} {row['corner']:16s} {row['cycles']:7d} {row['signoff_mw']:9.3f} "
              f"{row['leakage_mw']:8.4f} {row['sram_timer_mw']:11.3f} {row['sram_access_mw']:7.3f} "
              f"{row['sram_counted_mw']:8.3f} {row['counted_mw']:14.3f} {row['counted_mw'] * report['period_ns']:11.1f}")
    print("(mW; sign-off is the timer's measure, counted total puts the SRAM accesses counted in the simulator"
          " at the corner's Liberty energies in place of the timer's access term)")

    if args.json:
        json.dump({"rows": rows, "reference": reference}, open(args.json, "w"), indent=1)

    if reference:
        difference = 100 * abs(reference["signoff_mw"] - report["power_mw"]) / report["power_mw"]
        if difference > args.reference_percent:
            fail(f"{reference['scene']} at {reference['corner']} reads {reference['signoff_mw']:.3f} mW, sign-off "
                 f"reports {report['power_mw']:.3f} mW, {difference:.2f}% apart")
        print(f"PASS {reference['scene']} at {reference['corner']} reads {reference['signoff_mw']:.3f} mW, "
              f"sign-off reports {report['power_mw']:.3f} mW, {difference:.2f}% apart")


if __name__ == "__main__":
    main()
