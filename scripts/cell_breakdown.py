#!/usr/bin/env python3
"""Cells of the top's synthesis by unit and by arithmetic part, from a report of cells by module."""
import argparse
import collections
import re
import sys

REGISTER = re.compile(r'^(DFF|SDF)')
INVERTER = re.compile(r'^INV')

# arithmetic modules and what they are
PARTS = {
    'refit_mac': 'refit wide multiply-add, 37 x 24',
    'refit_multiply_add': 'refit point and terms multiply-adds',
    'refit_divider': 'refit divider, radix 4',
    'solver_product': 'solver product unit',
    'solver_divider': 'solver divider',
    'solver_sqrt': 'solver square root',
    'stop_threshold': 'stop threshold (divide, log, root)',
}


def read_modules(path):
    text = open(path).read()
    blocks = re.split(r'^=== (.+?) ===$', text, flags=re.M)
    if len(blocks) < 3:
        sys.exit(f'{path}: no module blocks')
    modules = {}
    for index in range(1, len(blocks), 2):
        name = blocks[index]
        if name == 'design hierarchy':
            continue
        cells = collections.Counter()
        children = collections.Counter()
        in_children = False
        for line in blocks[index + 1].splitlines():
            if 'submodules' in line:
                in_children = True
                continue
            if in_children:
                child = re.match(r'\s+(\d+)\s+-\s+(\S+)$', line)
                if child:
                    children[child.group(2)] += int(child.group(1))
                continue
            cell = re.match(r'\s+(\d+)\s+[\d.]+\s+(\S+)$', line)
            if cell:
                cells[cell.group(2)] += int(cell.group(1))
        modules[name] = (cells, children)
    return modules


def base(name):
    return re.sub(r'(\$\d+|__[0-9a-f]+)$', '', name)


def total(modules, name, memo={}):
    if name not in memo:
        cells, children = modules[name]
        counts = collections.Counter(cells)
        for child, count in children.items():
            for cell, number in total(modules, child).items():
                counts[cell] += number * count
        memo[name] = counts
    return memo[name]


def figures(counts):
    cells = sum(n for c, n in counts.items() if c.endswith(('_R', '_L', '_SL')))
    registers = sum(n for c, n in counts.items() if REGISTER.match(c))
    inverters = sum(n for c, n in counts.items() if INVERTER.match(c))
    return cells, registers, inverters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--top', default='sawyer_ransac')
    parser.add_argument('--flat', help='cell report of the flat synthesis, whose count must be equal')
    args = parser.parse_args()
    modules = read_modules(args.report)
    if args.top not in modules:
        sys.exit(f'{args.top}: not in {args.report}')

    rows = []
    top_cells, top_registers, top_inverters = figures(total(modules, args.top))
    own = modules[args.top][0]
    own_cells, own_registers, own_inverters = figures(own)
    for child, count in sorted(modules[args.top][1].items()):
        if base(child) == 'sawyer_score':
            continue
        cells, registers, inverters = figures(total(modules, child))
        rows.append((base(child), cells * count, registers * count, inverters * count))
    rows.sort(key=lambda row: -row[1])

    print('Unit                    Cells  Registers  Inverters')
    for unit, cells, registers, inverters in rows:
        print(f'{unit:22s} {cells:6d} {registers:10d} {inverters:10d}')
    print(f'{"top, own logic":22s} {own_cells:6d} {own_registers:10d} {own_inverters:10d}')
    print(f'{"top":22s} {top_cells:6d} {top_registers:10d} {top_inverters:10d}')
    if sum(row[1] for row in rows) + own_cells != top_cells:
        sys.exit('the units and the top\'s own logic do not add up to the top')
    if args.flat:
        flat = read_modules(args.flat)
        flat_cells, _, _ = figures(flat[args.top][0])
        if flat_cells != top_cells:
            sys.exit(f'breakdown counts {top_cells} cells, the flat synthesis {flat_cells}')
        print(f'equal to the flat synthesis ({flat_cells} cells)')

    print()
    print('Part                                      Cells  Registers')
    parts = collections.Counter()
    part_registers = collections.Counter()
    instances = collections.Counter()

    def walk(name, factor):
        for child, count in modules[name][1].items():
            key = base(child)
            if key in PARTS:
                cells, registers, _ = figures(total(modules, child))
                parts[key] += cells * count * factor
                part_registers[key] += registers * count * factor
                instances[key] += count * factor
            else:
                walk(child, factor * count)

    walk(args.top, 1)
    for key, label in PARTS.items():
        if instances[key] == 0:
            sys.exit(f'{key}: not found under {args.top}')
        print(f'{label:40s} {parts[key]:7d} {part_registers[key]:10d}')


if __name__ == '__main__':
    main()
