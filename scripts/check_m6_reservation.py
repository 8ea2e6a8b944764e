#!/usr/bin/env python3
import argparse
import re
import sys

METAL = re.compile(r"^M(\d+)$")
TOP_FREE_LAYER = 7


def metal_index(layer):
    match = METAL.match(layer)
    return int(match.group(1)) if match else None


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[2] > box[0] and box[3] > box[1] else None


def inside(inner, outer, slack=0.0):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                yield token


def read_lef(path, tech=None):
    """Layers' widths, vias and macros of a LEF, added to tech if given."""
    tech = tech or {"widths": {}, "vias": {}, "macros": {}}
    block = None
    name = None
    layer = None
    pin = None
    in_obs = False
    quoted = False
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if quoted or line.count('"') % 2:
                quoted = quoted != (line.count('"') % 2 == 1)
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "MACRO") and len(words) >= 2 and words[-1] != ";":
                    block, name = words[0], words[1]
                    if block == "VIA":
                        tech["vias"][name] = []
                    elif block == "MACRO":
                        tech["macros"][name] = {"size": None, "pins": [], "obstructions": []}
                        pin = None
                        in_obs = False
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "LAYER":
                if words[0] == "WIDTH" and len(words) == 3 and name not in tech["widths"]:
                    tech["widths"][name] = float(words[1])
            elif block == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    tech["vias"][name].append((layer, tuple(float(v) for v in words[1:5])))
            elif block == "MACRO":
                macro = tech["macros"][name]
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rect = tuple(float(v) for v in words[1:5])
                    if in_obs:
                        macro["obstructions"].append((layer, rect))
                    elif pin is not None:
                        macro["pins"].append((layer, rect))
    return tech


def bands_of(macro):
    """Reserved bands: the y-gaps in the macro's M6 obstructions."""
    height = macro["size"][1]
    covered = sorted((rect[1], rect[3]) for layer, rect in macro["obstructions"] if layer == "M6")
    if not covered:
        sys.exit("check_m6_reservation: the abstract has no M6 obstructions")
    gaps = []
    reach = 0.0
    for low, high in covered:
        if low > reach + 1e-6:
            gaps.append((reach, low))
        reach = max(reach, high)
    if reach < height - 1e-6:
        gaps.append((reach, height))
    return gaps


