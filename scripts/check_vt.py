#!/usr/bin/env python3
"""Share of SLVT cells in a netlist (.v) or layout (.def).

Usage: check_vt.py NETLIST_OR_DEF [--limit PERCENT]

Counts ASAP7 standard cells by threshold flavour, leaving out taps, fill and
decap. Exits 1 when the SLVT share exceeds the limit, and 2 when the file
cannot be read or holds no standard cell.
"""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*-?\s*\\?\S+\s+(\w+_ASAP7_75t_(R|L|SL|SRAM))\b|^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_cells(path):
    counts = Counter()
    in_components = not path.endswith(".def")
    for line in open(path):
        if path.endswith(".def"):
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
        if not in_components:
            continue
        match = CELL.match(line)
        if not match:
            continue
        cell = match.group(1) or match.group(3)
        flavour = match.group(2) or match.group(4)
        if PHYSICAL.match(cell):
            continue
        counts[FLAVOURS[flavour]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    try:
        counts = count_cells(args.netlist)
    except OSError as error:
        print(f"FAIL {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells found in {args.netlist}")
        return 2
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {counts[flavour]:7d} {100 * counts[flavour] / total:5.1f}%")
    share = 100 * counts["SLVT"] / total
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt share: {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
