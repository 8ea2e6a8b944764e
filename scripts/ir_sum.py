#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


def rail_drop(run, rail, kind, supply):
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_sum: no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"ir_sum: {path} holds no values")
    header = [name.strip().lower() for name in rows[0]]
    columns = [index for index, name in enumerate(header) if name in ("v", "voltage") or "volt" in name]
    if len(columns) != 1:
        sys.exit(f"ir_sum: no single voltage column in {path} ({', '.join(header)})")
    column = columns[0]
    values = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            values.append(float(row[column]))
        except (IndexError, ValueError):
            sys.exit(f"ir_sum: {path} line {number} is not read: {row}")
    # drop on the supply rail is below the supply, on the ground rail above zero
    drop = supply - min(values) if kind == "power" else max(values)
    return 100.0 * drop / supply


def main():
    parser = argparse.ArgumentParser(description="add the partition's and the top's static drop for each rail")
    parser.add_argument("partition", help="sign-off folder of the partition")
    parser.add_argument("top", help="sign-off folder of the top")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in volts at the power corner")
    parser.add_argument("--limit", type=float, default=3.0, help="limit per rail in percent of the supply")
    args = parser.parse_args()

    failed = False
    print(f"{'rail':6} {'partition':>10} {'top':>8} {'sum':>8} {'limit':>8}")
    for rail, kind in RAILS.items():
        partition = rail_drop(args.partition, rail, kind, args.supply)
        top = rail_drop(args.top, rail, kind, args.supply)
        total = partition + top
        verdict = "ok" if total <= args.limit else "over"
        failed |= total > args.limit
        print(f"{rail:6} {partition:9.2f}% {top:7.2f}% {total:7.2f}% {args.limit:7.2f}%  {verdict}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