class Def:
    def __init__(self, path, tech):
        self.tech = tech
        self.vias = dict(tech["vias"])
        self.components = []
        self.blockages = []
        self.shapes = []
        self.scale = 1000.0
        self.read(path)

    def read(self, path):
        stream = tokens(path)
        section = None
        for token in stream:
            if token == "UNITS":
                for word in stream:
                    if word == ";":
                        break
                    last = word
                self.scale = float(last)
            elif token in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES") and section is None:
                section = token
                next(stream)
            elif token == "END" and section is not None:
                name = next(stream)
                if name == section:
                    section = None
            elif token == "-" and section == "VIAS":
                self.read_via(stream)
            elif token == "-" and section == "COMPONENTS":
                self.read_component(stream)
            elif token == "-" and section in ("NETS", "SPECIALNETS"):
                self.read_net(stream, section == "SPECIALNETS")
            elif token == "-" and section == "BLOCKAGES":
                self.read_blockage(stream)

    def um(self, value):
        return float(value) / self.scale

    def read_via(self, stream):
        name = next(stream)
        shapes = []
        params = {}
        words = []
        for word in stream:
            if word == ";":
                break
            words.append(word)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "RECT":
                layer = words[index + 1]
                values = [self.um(v) for v in words[index + 2:index + 10] if v not in "()"]
                shapes.append((layer, tuple(values)))
                index += 10
            elif word in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS", "ORIGIN", "OFFSET"):
                count = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "LAYERS": 3,
                         "ORIGIN": 2, "OFFSET": 4}[word]
                params[word] = words[index + 1:index + 1 + count]
                index += 1 + count
            else:
                index += 1
        if "LAYERS" in params:
            cut_x, cut_y = (self.um(v) for v in params["CUTSIZE"])
            space_x, space_y = (self.um(v) for v in params["CUTSPACING"])
            rows, columns = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            enclosure = [self.um(v) for v in params["ENCLOSURE"]]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin = [self.um(v) for v in params.get("ORIGIN", ["0", "0"])]
            offset = [self.um(v) for v in params.get("OFFSET", ["0", "0", "0", "0"])]
            bottom, cut, top = params["LAYERS"]
            cut_box = (-width / 2, -height / 2, width / 2, height / 2)
            shapes.append((cut, cut_box))
            shapes.append((bottom, (cut_box[0] - enclosure[0] + offset[0], cut_box[1] - enclosure[1] + offset[1],
                                    cut_box[2] + enclosure[0] + offset[0], cut_box[3] + enclosure[1] + offset[1])))
            shapes.append((top, (cut_box[0] - enclosure[2] + offset[2], cut_box[1] - enclosure[3] + offset[3],
                                 cut_box[2] + enclosure[2] + offset[2], cut_box[3] + enclosure[3] + offset[3])))
            shapes = [(layer, (r[0] + origin[0], r[1] + origin[1], r[2] + origin[0], r[3] + origin[1]))
                      for layer, r in shapes]
        self.vias[name] = shapes

    def read_component(self, stream):
        name = next(stream)
        master = next(stream)
        placement = None
        words = []
        for word in stream:
            if word == ";":
                break
            words.append(word)
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placement = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        self.components.append((name, master, placement))

    def read_blockage(self, stream):
        words = []
        for word in stream:
            if word == ";":
                break
            words.append(word)
        if words and words[0] == "LAYER":
            layer = words[1]
            values = [self.um(v) for v in words[words.index("RECT") + 1:] if v not in "()"]
            self.blockages.append((layer, tuple(values[:4])))

    def read_net(self, stream, special):
        name = next(stream)
        words = []
        for word in stream:
            if word == ";":
                break
            words.append(word)
        index = 0
        routing = False
        layer = None
        width = 0.0
        point = None
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    layer, width, index, point = self.start_path(words, index + 2, special)
                    continue
                if routing and keyword in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                routing = False
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer, width, index, point = self.start_path(words, index + 1, special)
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else self.um(values[0])
                y = point[1] if values[1] == "*" else self.um(values[1])
                if point is not None:
                    self.add_segment(name, layer, width, point, (x, y), special)
                point = (x, y)
                index = end + 1
            elif word == "RECT":
                values = [self.um(v) for v in words[index + 1:index + 7] if v not in "()"]
                self.shapes.append((name, layer, (point[0] + values[0], point[1] + values[1],
                                                  point[0] + values[2], point[1] + values[3])))
                index += 7
            elif word == "VIRTUAL":
                point = (self.um(words[index + 2]), self.um(words[index + 3]))
                index += 5
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in self.vias:
                columns = rows = 1
                step = (0.0, 0.0)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step = (self.um(words[index + 5]), self.um(words[index + 6]))
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        x = point[0] + column * step[0]
                        y = point[1] + row * step[1]
                        for via_layer, r in self.vias[word]:
                            self.shapes.append((name, via_layer, (x + r[0], y + r[1], x + r[2], y + r[3])))
            else:
                raise SystemExit(f"check_m6_reservation: unread word {word!r} in net {name}")

    def start_path(self, words, index, special):
        layer = words[index]
        index += 1
        width = self.tech["widths"].get(layer, 0.0)
        if special:
            width = self.um(words[index])
            index += 1
        return layer, width, index, None

    def add_segment(self, name, layer, width, start, end, special):
        half = width / 2
        extension = 0.0 if special else half
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        if y0 == y1:
            box = (x0 - extension, y0 - half, x1 + extension, y1 + half)
        elif x0 == x1:
            box = (x0 - half, y0 - extension, x1 + half, y1 + extension)
        else:
            box = (x0 - half, y0 - half, x1 + half, y1 + half)
        self.shapes.append((name, layer, box))


