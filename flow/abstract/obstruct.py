#!/usr/bin/env python3
import argparse
import re
import sys

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
BAND_LAYER = "M6"
ROUTING_LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")


def parse_rect(line):
    fields = line.replace(";", " ").split()
    return tuple(float(value) for value in fields[1:5])


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    obs_start = obs_end = None
    obs_layers = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and obs_start is None:
            pin = words[1]
            use = "SIGNAL"
            pins[pin] = {"use": use, "shapes": []}
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start = index
        elif words[0] == "END" and len(words) == 1 and obs_start is not None and obs_end is None:
            obs_end = index
        elif words[0] == "LAYER":
            layer = words[1]
            if obs_start is not None and obs_end is None:
                obs_layers.setdefault(layer, [])
        elif words[0] == "RECT":
            if pin is not None:
                pins[pin]["shapes"].append((layer, parse_rect(line)))
            elif obs_start is not None and obs_end is None:
                obs_layers[layer].append(parse_rect(line))
    if size is None or obs_start is None or obs_end is None:
        sys.exit(f"obstruct: {path} has no SIZE or no OBS section")
    return lines, size, pins, obs_start, obs_end, obs_layers


def read_bands(path, height):
    bands = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                low, high = (float(value) for value in line.split())
                bands.append((max(low, 0.0), min(high, height)))
    if not bands:
        sys.exit(f"obstruct: no bands in {path}")
    return sorted(bands)


def subtract(outline, holes):
    """Outline minus holes, as rectangles merged along x and then y."""
    x0, y0, x1, y1 = outline
    xs = sorted({x0, x1, *(min(max(x, x0), x1) for hole in holes for x in (hole[0], hole[2]))})
    ys = sorted({y0, y1, *(min(max(y, y0), y1) for hole in holes for y in (hole[1], hole[3]))})

    def free(x, y):
        return not any(h[0] <= x < h[2] and h[1] <= y < h[3] for h in holes)

    rows = []
    for low, high in zip(ys, ys[1:]):
        runs = []
        start = None
        for left, right in zip(xs, xs[1:]):
            if free((left + right) / 2, (low + high) / 2):
                start = left if start is None else start
                end = right
            elif start is not None:
                runs.append((start, end))
                start = None
        if start is not None:
            runs.append((start, end))
        rows.append((low, high, tuple(runs)))

    rectangles = []
    merged = None
    for low, high, runs in rows:
        if merged and merged[2] == runs and abs(merged[1] - low) < 1e-9:
            merged = (merged[0], high, runs)
            continue
        if merged:
            rectangles.extend((left, merged[0], right, merged[1]) for left, right in merged[2])
        merged = (low, high, runs)
    if merged:
        rectangles.extend((left, merged[0], right, merged[1]) for left, right in merged[2])
    return rectangles


def main():
    parser = argparse.ArgumentParser(
        description="obstruct M1 to M5 of the abstract, and M6 but for the bands and the supply pins")
    parser.add_argument("raw_lef")
    parser.add_argument("bands")
    parser.add_argument("output")
    args = parser.parse_args()

    lines, (width, height), pins, obs_start, obs_end, obs_layers = read_lef(args.raw_lef)
    bands = read_bands(args.bands, height)

    problems = []
    for layer in obs_layers:
        match = re.match(r"^[MV](\d+)$", layer)
        if match and int(match.group(1)) > 6:
            problems.append(f"the partition has metal on {layer}")
    supply_shapes = []
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if layer == BAND_LAYER and pin["use"] in ("POWER", "GROUND"):
                supply_shapes.append(rect)
            elif layer not in BLOCKED_LAYERS:
                problems.append(f"pin {name} lies on {layer}")
    for rect in supply_shapes:
        for low, high in bands:
            if rect[1] < high and rect[3] > low:
                problems.append(f"supply strap at y {rect[1]:.3f} lies in the band {low:.3f} to {high:.3f}")
    if not supply_shapes:
        problems.append("no supply pins on M6")
    if problems:
        for problem in problems:
            print(f"obstruct: {problem}", file=sys.stderr)
        sys.exit(1)

    outline = (0.0, 0.0, width, height)
    holes = [(0.0, low, width, high) for low, high in bands] + supply_shapes
    band_obstructions = subtract(outline, holes)

    # implant and other non-routing layers stay as written
    kept = []
    skip = False
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words and words[0] == "LAYER":
            skip = bool(ROUTING_LAYER.match(words[1]))
        if not skip:
            kept.append(line)

    obstruction = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        obstruction.append(f"    LAYER {layer} ;")
        obstruction.append(f"      RECT 0 0 {width:g} {height:g} ;")
    obstruction.append(f"    LAYER {BAND_LAYER} ;")
    for rect in band_obstructions:
        obstruction.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
    obstruction.extend(kept)

    header = [f"# generated by flow/abstract/obstruct.py from {args.raw_lef.rsplit('/', 1)[-1]}"]
    body = [line for line in lines[:obs_start] if not line.startswith("# generated-by")]
    text = header + body + obstruction + lines[obs_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"obstruct: {len(bands)} bands, {len(supply_shapes)} supply straps, "
          f"{len(band_obstructions)} M6 obstructions")


if __name__ == "__main__":
    main()
