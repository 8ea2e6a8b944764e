#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOG_FIELDS = {"Total power": "power", "Supply voltage": "supply", "Worstcase IR drop": "worst"}
SWAPPED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"ir_hotspot: {message}")


def need(path):
    if not Path(path).is_file():
        fail(f"no {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: '{text}' is not a finite number")
    return value


# sign-off results

def read_log(path):
    found = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, start=1):
            for label, key in LOG_FIELDS.items():
                if line.startswith(label):
                    match = re.match(r"[^:]+:\s*(\S+)\s*[WV]\s*$", line)
                    if not match:
                        fail(f"{path} line {line_number} is not read: {line.strip()}")
                    found[key] = number(match.group(1), path, line_number)
    missing = [label for label, key in LOG_FIELDS.items() if key not in found]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return found


def read_voltages(path):
    names, cells_x, cells_y, volts = [], [], [], []
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            fail(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{path} line {line_number} has {len(row)} fields, not 6: {','.join(row)}")
            names.append(plain(row[0]))
            cells_x.append(number(row[3], path, line_number))
            cells_y.append(number(row[4], path, line_number))
            volts.append(number(row[5], path, line_number))
    if not names:
        fail(f"{path} holds no pins")
    return names, np.array(cells_x), np.array(cells_y), np.array(volts)


def read_rail_currents(path, layers):
    # only the straight segments of the rail layers are kept, by their y
    segments = defaultdict(list)
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            fail(f"{path} does not start with the header {','.join(CURRENT_HEADER)}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail(f"{path} line {line_number} has {len(row)} fields, not 7: {','.join(row)}")
            values = [number(row[index], path, line_number) for index in (1, 2, 4, 5, 6)]
            if row[0] == row[3] and row[0] in layers and values[1] == values[3]:
                low, high = sorted((values[0], values[2]))
                segments[round(values[1], 4)].append((row[0], low, high, values[4]))
    if not segments:
        fail(f"{path} holds no segments on {' or '.join(sorted(layers))}")
    return segments


def read_power(path, extra_mw):
    power, cells = {}, {}
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            fail(f"{path} does not start with the header {' '.join(POWER_HEADER)}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{path} line {line_number} has {len(row)} fields, not 6")
            name = plain(row[0])
            cells[name] = row[1]
            power[name] = number(row[5], path, line_number) + extra_mw.get(row[1], 0.0) * 1e-3
    unused = sorted(set(extra_mw) - set(cells.values()))
    if unused:
        fail(f"--macro-mw names {', '.join(unused)}, which no instance of {path} uses")
    return power, cells


def read_feeds(path):
    try:
        with open(need(path), "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not read: {error}")
    feeds = {}
    for net in NETS:
        try:
            points = data["power"]["sources"][net]
        except (KeyError, TypeError):
            fail(f"{path} has no power.sources.{net}")
        coordinates = []
        for index, point in enumerate(points):
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                fail(f"{path}: feed point {index} of {net} is not [layer, x, y]: {point}")
            coordinates.append(point[1:])
        if not coordinates:
            fail(f"{path}: {net} has no feed points")
        feeds[net] = np.array(coordinates, dtype=float)
    return feeds


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(need(path)) as handle:
            for line_number, line in enumerate(handle, start=1):
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path} line {line_number} is not read: {line.strip()}")
                    sizes[macro] = (number(words[1], path, line_number), number(words[3], path, line_number))
        if not sizes:
            fail(f"{path} holds no MACRO with a SIZE")
    return sizes


# layout

def read_def(path):
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")
    wire = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    via = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) ([^\s;]+)(?: ;)?\s*$")
    units, die, section, net = None, None, None, None
    components = {}
    wires = defaultdict(list)
    vias = defaultdict(list)
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], path, line_number)
            elif line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    fail(f"{path} line {line_number}: DIEAREA is not a rectangle")
                die = [int(value) for value in values]
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                match = component.match(line)
                if not match:
                    fail(f"{path} line {line_number}: component is not read: {line.strip()}")
                name, cell, x, y, orient = match.groups()
                components[plain(name)] = (cell, int(x), int(y), orient)
            elif section == "SPECIALNETS":
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                if not re.match(r"^\s*(\+ ROUTED|NEW) ", line):
                    continue
                match = wire.match(line)
                if match:
                    layer, width, shape, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    wires[net].append((layer, int(width), shape, x0, y0, x1, y1))
                    continue
                match = via.match(line)
                if not match:
                    fail(f"{path} line {line_number}: special wiring is not read: {line.strip()}")
                vias[net].append((match.group(1), int(match.group(4)), int(match.group(5))))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no placed components")
    for name in NETS:
        if not any(item[2] == "FOLLOWPIN" for item in wires[name]):
            fail(f"{path} has no followpin rails on {name}")
    return units, die, components, wires, vias


