#!/usr/bin/env python3
"""Compare two timing models of the block, pin by pin and arc by arc.

Reads two Liberty files of one cell, written at the same corner, and lists
the pins and arcs that only one of them has, the pin capacitances that
differ, and for every arc that both have the largest change of any table
value. Where the two tables stand on different index points, the second is
interpolated onto the points of the first. The report is what release notes
need to say about a changed model: it judges nothing, but it fails on a file
that it can't read whole (an unknown group, an unparsed line, no cell).
"""
import argparse
import re
import sys

import numpy as np


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(?P<open>\{)|(?P<close>\})|(?P<stmt>[^{};]+?)\s*(?:;|(?=\{)|(?=\})))', re.S)


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return text.replace('\\\n', ' ')


def parse(text):
    """Return the tree of groups: (head, [statements], [children])."""
    root = ('root', [], [])
    stack = [root]
    pending = None
    pos = 0
    text = strip_comments(text)
    end = len(text.rstrip())
    while pos < end:
        match = TOKEN.match(text, pos)
        if not match:
            raise LibertyError(f'unparsed text at offset {pos}: {text[pos:pos + 60]!r}')
        pos = match.end()
        if match.group('open'):
            if pending is None:
                raise LibertyError(f'a group without a head at offset {pos}')
            group = (pending, [], [])
            stack[-1][2].append(group)
            stack.append(group)
            pending = None
        elif match.group('close'):
            if pending is not None:
                stack[-1][1].append(pending)
                pending = None
            if len(stack) == 1:
                raise LibertyError(f'an unmatched brace at offset {pos}')
            stack.pop()
        else:
            if pending is not None:
                stack[-1][1].append(pending)
            pending = match.group('stmt').strip()
            if text[pos - 1] == ';':
                stack[-1][1].append(pending)
                pending = None
    if len(stack) != 1:
        raise LibertyError('the file ends inside a group')
    return root


HEAD = re.compile(r'^(\w+)\s*\((.*)\)$', re.S)
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*)$', re.S)


def head(group):
    match = HEAD.match(group[0])
    if not match:
        raise LibertyError(f'unreadable group head {group[0]!r}')
    return match.group(1), match.group(2).strip().strip('"')


def attributes(group):
    result = {}
    for statement in group[1]:
        match = ATTRIBUTE.match(statement)
        if match:
            result[match.group(1)] = match.group(2).strip().strip('"')
        else:
            kind, args = HEAD.match(statement).groups() if HEAD.match(statement) else (None, None)
            if kind is None:
                raise LibertyError(f'unreadable statement {statement!r}')
            result[kind] = args
    return result


def numbers(args):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', args)]


