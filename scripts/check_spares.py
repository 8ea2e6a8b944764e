#!/usr/bin/env python3
"""Check the spare cell groups of a routed DEF and report their share of the level.

Usage: check_spares.py DEF [--spares FILE] [--lef FILE]... [--used FILE] [--report FILE]

Exits 1 on any failed rule, and 2 when an input cannot be read.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
]
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)_(\d+)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class InputError(Exception):
    pass


def read_spares(path):
    kinds = {}
    settings = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "tie":
            settings["tie"] = words[1]
            settings["tie_fanout"] = int(words[2])
        elif words[0] in ("pitch", "reach"):
            settings[words[0]] = float(words[1])
        else:
            kinds[words[0]] = int(words[1])
    for key in ("tie", "reach"):
        if key not in settings:
            raise InputError(f"{path} has no {key} line")
    if not kinds:
        raise InputError(f"{path} names no spare cells")
    return kinds, settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif words[0] == "END":
                if len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] in (macro, site):
                    macro = site = None
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE"):
                masters[macro]["pins"][pin][words[0].lower()] = words[1]
    return masters, sites


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "use": {}}
    section = None
    entry = []
    net = None
    connecting = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count_x": int(words[7]), "count_y": int(words[9]),
                                       "step_x": int(words[11]), "step_y": int(words[12])})
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            entry += words
            if words[-1] != ";":
                continue
            name, master = clean(entry[1]), entry[2]
            status, x, y, orient = "UNPLACED", 0, 0, "N"
            for index, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "COVER"):
                    status, x, y, orient = word, int(entry[index + 2]), int(entry[index + 3]), entry[index + 5]
            design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
            entry = []
            continue

        # nets: the connections stand before the first '+', routing after it
        if words[0] == "-":
            net = clean(words[1])
            design["nets"][net] = []
            design["use"][net] = "SIGNAL"
            connecting = True
            line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
        if connecting:
            head = line.split("+", 1)[0]
            design["nets"][net] += [(clean(instance), clean(pin)) for instance, pin in CONNECTION.findall(head)
                                    if instance != "*"]
            if "+" in line or ";" in head:
                connecting = False
        if "USE" in words:
            index = words.index("USE")
            if index > 0 and words[index - 1] == "+":
                design["use"][net] = words[index + 1]
    if "units" not in design or not design["rows"] or not design["components"]:
        raise InputError(f"{path} has no units, rows or components")
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def fail(self, rule, detail):
        print(f"FAIL {rule}: {detail}")
        self.failed += 1

    def passed(self, rule, detail):
        print(f"PASS {rule}: {detail}")


def scan_nets(design, masters, spares):
    nets = design["nets"]
    pin_net = {}
    drivers = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = name
            if instance != "PIN":
                master = masters[design["components"][instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[name] = (instance, pin)

    # sinks are followed back through repeaters, sources forward
    found = {}
    backward = []
    forward = []
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    backward.append((name, f"reaches port {pin}"))
                elif pin.startswith("scan_in"):
                    forward.append((name, f"comes from port {pin}"))
                elif pin == "scan_en":
                    forward.append((name, "is on the scan_en net from port scan_en"))
                continue
            if instance in spares:
                continue
            master = masters[design["components"][instance]["master"]]
            if master["class"] == "BLOCK":
                if re.match(r"scan_(in|en)", pin):
                    backward.append((name, f"reaches {pin} of {instance}"))
                elif pin.startswith("scan_out"):
                    forward.append((name, f"comes from {pin} of {instance}"))
            elif pin in ("SI", "SE"):
                backward.append((name, f"reaches {pin} of flop {instance}"))

    for name, reason in forward:
        seen = set()
        queue = [name]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found.setdefault(current, reason)
            for instance, pin in nets[current]:
                if instance != "PIN" and pin == "A" and REPEATER.match(design["components"][instance]["master"]):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        queue.append(output)
    seen = set()
    while backward:
        name, reason = backward.pop()
        if name in seen:
            continue
        seen.add(name)
        found.setdefault(name, reason)
        driver = drivers.get(name)
        if driver and REPEATER.match(design["components"][driver[0]]["master"]):
            source = pin_net.get((driver[0], "A"))
            if source:
                backward.append((source, reason))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spares",
                        default=os.path.join(os.path.dirname(__file__), "..", "flow", "common", "spares.txt"))
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's cell libraries")
    parser.add_argument("--used", help="spares taken by a metal-only ECO, one instance name a line; the layout is "
                        "then judged by the rules after an ECO")
    parser.add_argument("--report", help="write the spare report here too")
    args = parser.parse_args()

    try:
        kinds, settings = read_spares(args.spares)
        masters, sites = read_lefs([os.path.join(PLATFORM, lef) for lef in LEFS] + args.lef)
        design = read_def(args.def_file)
        eco = args.used is not None
        used = set()
        if eco:
            used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
            if "pitch" not in settings:
                raise InputError(f"{args.spares} has no pitch line, which the ECO reach needs")
    except (OSError, ValueError, IndexError, InputError) as error:
        print(f"FAIL inputs: {error}")
        return 2
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    missing_sites = sorted({row["site"] for row in design["rows"] if row["site"] not in sites})
    if unknown or missing_sites:
        print(f"FAIL inputs: not in the LEFs: {' '.join(unknown + missing_sites)}")
        return 2

    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    tie_master = settings["tie"]
    short_names = {master.split("_")[0]: master for master in kinds}
    checks = Checks()

    # groups by name
    groups = defaultdict(list)
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            checks.fail("name", f"{name} is not spare_NN_<kind>_<n>")
            continue
        groups[match.group(1)].append(name)
    spares = {name for members in groups.values() for name in members}
    if not groups:
        checks.fail("groups", f"no spare cells in {args.def_file}")
    numbers = sorted(int(number) for number in groups)
    for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []:
        checks.fail("group", f"spare_{number:02d} missing, the groups run from spare_00 to spare_{numbers[-1]:02d}")

    def pins_of(name, direction):
        master = masters[components[name]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] / units + width / 2, component["y"] / units + height / 2

    # contents, placement status and tie nets of each group
    pin_net = {connection: net for net, connections in nets.items() for connection in connections}
    complete_groups = set()
    tie_nets = {}
    for group, members in sorted(groups.items()):
        prefix = f"spare_{group}"
        counts = Counter(components[name]["master"] for name in members)
        complete = True
        for master, count in kinds.items():
            if counts[master] < count:
                checks.fail("group", f"{prefix}: {counts[master]} of {count} {master}")
                complete = False
        ties = [name for name in members if components[name]["master"] == tie_master]
        if not ties:
            checks.fail("group", f"{prefix}: no tie cell {tie_master}")
            complete = False
        for name in members:
            master = components[name]["master"]
            kind = SPARE_NAME.match(name).group(2)
            expected = tie_master if kind == "tie" else short_names.get(kind)
            if master != expected:
                checks.fail("group", f"{name} is {master}, its name asks for {expected}")
            if components[name]["status"] != "FIXED":
                checks.fail("fixed", f"{name} is {components[name]['status']}")
        if complete:
            complete_groups.add(prefix)
        for name in ties:
            for pin in pins_of(name, "OUTPUT"):
                if (name, pin) in pin_net:
                    tie_nets[pin_net[(name, pin)]] = prefix

    # spares that the layout uses: an input off its group's tie nets, or a loaded output
    in_layout = {}
    for name in sorted(spares):
        if components[name]["master"] == tie_master:
            continue
        prefix = f"spare_{SPARE_NAME.match(name).group(1)}"
        for pin in pins_of(name, "INPUT"):
            net = pin_net.get((name, pin))
            if tie_nets.get(net) != prefix:
                in_layout.setdefault(name, f"its {pin} is on {f'net {net}' if net else 'no net'}")
        for pin in pins_of(name, "OUTPUT"):
            if (name, pin) in pin_net:
                in_layout.setdefault(name, f"its {pin} drives net {pin_net[(name, pin)]}")
    taken = (used | set(in_layout)) & spares if eco else set()

    centres = {}
    for group, members in groups.items():
        points = [centre(name) for name in members]
        centres[f"spare_{group}"] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    full = {prefix: centres[prefix] for prefix in sorted(complete_groups)
            if not taken.intersection(groups[prefix[6:]])}

    # row points every 1 um along each row's middle
    row_points = []
    for row in design["rows"]:
        site_width, site_height = sites[row["site"]]
        for line in range(row["count_y"]):
            x0 = row["x"] / units
            y = (row["y"] + line * row["step_y"]) / units + site_height / 2
            x1 = x0 + (row["count_x"] - 1) * row["step_x"] / units + site_width
            row_points += [(x0 + step, y) for step in range(int(x1 - x0) + 1)] + [(x1, y)]

    # reach of every row point to the nearest full group; after an ECO it is only reported
    worst = (0.0, None, None)
    beyond = 0
    for x, y in row_points:
        distance, nearest = min(((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in full.items()),
                                default=(math.inf, None))
        if distance > settings["reach"]:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, (x, y), nearest)
    distance, point, nearest = worst
    where = f"({point[0]:.1f}, {point[1]:.1f})" if point else "none"
    detail = (f"worst row point {where} is {distance:.1f} um from {nearest or 'any full group'}, "
              f"reach {settings['reach']:g} um, {beyond} of {len(row_points)} points beyond, {len(full)} full groups")
    if eco:
        print(f"INFO reach: {detail}")
    elif beyond:
        checks.fail("reach", detail)
    else:
        checks.passed("reach", detail)

    # after an ECO, every row point keeps a full group's count of each kind among the free spares within the
    # ECO reach; the distance to a kind is where that count is first gathered, nearest group centres first
    kind_worst = {}
    if eco:
        eco_reach = settings["reach"] + settings["pitch"]
        free_by_group = {prefix: Counter(components[name]["master"] for name in groups[prefix[6:]]
                                         if name not in taken) for prefix in centres}
        kind_worst = {master: [0.0, None, 0] for master in kinds}
        for x, y in row_points:
            order = sorted((math.hypot(x - cx, y - cy), prefix) for prefix, (cx, cy) in centres.items())
            for master, need in kinds.items():
                gathered = 0
                reach = math.inf
                for distance_to, prefix in order:
                    gathered += free_by_group[prefix][master]
                    if gathered >= need:
                        reach = distance_to
                        break
                record = kind_worst[master]
                if reach > eco_reach:
                    record[2] += 1
                if record[1] is None or reach > record[0]:
                    record[0], record[1] = reach, (x, y)
        short = False
        for master, (reach, (x, y), count) in kind_worst.items():
            if count:
                short = True
                checks.fail("reserve", f"the nearest {kinds[master]} free {master} of row point ({x:.1f}, {y:.1f}) "
                                       f"reach to {reach:.1f} um, ECO reach {eco_reach:g} um, "
                                       f"{count} of {len(row_points)} points beyond")
        if not short:
            master, (reach, (x, y), _) = max(kind_worst.items(), key=lambda item: item[1][0])
            checks.passed("reserve", f"every row point has a full group's count of every kind free within "
                                     f"{eco_reach:g} um, worst {master} at {reach:.1f} um from ({x:.1f}, {y:.1f})")

    # ties and outputs
    inputs_of_group = defaultdict(set)
    for group, members in groups.items():
        for name in members:
            if components[name]["master"] != tie_master:
                inputs_of_group[f"spare_{group}"].update((name, pin) for pin in pins_of(name, "INPUT"))
    for group, members in sorted(groups.items()):
        prefix = f"spare_{group}"
        for name in members:
            if name in used or components[name]["master"] == tie_master:
                continue
            for pin in pins_of(name, "INPUT"):
                net = pin_net.get((name, pin))
                if net is None:
                    checks.fail("tie", f"{name} {pin} has no net")
                elif tie_nets.get(net) != prefix:
                    checks.fail("tie", f"{name} {pin} on net {net}, not a tie net of {prefix}")
            for pin in pins_of(name, "OUTPUT"):
                if (name, pin) in pin_net:
                    checks.fail("output", f"{name} {pin} drives net {pin_net[(name, pin)]}")
    for net, prefix in sorted(tie_nets.items()):
        for instance, pin in nets[net]:
            if components.get(instance, {}).get("master") == tie_master and instance.startswith(prefix + "_"):
                continue
            if (instance, pin) not in inputs_of_group[prefix]:
                checks.fail("tie", f"net {net} carries {instance} {pin}, which is not a spare input of {prefix}")

    drivers = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(pin, {}).get(
                    "direction") == "OUTPUT":
                drivers[net].append((instance, pin))

    def on_chain(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if any(instance == "PIN" and pin.startswith("scan_in") for instance, pin in nets[net]):
                return True
            for instance, pin in drivers[net]:
                master = masters[components[instance]["master"]]
                if "SI" in master["pins"] or (master["class"] == "BLOCK" and pin.startswith("scan_out")):
                    return True
            repeaters = [instance for instance, _ in drivers[net] if REPEATER.match(components[instance]["master"])]
            net = pin_net.get((repeaters[0], "A")) if repeaters else None
        return False

    # clock and scan nets; a used spare may only take a clock on a clock pin, and a used flop is either off the
    # chains with SE and SI tied, or stitched with SE on a scan enable net and SI on a chain
    scan = scan_nets(design, masters, spares)
    for name in sorted(spares):
        master = masters[components[name]["master"]]
        for pin in master["pins"]:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            if design["use"][net] == "CLOCK" and not (name in used and master["pins"][pin]["use"] == "CLOCK"):
                checks.fail("clock", f"{name} {pin} on clock net {net} (USE CLOCK)")
            if net in scan and name not in used:
                checks.fail("scan", f"{name} {pin} on net {net}, which {scan[net]}")
        if name in used and "SI" in master["pins"] and "SE" in master["pins"]:
            prefix = f"spare_{SPARE_NAME.match(name).group(1)}"
            enable, chain = pin_net.get((name, "SE")), pin_net.get((name, "SI"))
            tied = tie_nets.get(enable) == prefix and tie_nets.get(chain) == prefix
            stitched = (enable in scan and re.search(r"scan_en|reaches SE", scan[enable])
                        and chain not in tie_nets and on_chain(chain))
            if not tied and not stitched:
                checks.fail("scan", f"used {name} has SE on net {enable} and SI on net {chain}, neither both on tie "
                                    f"nets of its group nor SE on a scan enable net and SI on a chain")
    for name in sorted(used - spares):
        checks.fail("used", f"{name} is not a spare of this layout")

    # the used list against the layout, and the connections of every used spare
    if eco:
        for name in sorted((used & spares) - set(in_layout)):
            checks.fail("used", f"{name} is listed, but its inputs are on its tie nets and its outputs are open")
        for name in sorted(set(in_layout) - used):
            checks.fail("used", f"{name} is not listed, but {in_layout[name]}")
    for name in sorted(taken - {name for name in spares if components[name]["master"] == tie_master}):
        master = masters[components[name]["master"]]
        for pin in pins_of(name, "INPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                checks.fail("connected", f"used {name} {pin} has no net")
            elif not drivers[net] and net not in tie_nets and all(instance != "PIN" for instance, _ in nets[net]):
                checks.fail("connected", f"used {name} {pin} on net {net}, which has no driver")
            elif master["pins"][pin]["use"] == "CLOCK" and design["use"][net] != "CLOCK":
                checks.fail("clock", f"used {name} {pin} on net {net}, not a clock net (USE CLOCK)")
        outputs = [pin for pin in pins_of(name, "OUTPUT") if (name, pin) in pin_net]
        if not outputs:
            checks.fail("connected", f"used {name} drives no net")
        for pin in outputs:
            net = pin_net[(name, pin)]
            others = [f"{instance} {other}" for instance, other in drivers[net] if (instance, other) != (name, pin)]
            if len(nets[net]) < 2:
                checks.fail("connected", f"used {name} {pin} drives net {net}, which has no load")
            if others:
                checks.fail("connected", f"used {name} {pin} drives net {net} beside {', '.join(others)}")

    # spare report
    std_area = 0.0
    left_out = Counter()
    for component in components.values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        if master["class"] in LEFT_OUT_CLASSES:
            left_out[component["master"]] += 1
            continue
        std_area += master["size"][0] * master["size"][1]
    rows_area = sum(sites[row["site"]][0] * sites[row["site"]][1] * row["count_x"] * row["count_y"]
                    for row in design["rows"])
    by_master = Counter(components[name]["master"] for name in spares)
    free = Counter(components[name]["master"] for name in spares if name not in taken)
    lines = [f"spare cells of {design.get('name', '?')} in {args.def_file}", ""]
    header = f"{'cell':24} {'count':>6} {'area, um2':>10}" + (f" {'free':>6} {'reach, um':>10}" if eco else "")
    lines += [header, "-" * len(header)]
    spare_area = 0.0
    for master in list(kinds) + [tie_master] + sorted(set(by_master) - set(kinds) - {tie_master}):
        width, height = masters[master]["size"] if master in masters else (0.0, 0.0)
        area = by_master[master] * width * height
        spare_area += area
        reach = f"{kind_worst[master][0]:10.1f}" if master in kind_worst else f"{'':10}"
        lines.append((f"{master:24} {by_master[master]:6d} {area:10.2f}"
                      + (f" {free[master]:6d} {reach}" if eco else "")).rstrip())
    lines.append(f"{'total':24} {len(spares):6d} {spare_area:10.2f}"
                 + (f" {sum(free.values()):6d}" if eco else ""))
    share = 100 * spare_area / std_area if std_area else 0.0
    lines += [
        "",
        f"{'groups':38} {len(groups):10d}",
        f"{'full groups of unused spares':38} {len(full):10d}",
        f"{'standard-cell area, um2':38} {std_area:10.1f}",
        f"{'spare share of it':38} {share:9.2f}%",
        f"{'rows area, um2':38} {rows_area:10.1f}",
        f"{'utilization with spares':38} {100 * std_area / rows_area:9.2f}%",
        f"{'utilization without spares':38} {100 * (std_area - spare_area) / rows_area:9.2f}%",
        f"{'worst reach, um':38} {distance:10.1f}",
    ]
    if eco:
        lines += [
            f"{'spares used, listed':38} {len(used):10d}",
            f"{'spares used in the layout':38} {len(in_layout):10d}",
            f"{'ECO reach, um':38} {settings['reach'] + settings['pitch']:10.1f}",
            f"{'worst reach to a kind, um':38} {max(record[0] for record in kind_worst.values()):10.1f}",
        ]
    lines += [
        "",
        "left out of the standard-cell area (fill and taps, by LEF class):",
    ]
    lines += [f"  {master:26} {count:7d}" for master, count in sorted(left_out.items())] or ["  none"]
    print()
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print()
    if checks.failed:
        print(f"spares: {checks.failed} failures")
        return 1
    print(f"spares: every rule holds for {len(spares)} cells in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