# followpin rails of one net and the vias that leave their top layer
class Rails:
    def __init__(self, wires, vias):
        layers = sorted({item[0] for item in wires if item[2] == "FOLLOWPIN"}, key=layer_index)
        self.layers = set(layers)
        self.top = layers[-1]
        self.segments = defaultdict(list)
        for layer, _, shape, x0, y0, x1, y1 in wires:
            if shape == "FOLLOWPIN" and layer == self.top and y0 == y1:
                self.segments[y0].append((min(x0, x1), max(x0, x1)))
        for spans in self.segments.values():
            spans.sort()
        self.stacks = defaultdict(list)
        for layer, x, y in vias:
            if layer == self.top and y in self.segments:
                self.stacks[y].append(x)
        for xs in self.stacks.values():
            xs.sort()

    def span(self, x, y):
        spans = self.segments.get(y)
        if not spans:
            return None
        index = bisect.bisect_right(spans, (x, math.inf)) - 1
        if index >= 0 and spans[index][0] <= x <= spans[index][1]:
            return spans[index]
        return None

    def nearest_stack(self, x, y):
        span = self.span(x, y)
        if span is None:
            return None, None
        xs = self.stacks.get(y, [])
        low = bisect.bisect_left(xs, span[0])
        high = bisect.bisect_right(xs, span[1])
        inside = xs[low:high]
        if not inside:
            return span, None
        index = bisect.bisect_left(inside, x)
        candidates = inside[max(0, index - 1):index + 1]
        return span, min(candidates, key=lambda value: abs(value - x))

    def stack_count(self):
        return sum(len(xs) for xs in self.stacks.values())

    def spans_without_stack(self):
        count = 0
        for y, spans in self.segments.items():
            xs = self.stacks.get(y, [])
            for low, high in spans:
                if bisect.bisect_right(xs, high) == bisect.bisect_left(xs, low):
                    count += 1
        return count


def layer_index(layer):
    match = re.search(r"(\d+)$", layer)
    return int(match.group(1)) if match else 0


def stack_straps(wires, rails):
    # the straps that the rail stacks land on: vertical stripes standing at the stacks' x
    stacks_by_x = defaultdict(int)
    for xs in rails.stacks.values():
        for x in xs:
            stacks_by_x[x] += 1
    vertical = defaultdict(list)
    for layer, width, shape, x0, y0, x1, y1 in wires:
        if shape == "STRIPE" and x0 == x1 and y0 != y1 and layer not in rails.layers:
            vertical[layer].append((x0, width, min(y0, y1), max(y0, y1)))
    best, best_hits = None, 0
    for layer in sorted(vertical, key=layer_index):
        hits = len({x for x, _, _, _ in vertical[layer]} & set(stacks_by_x))
        if hits > best_hits:
            best, best_hits = layer, hits
    if best is None:
        return None, []
    merged = {}
    for x, width, low, high in vertical[best]:
        old = merged.get(x, (width, low, high))
        merged[x] = (width, min(old[1], low), max(old[2], high))
    return best, [(x, width, low, high, stacks_by_x.get(x, 0)) for x, (width, low, high) in sorted(merged.items())]


