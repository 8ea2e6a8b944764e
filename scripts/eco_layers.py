#!/usr/bin/env python3
"""Compare the placement and wiring of an ECO's DEF with its base's, layer by layer.

Usage: eco_layers.py BASE.def ECO.def [--out FILE.tsv] [--allow-moved N]

Prints cells added, removed, moved or resized, the supply wiring, the nets whose pins or wires changed and,
for each routing and via layer, the nets whose wires on it changed and the wire added and removed there.
Exits 1 when a cell was added, removed, moved or resized beyond --allow-moved, or the supply wiring changed.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def sections(path):
    text = open(path).read()
    def between(start, end):
        first = re.search(r"^" + start + r"\b.*$", text, re.M)
        last = re.search(r"^" + end + r"\b.*$", text, re.M)
        if not first or not last:
            raise SystemExit(f"eco_layers: {path} has no {start} section")
        return text[first.end():last.start()]
    return between("COMPONENTS", "END COMPONENTS"), between("SPECIALNETS", "END SPECIALNETS"), \
        between("NETS", "END NETS"), text


def components(body):
    cells = {}
    for entry in body.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = (words[2], " ".join(words[3:]))
    return cells


def statement_length(layer_words):
    points = []
    for x, y in POINT.findall(" ".join(layer_words)):
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def nets(body):
    result = {}
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        entry = entry.rsplit(";", 1)[0]
        name = entry.split(None, 1)[0]
        head, _, wiring = entry.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        layers = collections.defaultdict(collections.Counter)
        if wiring:
            for statement in re.split(r"\bNEW\b", wiring):
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                cut = [word for word in words if word.startswith("VIA") or word.endswith("_VIA")
                       or re.fullmatch(r"VIA\d+|[A-Za-z0-9_]*via[A-Za-z0-9_]*", word)]
                key = " ".join(word for word in words if word != "+")
                layers[cut[-1] if cut else layer][key] += 1
        result[name] = (pins, layers)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out")
    parser.add_argument("--allow-moved", type=int, default=0)
    arguments = parser.parse_args()
    base_cells_text, base_special, base_nets_text, _ = sections(arguments.base)
    eco_cells_text, eco_special, eco_nets_text, _ = sections(arguments.eco)

    base_cells, eco_cells = components(base_cells_text), components(eco_cells_text)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1] != eco_cells[name][1])
    print(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved, {len(resized)} resized")
    for name in (added + removed + moved + resized)[:10]:
        print(f"  {name}")
    special_equal = base_special == eco_special
    print(f"supply wiring: {'unchanged' if special_equal else 'CHANGED'}")

    base_nets, eco_nets = nets(base_nets_text), nets(eco_nets_text)
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    repinned = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0])
    per_layer = collections.defaultdict(lambda: [set(), 0, 0])
    rewired = set()
    for name in set(base_nets) | set(eco_nets):
        before = base_nets.get(name, ((), {}))[1]
        after = eco_nets.get(name, ((), {}))[1]
        for layer in set(before) | set(after):
            old, new = before.get(layer, collections.Counter()), after.get(layer, collections.Counter())
            if old != new:
                rewired.add(name)
                entry = per_layer[layer]
                entry[0].add(name)
                entry[1] += sum(statement_length(key.split()) * count for key, count in (new - old).items())
                entry[2] += sum(statement_length(key.split()) * count for key, count in (old - new).items())
    print(f"nets: {len(base_nets)} in the base, {len(new_nets)} added, {len(gone_nets)} removed, "
          f"{len(repinned)} with other pins, {len(rewired)} with other wires")
    lines = ["layer\tnets\tadded_um\tremoved_um"]
    for layer in sorted(per_layer):
        names, grown, cut = per_layer[layer]
        lines.append(f"{layer}\t{len(names)}\t{grown / 1000:.2f}\t{cut / 1000:.2f}")
    print("\n".join("  " + line for line in lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    failed = bool(added or removed or resized or len(moved) > arguments.allow_moved or not special_equal)
    print("LAYERS FAIL: cells or supplies changed" if failed else "LAYERS PASS: cells and supplies as in the base")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
