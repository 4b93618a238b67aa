#!/usr/bin/env python3
"""Check that a bench run of a vector scene took every beat and committed every frame, none dropped.

A scene with the serializer away must also show one absence of its length for each record.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_meta(path):
    meta = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            meta[fields[0]] = int(fields[1], 0)
    keys = ["beats", "frames", "expected_words", "commit_count", "slot_count"]
    if "away_cycles" in meta:
        keys.append("absences")
    for key in keys:
        if key not in meta:
            fail(f"{path}: no {key}")
    return meta


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--meta", required=True, help="the scene's vectors_meta.txt")
    parser.add_argument("logs", nargs="+", help="bench logs of the scene")
    args = parser.parse_args()

    meta = read_meta(args.meta)
    for path in args.logs:
        text = open(path).read()
        if not re.search(r"^BENCH PASS$", text, re.M):
            fail(f"{path}: the bench did not pass")
        loaded = re.findall(r"vectors: (\d+) beats, (\d+) expected words", text)
        outcomes = re.findall(r"vectors: (\d+) frame starts, (\d+) committed, (\d+) overflowed, "
                              r"(\d+) malformed, slots (\d+)", text)
        if len(loaded) != 1 or len(outcomes) != 1:
            fail(f"{path}: {len(loaded)} vector and {len(outcomes)} outcome lines, expected one each")
        beats, words = map(int, loaded[0])
        starts, committed, overflowed, malformed, slots = map(int, outcomes[0])
        if (beats, words) != (meta["beats"], meta["expected_words"]):
            fail(f"{path}: {beats} beats and {words} words, the scene has {meta['beats']} and {meta['expected_words']}")
        if (starts, committed, overflowed, malformed, slots) != (meta["frames"], meta["commit_count"], 0, 0,
                                                                 meta["slot_count"]):
            fail(f"{path}: {starts} frame starts, {committed} committed, {overflowed} overflowed, {malformed} "
                 f"malformed, {slots} slots; the scene has {meta['frames']} frames and {meta['slot_count']} slots, "
                 "every frame committed")
        absences = re.findall(r"^SERIALIZER_AWAY absences (\d+) cycles (\d+)$", text, re.M)
        if "away_cycles" in meta:
            if len(absences) != 1:
                fail(f"{path}: {len(absences)} serializer absence lines, expected one")
            count, cycles = map(int, absences[0])
            if (count, cycles) != (meta["absences"], meta["away_cycles"]):
                fail(f"{path}: the serializer left {count} times for {cycles} cycles; the scene has "
                     f"{meta['absences']} absences of {meta['away_cycles']} cycles")
            print(f"PASS {path}: the serializer left {count} times for {cycles} cycles")
        elif absences:
            fail(f"{path}: the serializer left, and the scene has no absence")
        print(f"PASS {path}: {starts} frames committed, none dropped, {slots} slots")


if __name__ == "__main__":
    main()