def rail_gap(rails, strap):
    # rails in the strap's height that stop short of it: the nearest span of each, and its gap
    x, width, low, high, _ = strap
    west, east = x - width / 2, x + width / 2
    short = []
    for y, spans in rails.segments.items():
        if not low <= y <= high:
            continue
        if any(start <= east and end >= west for start, end in spans):
            continue
        gap, span = min((min(abs(start - east), abs(west - end)), (start, end)) for start, end in spans)
        short.append((y, span, gap))
    return short


# geometry

def nearest_feed(points, feeds, chunk=4096):
    distance = np.empty(len(points))
    index = np.empty(len(points), dtype=int)
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        squared = ((block[:, None, :] - feeds[None, :, :]) ** 2).sum(axis=2)
        index[start:start + chunk] = squared.argmin(axis=1)
        distance[start:start + chunk] = np.sqrt(squared.min(axis=1))
    return distance, index


def feed_groups(feeds, reach):
    # feed points closer than reach belong to one bump
    parent = list(range(len(feeds)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(feeds)):
        close = np.nonzero(np.hypot(*(feeds[first + 1:] - feeds[first]).T) <= reach)[0]
        for second in close + first + 1:
            parent[root(second)] = root(first)
    groups = defaultdict(list)
    for item in range(len(feeds)):
        groups[root(item)].append(item)
    return [feeds[members] for members in groups.values()]


def outline(components, sizes, units, name):
    cell, x, y, orient = components[name]
    width, height = sizes[cell]
    if orient in SWAPPED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def kind(name, cell):
    if re.match(r"(clkbuf|clkload|clknet)", name) or "clock_delay" in name or cell.startswith("ICG"):
        return "clock tree"
    if re.match(r"(S?DFF|DHL|DLL|SDF|ASYNC_DFF)", cell):
        return "registers"
    if cell.startswith(("FILLER", "DECAP", "TAP", "FILL")) or name.startswith(("FILLER", "PHY_", "TAP")):
        return "fill and taps"
    return "other logic"


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    lines = ["", title, ""]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="where and why the static drop of the top is worst, per rail")
    parser.add_argument("ir", help="ir folder of a sign-off run (VDD/VSS .voltage.csv, .current.csv, .log)")
    parser.add_argument("bumps", help="bump feed points (power.sources.VDD and .VSS)")
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the same layout")
    parser.add_argument("--power", help="per-instance power table (default: IR/../power/instances.tsv)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power added to every instance of CELL, as the sign-off charges it")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SIZE of a macro of the DEF")
    parser.add_argument("--radius", type=float, default=25.0, help="neighbourhood of a worst point in um")
    parser.add_argument("--points", type=int, default=5, help="worst places listed per net")
    parser.add_argument("--spacing", type=float, default=10.0, help="least distance between two listed places in um")
    parser.add_argument("--reach", type=float, default=10.0, help="feed points this close belong to one bump, in um")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    extra_mw = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        try:
            extra_mw[cell] = float(value)
        except ValueError:
            parser.error(f"--macro-mw {item} is not CELL=MW")

    ir = Path(args.ir)
    if not ir.is_dir():
        fail(f"no folder {ir}")
    power_path = Path(args.power) if args.power else ir.parent / "power" / "instances.tsv"

    # inputs
    logs = {net: read_log(ir / f"{net}.log") for net in NETS}
    feeds = read_feeds(args.bumps)
    units, die, components, wires, vias = read_def(args.def_file)
    power, power_cells = read_power(power_path, extra_mw)
    sizes = read_lef_sizes(args.lef)
    die_um = [value / units for value in die]
    macros = {name: outline(components, sizes, units, name)
              for name, (cell, _, _, _) in components.items() if cell in sizes}

    rails = {net: Rails(wires[net], vias[net]) for net in NETS}
    pins, currents = {}, {}
    for net in NETS:
        pins[net] = read_voltages(ir / f"{net}.voltage.csv")
        currents[net] = read_rail_currents(ir / f"{net}.current.csv", rails[net].layers)

    report = []
    counted = sum(power.values())
    report.append(f"sign-off ir folder {ir}")
    report.append(f"feed points {args.bumps}, layout {args.def_file}")
    report.append(f"die {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um, "
                  f"power counted from {power_path}: {counted * 1e3:.2f} mW")
    if not macros:
        report.append("warning: no --lef, so macros are counted as standard cells at their pin")
    for net in NETS:
        if abs(counted - logs[net]["power"]) > 0.01 * logs[net]["power"]:
            report.append(f"warning: {net} analysis counted {logs[net]['power'] * 1e3:.2f} mW, "
                          f"this report {counted * 1e3:.2f} mW (check --macro-mw)")

    # drops, feeds and rails per pin
    facts = {}
    for net in NETS:
        names, xs, ys, volts = pins[net]
        supply = logs[net]["supply"]
        drop = np.abs(volts - supply) * 1e3
        points = np.column_stack((xs, ys))
        feed_distance, feed_index = nearest_feed(points, feeds[net])
        stack_distance = np.full(len(names), np.nan)
        stack_x = np.full(len(names), np.nan)
        span_key = [None] * len(names)
        on_rail = np.zeros(len(names), dtype=bool)
        for index in range(len(names)):
            x = round(xs[index] * units)
            y = round(ys[index] * units)
            span, stack = rails[net].nearest_stack(x, y)
            if span is None:
                continue
            on_rail[index] = True
            span_key[index] = (y, span)
            if stack is not None:
                stack_distance[index] = abs(stack - x) / units
                stack_x[index] = stack / units
        facts[net] = dict(names=names, xs=xs, ys=ys, drop=drop, feed_distance=feed_distance,
                          feed_index=feed_index, stack_distance=stack_distance, stack_x=stack_x,
                          span_key=span_key, on_rail=on_rail, supply=supply)

    rows = []
    supply = max(logs[net]["supply"] for net in NETS)
    for net in NETS:
        fact = facts[net]
        groups = feed_groups(feeds[net], args.reach)
        worst = float(fact["drop"].max())
        rows.append([net, f"{facts[net]['supply']:.2f}", f"{logs[net]['power'] * 1e3:.2f}",
                     f"{logs[net]['worst'] * 1e3:.2f}", f"{worst:.3f}", f"{100 * worst / 1e3 / supply:.2f}",
                     len(fact["names"]), len(feeds[net]), len(groups)])
    report += table("Analysis", ["net", "supply V", "power mW", "worst mV (log)", "worst mV (pins)",
                                 f"% of {supply:.2f} V", "pins", "feed points", "bumps"], rows)

    # worst places
    places = {}
    for net in NETS:
        fact = facts[net]
        order = np.argsort(-fact["drop"])
        chosen = []
        for index in order:
            if all(math.hypot(fact["xs"][index] - fact["xs"][other], fact["ys"][index] - fact["ys"][other])
                   >= args.spacing for other in chosen):
                chosen.append(index)
            if len(chosen) == args.points:
                break
        places[net] = chosen

    def place(x, y):
        inside = [name for name, box in macros.items() if box_distance(box, x, y) == 0.0]
        if inside:
            return f"over {inside[0]}"
        if not macros:
            return "-"
        name = min(macros, key=lambda item: box_distance(macros[item], x, y))
        return f"{box_distance(macros[name], x, y):.1f} um from {name}"

    rows = []
    for net in NETS:
        fact = facts[net]
        for rank, index in enumerate(places[net], start=1):
            name = fact["names"][index]
            cell = components.get(name, ("?",))[0]
            rows.append([net, rank, name, cell, unit_of(name), f"{fact['xs'][index]:.3f}",
                         f"{fact['ys'][index]:.3f}", f"{fact['drop'][index]:.3f}",
                         place(fact["xs"][index], fact["ys"][index])])
    report += table("Worst places (one pin per place, places at least "
                    f"{args.spacing:g} um apart)",
                    ["net", "#", "instance", "cell", "unit", "x um", "y um", "drop mV", "place"], rows)

    # feed coverage
    rows = []
    corners = np.array([[die_um[0], die_um[1]], [die_um[2], die_um[1]], [die_um[0], die_um[3]], [die_um[2], die_um[3]]])
    for net in NETS:
        fact = facts[net]
        low = feeds[net].min(axis=0)
        high = feeds[net].max(axis=0)
        corner_distance, _ = nearest_feed(corners, feeds[net])
        far = int(fact["feed_distance"].argmax())
        rows.append([net, f"{low[0]:.2f}-{high[0]:.2f}", f"{low[1]:.2f}-{high[1]:.2f}",
                     f"{low[0] - die_um[0]:.1f}", f"{die_um[2] - high[0]:.1f}",
                     f"{low[1] - die_um[1]:.1f}", f"{die_um[3] - high[1]:.1f}",
                     f"{corner_distance.max():.1f}",
                     f"{fact['feed_distance'][far]:.1f} at {fact['names'][far]} "
                     f"({fact['xs'][far]:.1f}, {fact['ys'][far]:.1f})"])
    report += table("Feed coverage (margins from the die's edges to the outermost feed points, um)",
                    ["net", "feeds x", "feeds y", "west", "east", "south", "north", "worst corner",
                     "largest pin-to-feed distance"], rows)

    rows = []
    for net in NETS:
        fact = facts[net]
        low = feeds[net].min(axis=0)
        high = feeds[net].max(axis=0)
        outside = ((fact["xs"] < low[0]) | (fact["xs"] > high[0]) | (fact["ys"] < low[1]) | (fact["ys"] > high[1]))
        inside = ~outside
        rows.append([net, int(outside.sum()),
                     f"{fact['drop'][outside].max():.3f}" if outside.any() else "-",
                     f"{np.percentile(fact['feed_distance'][outside], 95):.1f}" if outside.any() else "-",
                     int(inside.sum()), f"{fact['drop'][inside].max():.3f}" if inside.any() else "-",
                     f"{np.percentile(fact['feed_distance'][inside], 95):.1f}" if inside.any() else "-"])
    report += table("Pins in the edge band outside a net's own feed points, against those inside",
                    ["net", "pins outside", "worst mV", "95% feed dist um", "pins inside", "worst mV",
                     "95% feed dist um"], rows)

    # rail stacks
    rows = []
    bins = [(0.0, 1.0), (1.0, 2.0), (2.0, 3.0), (3.0, 4.0), (4.0, 6.0), (6.0, math.inf)]
    bin_rows = []
    for net in NETS:
        fact = facts[net]
        rail = rails[net]
        distance = fact["stack_distance"]
        on_rail = fact["on_rail"]
        stranded = on_rail & np.isnan(distance)
        valid = on_rail & ~np.isnan(distance)
        far = int(np.nanargmax(np.where(valid, distance, np.nan)))
        near = valid & (distance <= 1.0)
        rows.append([net, rail.top, sum(len(spans) for spans in rail.segments.values()),
                     rail.spans_without_stack(), rail.stack_count(), int(stranded.sum()),
                     f"{distance[far]:.2f} at {fact['names'][far]} ({fact['xs'][far]:.1f}, {fact['ys'][far]:.1f})",
                     f"{fact['drop'][near].max():.3f}" if near.any() else "-"])
        for low, high in bins:
            selected = valid & (distance >= low) & (distance < high)
            label = f"{low:g}-{high:g}" if math.isfinite(high) else f"{low:g} and more"
            bin_rows.append([net, label, int(selected.sum()),
                             f"{fact['drop'][selected].max():.3f}" if selected.any() else "-",
                             f"{fact['drop'][selected].mean():.3f}" if selected.any() else "-"])
    report += table("Rails and their stacks to the straps (stacks leave the top rail layer)",
                    ["net", "rail layer", "rail segments", "without stack", "stacks", "pins without stack",
                     "largest pin-to-stack distance um", "worst mV within 1 um of a stack"], rows)
    report += table("Drop against the distance along the rail to the nearest stack",
                    ["net", "distance um", "pins", "worst mV", "mean mV"], bin_rows)

    rows = []
    short_rows = []
    consumer_rows = []
    straps = {}
    for net in NETS:
        straps[net] = stack_straps(wires[net], rails[net])
    for net in NETS:
        fact = facts[net]
        other = NETS[1 - NETS.index(net)]
        layer, own = straps[net]
        _, theirs = straps[other]
        if not own or not theirs:
            continue
        short_spans = set()
        for strap in own:
            partner = min(theirs, key=lambda item: abs(item[0] - strap[0]))
            if abs(partner[0] - strap[0]) > 2 * units or partner[4] <= strap[4]:
                continue
            short = rail_gap(rails[net], strap)
            short_spans |= {(y, span) for y, span, _ in short}
            gaps = [gap for _, _, gap in short]
            rows.append([net, layer, f"{strap[0] / units:.3f}", f"{strap[1] / units:.3f}", strap[4],
                         f"{partner[0] / units:.3f}", partner[4], len(short),
                         f"{min(gaps) / units:.3f}-{max(gaps) / units:.3f}" if gaps else "-"])
        if not short_spans:
            continue
        on_short = np.array([key in short_spans for key in fact["span_key"]])
        drawn = sum(power.get(name, 0.0) for name, flag in zip(fact["names"], on_short) if flag)
        rest = fact["drop"][~on_short]
        short_rows.append([net, len(short_spans), int(on_short.sum()), f"{drawn * 1e3:.3f}",
                           f"{fact['drop'][on_short].max():.3f}", f"{rest.max():.3f}",
                           fact["names"][int(np.nonzero(~on_short)[0][rest.argmax()])]])
        ranked = sorted(((power.get(fact["names"][index], 0.0), index) for index in np.nonzero(on_short)[0]),
                        reverse=True)[:8]
        for watts, index in ranked:
            name = fact["names"][index]
            consumer_rows.append([net, name, power_cells.get(name, "?"), kind(name, power_cells.get(name, "")),
                                  f"{fact['xs'][index]:.3f}", f"{fact['ys'][index]:.3f}",
                                  f"{watts * 1e6:.1f}", f"{fact['drop'][index]:.3f}"])
    report += table("Straps with fewer stacks than the other net's strap beside them",
                    ["net", "layer", "strap x um", "width um", "stacks", "other net's strap x um",
                     "its stacks", "rails stopping short", "gap to strap edge um"], rows)
    report += table("Pins on the rails that stop short of such a strap, against all other pins",
                    ["net", "rails", "pins", "power mW", "worst mV", "worst mV elsewhere", "worst pin elsewhere"],
                    short_rows)
    report += table("Largest consumers on those rails",
                    ["net", "instance", "cell", "kind", "x um", "y um", "power uW", "drop mV"], consumer_rows)

    # worst places against feeds and rails
    rows = []
    for net in NETS:
        fact = facts[net]
        names = fact["names"]
        for rank, index in enumerate(places[net], start=1):
            x, y = fact["xs"][index], fact["ys"][index]
            close = np.hypot(fact["xs"] - x, fact["ys"] - y) <= args.radius
            feed = feeds[net][fact["feed_index"][index]]
            stack = fact["stack_x"][index]
            if np.isnan(stack):
                rail_text, stack_text, rail_part, current_text = "-", "-", "-", "-"
            else:
                same_rail = np.nonzero(np.isclose(fact["ys"], y) & (np.abs(fact["xs"] - stack) <= 0.5))[0]
                if len(same_rail):
                    nearest = same_rail[np.argmin(np.abs(fact["xs"][same_rail] - stack))]
                    stack_drop = fact["drop"][nearest]
                    stack_text = f"{stack_drop:.3f}"
                    rail_part = f"{fact['drop'][index] - stack_drop:.3f}"
                else:
                    stack_text, rail_part = "-", "-"
                rail_text = f"{fact['stack_distance'][index]:.2f} to x {stack:.3f}"
                low, high = sorted((x, stack))
                largest = {}
                for layer, start, end, amps in currents[net].get(round(float(y), 4), []):
                    if start < high and end > low:
                        largest[layer] = max(largest.get(layer, 0.0), amps)
                current_text = ", ".join(f"{layer} {amps * 1e6:.1f}" for layer, amps in sorted(largest.items())) or "-"
            rows.append([net, rank, names[index], f"{fact['feed_distance'][index]:.1f} to ({feed[0]:.2f}, {feed[1]:.2f})",
                         f"{fact['feed_distance'][close].max():.1f}", rail_text, stack_text, rail_part, current_text])
    report += table(f"Worst places against feeds and rails (feed distances within {args.radius:g} um in the "
                    "fifth column; drop at the pin nearest the stack, and the rest along the rail)",
                    ["net", "#", "instance", "nearest feed um", "largest near", "rail to stack um",
                     "drop at stack mV", "rail part mV", "largest rail segment current uA"], rows)

    # consumers near the worst places
    names_all = list(power)
    positions = {}
    for net in NETS:
        fact = facts[net]
        for index, name in enumerate(fact["names"]):
            positions.setdefault(name, (fact["xs"][index], fact["ys"][index]))
    classes = ["clock tree", "registers", "other logic"]
    rows = []
    die_rows = defaultdict(float)
    for name in names_all:
        if name in macros:
            continue
        die_rows[kind(name, power_cells[name])] += power[name]
    for net in NETS:
        fact = facts[net]
        for rank, index in enumerate(places[net], start=1):
            x, y = fact["xs"][index], fact["ys"][index]
            sums = defaultdict(float)
            for name in names_all:
                if name in macros or name not in positions:
                    continue
                px, py = positions[name]
                if abs(px - x) <= args.radius and abs(py - y) <= args.radius and math.hypot(px - x, py - y) <= args.radius:
                    sums[kind(name, power_cells[name])] += power[name]
            near_macros = sorted((box_distance(box, x, y), name) for name, box in macros.items()
                                 if box_distance(box, x, y) <= args.radius)
            macro_text = "; ".join(f"{name} {power.get(name, 0.0) * 1e3:.2f} mW at {gap:.1f} um"
                                   for gap, name in near_macros) or "-"
            rows.append([net, rank, fact["names"][index]] + [f"{sums[item] * 1e3:.3f}" for item in classes] +
                        [f"{sum(sums[item] for item in classes) * 1e3:.3f}", macro_text])
    report += table(f"Power within {args.radius:g} um of each worst place (standard cells in mW; "
                    "macros by their charge and the distance to their outline)",
                    ["net", "#", "instance"] + classes + ["cells", "macros"], rows)
    rows = []
    for name in sorted(macros):
        row = [name, components[name][0]]
        for net in NETS:
            fact = facts[net]
            found = [index for index, item in enumerate(fact["names"]) if item == name]
            if found:
                row += [f"{fact['drop'][found[0]]:.3f}", f"{fact['feed_distance'][found[0]]:.1f}"]
            else:
                row += ["-", "-"]
        rows.append(row)
    report += table("Drop that the analysis gives for each macro's pin, and its distance to the nearest feed",
                    ["macro", "cell"] + [f"{net} {item}" for net in NETS for item in ("mV", "feed um")], rows)
    report += table("Power of the whole die by kind",
                    ["kind", "mW"],
                    [[item, f"{die_rows[item] * 1e3:.2f}"] for item in classes + ["fill and taps"]] +
                    [[name, f"{power.get(name, 0.0) * 1e3:.2f}"] for name in sorted(macros)])

    text = "\n".join(report) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