def place(rect, placement, size):
    x, y, orientation = placement
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise SystemExit(f"check_m6_reservation: orientation {orientation} is not handled")


def check_partition(layout, macro, limit):
    bands = bands_of(macro)
    problems = []
    width = macro["size"][0]
    for low, high in bands:
        covered = any(layer == "M6" and r[1] <= low + 1e-3 and r[3] >= high - 1e-3 and r[0] <= 1e-3
                      and r[2] >= width - 1e-3 for layer, r in layout.blockages)
        if not covered:
            problems.append(f"band {low:.3f} to {high:.3f} has no M6 routing blockage")
    for net, layer, box in layout.shapes:
        index = metal_index(layer)
        if index is None:
            continue
        if index > 6:
            problems.append(f"{net}: {layer} above the partition's layers at {box[0]:.3f} {box[1]:.3f}")
        elif index == 6:
            for low, high in bands:
                if box[1] < high - 1e-6 and box[3] > low + 1e-6:
                    problems.append(f"{net}: M6 at {box[0]:.3f} {box[1]:.3f} in the band {low:.3f} to {high:.3f}")
        if len(problems) >= limit:
            break
    return bands, problems


def check_top(layout, tech, macro_name, limit):
    macro = tech["macros"][macro_name]
    bands = bands_of(macro)
    size = macro["size"]
    copies = [(name, placement) for name, master, placement in layout.components if master == macro_name]
    if not copies:
        sys.exit(f"check_m6_reservation: no instance of {macro_name} in the top's DEF")
    regions = []
    for name, placement in copies:
        if placement is None:
            sys.exit(f"check_m6_reservation: {name} is not placed")
        outline = place((0.0, 0.0) + size, placement, size)
        band_boxes = [place((0.0, low, size[0], high), placement, size) for low, high in bands]
        pins = {}
        for layer, rect in macro["pins"]:
            pins.setdefault(layer, []).append(place(rect, placement, size))
        regions.append((name, outline, band_boxes, pins))

    problems = []
    checked = 0
    for net, layer, box in layout.shapes:
        index = metal_index(layer)
        if index is None or index >= TOP_FREE_LAYER:
            continue
        for name, outline, band_boxes, pins in regions:
            part = intersection(box, outline)
            if part is None:
                continue
            checked += 1
            if any(inside(part, pin, 0.001) for pin in pins.get(layer, [])):
                continue
            if index == 6 and any(inside(part, band, 0.001) for band in band_boxes):
                continue
            problems.append(f"{net}: {layer} over {name} at {part[0]:.3f} {part[1]:.3f} {part[2]:.3f} {part[3]:.3f}")
        if len(problems) >= limit:
            break
    return bands, checked, problems


def main():
    parser = argparse.ArgumentParser(description="check the reserved M6 bands at the partition or at the top")
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--abstract", required=True, help="the partition's abstract LEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", default="sawyer_score")
    parser.add_argument("--limit", type=int, default=50, help="problems to list before stopping")
    args = parser.parse_args()

    tech = read_lef(args.tech_lef)
    read_lef(args.abstract, tech)
    if args.macro not in tech["macros"]:
        sys.exit(f"check_m6_reservation: {args.abstract} has no macro {args.macro}")
    layout = Def(args.layout, tech)
    if not layout.shapes:
        sys.exit(f"check_m6_reservation: no wires in {args.layout}")

    if args.level == "partition":
        bands, problems = check_partition(layout, tech["macros"][args.macro], args.limit)
        summary = f"{len(bands)} bands, {len(layout.shapes)} shapes"
    else:
        bands, checked, problems = check_top(layout, tech, args.macro, args.limit)
        summary = f"{len(bands)} bands, {len(layout.shapes)} shapes, {checked} over partitions below M7"
    for problem in problems:
        print(problem)
    print(f"{args.level}: {summary}, {len(problems)} problems{' (listing stopped)' if len(problems) >= args.limit else ''}")
    print("FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