TABLES = {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint'}
SKIPPED = {'internal_power', 'leakage_power', 'pg_pin', 'type', 'bus_type'}


def read_model(path):
    with open(path) as channel:
        root = parse(channel.read())
    libraries = [group for group in root[2] if head(group)[0] == 'library']
    if len(libraries) != 1:
        raise LibertyError(f'{path}: {len(libraries)} library groups')
    library = libraries[0]
    templates = {}
    cells = []
    for group in library[2]:
        kind, name = head(group)
        if kind == 'lu_table_template':
            attrs = attributes(group)
            templates[name] = [numbers(attrs[key]) for key in ('index_1', 'index_2') if key in attrs]
        elif kind == 'cell':
            cells.append(group)
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells, expected one')
    pins = {}
    arcs = {}

    def read_pin(group):
        name = head(group)[1]
        attrs = attributes(group)
        pins[name] = {key: float(attrs[key]) for key in ('capacitance', 'max_transition') if key in attrs}
        for timing in group[2]:
            kind = head(timing)[0]
            if kind in SKIPPED:
                continue
            if kind != 'timing':
                raise LibertyError(f'{path}: pin {name} has an unknown group {kind}')
            tattrs = attributes(timing)
            key_base = (name, tattrs.get('related_pin', ''), tattrs.get('timing_type', 'combinational'),
                        tattrs.get('timing_sense', ''))
            for table in timing[2]:
                tkind, template = head(table)
                if tkind not in TABLES:
                    raise LibertyError(f'{path}: pin {name} has an unknown table {tkind}')
                tattrs2 = attributes(table)
                values = np.array([numbers(row) for row in re.findall(r'"([^"]*)"', tattrs2['values'])])
                if template == 'scalar':
                    index = []
                else:
                    if template not in templates:
                        raise LibertyError(f'{path}: template {template} is not defined')
                    index = [np.array(axis) for axis in templates[template]]
                    # A table may override its template's index points
                    for number, key in ((0, 'index_1'), (1, 'index_2')):
                        if key in tattrs2:
                            index[number] = np.array(numbers(tattrs2[key]))
                    shape = tuple(len(axis) for axis in index)
                    if values.size != int(np.prod(shape)):
                        raise LibertyError(f'{path}: pin {name}: {tkind} has {values.size} values for {shape}')
                    values = values.reshape(shape)
                arcs[key_base + (tkind,)] = (index, values)

    for group in cells[0][2]:
        kind = head(group)[0]
        if kind in SKIPPED:
            continue
        if kind == 'pin':
            read_pin(group)
        elif kind == 'bus':
            for member in group[2]:
                if head(member)[0] == 'pin':
                    read_pin(member)
                elif head(member)[0] not in SKIPPED:
                    raise LibertyError(f'{path}: bus {head(group)[1]} has an unknown group {head(member)[0]}')
        else:
            raise LibertyError(f'{path}: the cell has an unknown group {kind}')
    if not arcs:
        raise LibertyError(f'{path}: no timing arcs')
    return pins, arcs


def interpolate(index_from, values, index_to):
    """Values of a table at other index points, linear within and beyond the table."""
    result = values
    for axis, (points_from, points_to) in enumerate(zip(index_from, index_to)):
        if len(points_from) == 1:
            continue
        moved = np.moveaxis(result, axis, -1)
        flat = moved.reshape(-1, moved.shape[-1])
        out = np.empty((flat.shape[0], len(points_to)))
        for row_number, row in enumerate(flat):
            slot = np.clip(np.searchsorted(points_from, points_to) - 1, 0, len(points_from) - 2)
            x0, x1 = points_from[slot], points_from[slot + 1]
            y0, y1 = row[slot], row[slot + 1]
            out[row_number] = y0 + (y1 - y0) * (points_to - x0) / (x1 - x0)
        result = np.moveaxis(out.reshape(moved.shape[:-1] + (len(points_to),)), -1, axis)
    return result


def compare(first, second, limit, share):
    pins_a, arcs_a = first
    pins_b, arcs_b = second
    lines = []
    for name in sorted(set(pins_a) - set(pins_b)):
        lines.append(f'pin only in the first: {name}')
    for name in sorted(set(pins_b) - set(pins_a)):
        lines.append(f'pin only in the second: {name}')
    moved_pins = 0
    for name in sorted(set(pins_a) & set(pins_b)):
        for key in ('capacitance', 'max_transition'):
            a, b = pins_a[name].get(key), pins_b[name].get(key)
            if (a is None) != (b is None):
                lines.append(f'pin {name}: {key} {a} -> {b}')
            elif a is not None and a != b:
                moved_pins += 1
                if abs(b - a) > share * abs(a):
                    lines.append(f'pin {name}: {key} {a} -> {b}')
    lines.append(f'pin values that changed: {moved_pins}, listed where by more than {share:.0%}')
    only_a = sorted(set(arcs_a) - set(arcs_b))
    only_b = sorted(set(arcs_b) - set(arcs_a))
    for key in only_a:
        lines.append('arc only in the first: ' + ' '.join(part for part in key if part))
    for key in only_b:
        lines.append('arc only in the second: ' + ' '.join(part for part in key if part))
    changes = []
    for key in sorted(set(arcs_a) & set(arcs_b)):
        index_a, values_a = arcs_a[key]
        index_b, values_b = arcs_b[key]
        if len(index_a) != len(index_b):
            lines.append('arc with another table shape: ' + ' '.join(part for part in key if part))
            continue
        moved = interpolate(index_b, values_b, index_a) if index_a else values_b
        difference = (moved - values_a).ravel()
        worst = int(np.argmax(np.abs(difference)))
        changes.append((abs(float(difference[worst])), float(difference[worst]), key))
    changes.sort(key=lambda change: (-change[0], change[2]))
    lines.append(f'arcs in both: {len(changes)}, only in the first: {len(only_a)}, only in the second: {len(only_b)}')
    if changes:
        lines.append(f'largest change of a table value: {changes[0][0]:.2f}')
        lines.append(f'arcs that changed by more than {limit}: {sum(1 for change in changes if change[0] > limit)}'
                     ' (second minus first, at the point of the largest change)')
    for change, signed, key in changes:
        if change <= limit:
            break
        lines.append(f'  {signed:+8.2f}  ' + ' '.join(part for part in key if part))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first', help='Liberty file of the earlier release')
    parser.add_argument('second', help='Liberty file of the later release, at the same corner')
    parser.add_argument('--limit', type=float, default=0.5, help='list the arcs that changed by more than this')
    parser.add_argument('--share', type=float, default=0.01, help='list the pin values that changed by more than this share')
    args = parser.parse_args()
    try:
        lines = compare(read_model(args.first), read_model(args.second), args.limit, args.share)
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f'compare_models: FAIL: {error}')
        return 1
    for line in lines:
        print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
