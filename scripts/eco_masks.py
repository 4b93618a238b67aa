#!/usr/bin/env python3
"""Masks that a metal-only change touches, from the DEF before and after it.

Wires and vias of every net are compared shape by shape on each layer, and the
components (cells, their masters, places and orientations) must be equal. The
check fails when a component differs or a held layer changes.
"""

import argparse
import collections
import re
import sys


def read_def(path):
    components = {}
    shapes = collections.defaultdict(collections.Counter)
    nets = collections.defaultdict(set)
    via_cuts = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'VIAS') and section is None:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ';':
            continue
        if section == 'COMPONENTS':
            components[statement[1]] = ' '.join(statement[2:])
        elif section == 'VIAS':
            text = ' '.join(statement)
            layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
            if layers:
                via_cuts[statement[1]] = layers.group(2)
        else:
            read_routes(statement, shapes, nets, section)
        statement = []
    return components, shapes, nets, via_cuts


def read_routes(words, shapes, nets, section):
    name = words[1]
    index = 2
    while index < len(words):
        if words[index] in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD') and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            if index < len(words) and re.fullmatch(r'\d+', words[index]):
                index += 1
            points = []
            tail = []
            last = (None, None)
            while index < len(words) and words[index] not in ('NEW', '+', ';'):
                if words[index] == '(':
                    close = words.index(')', index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == '*' else values[0]
                    y = last[1] if values[1] == '*' else values[1]
                    last = (x, y)
                    points.append((x, y) + tuple(values[2:]))
                    index = close + 1
                else:
                    tail.append(words[index])
                    index += 1
            shape = (name, layer, tuple(points), tuple(tail))
            shapes[layer][shape] += 1
            nets[layer].add(name)
            for via in tail:
                if not re.fullmatch(r'[A-Z]+', via) and not via.startswith('MASK'):
                    shapes['via:' + via][(name, points[-1] if points else None)] += 1
                    nets['via:' + via].add(name)
        else:
            index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--held', nargs='*', default=['TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2'])
    parser.add_argument('--touched', help='nets that the change reconnected, one a line; any other net with changed wiring fails')
    args = parser.parse_args()

    before_components, before_shapes, _, before_vias = read_def(args.before)
    after_components, after_shapes, _, after_vias = read_def(args.after)
    status = 0

    added = sorted(set(after_components) - set(before_components))
    removed = sorted(set(before_components) - set(after_components))
    changed = sorted(name for name in set(before_components) & set(after_components)
                     if before_components[name] != after_components[name])
    print(f'components: {len(after_components)} after, {len(added)} added, {len(removed)} removed, {len(changed)} changed')
    for name in (added + removed + changed)[:10]:
        print(f'  component {name}: {before_components.get(name)} -> {after_components.get(name)}')
    if added or removed or changed:
        print('FAIL the base layers changed')
        status = 1

    via_cuts = dict(before_vias)
    via_cuts.update(after_vias)

    def mask_of(key):
        if not key.startswith('via:'):
            return key
        via = key[4:]
        if via in via_cuts:
            return via_cuts[via]
        match = re.match(r'(Via\d|TopVia\d)', via, re.I)
        return match.group(1) if match else key

    per_mask = collections.defaultdict(lambda: [0, 0, set()])
    for key in set(before_shapes) | set(after_shapes):
        old = before_shapes.get(key, collections.Counter())
        new = after_shapes.get(key, collections.Counter())
        gone = old - new
        came = new - old
        if not gone and not came:
            continue
        entry = per_mask[mask_of(key)]
        entry[0] += sum(gone.values())
        entry[1] += sum(came.values())
        entry[2].update(shape[0] for shape in list(gone) + list(came))

    print(f'{"mask":<12}{"shapes removed":>16}{"shapes added":>14}{"nets":>8}')
    for mask in sorted(per_mask):
        removed_count, added_count, names = per_mask[mask]
        print(f'{mask:<12}{removed_count:>16}{added_count:>14}{len(names):>8}')
    touched = sorted(per_mask)
    print('masks changed: ' + (' '.join(touched) if touched else 'none'))
    every_net = set()
    for entry in per_mask.values():
        every_net |= entry[2]
    print(f'nets with changed wiring: {len(every_net)}')
    if args.touched:
        touched = {line.strip().replace('\\', '') for line in open(args.touched) if line.strip()}
        others = sorted(name for name in every_net if name.replace('\\', '') not in touched)
        print(f'nets rewired outside the {len(touched)} reconnected: {len(others)}' + (' (' + ', '.join(others[:8]) + ')' if others else ''))
        if others:
            print('FAIL the router rewired nets that the change did not reconnect')
            status = 1
    held = [mask for mask in touched if mask in args.held]
    if held:
        print('FAIL held layers changed: ' + ' '.join(held))
        status = 1
    if status == 0:
        print('PASS only metal and via masks changed, none of ' + ' '.join(args.held))
    return status


if __name__ == '__main__':
    sys.exit(main())
