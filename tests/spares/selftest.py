#!/usr/bin/env python3
"""Usage: selftest.py FOLDER [DEF [LEF...]]

Without DEF the layout is a small one built here.  LEF names macros beyond the platform's cells, such as the
partition's abstract in the top's DEF.
"""

import math
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_spares  # noqa: E402

SPARES = os.path.join(ROOT, "flow", "common", "spares.txt")
CHECK = os.path.join(ROOT, "scripts", "check_spares.py")
UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270


def synthetic_def(path):
    kinds, settings = check_spares.read_spares(SPARES)
    masters, _ = check_spares.read_lefs([os.path.join(check_spares.PLATFORM, lef) for lef in check_spares.LEFS])
    components = []
    nets = {}

    # 200 rows of 90 um from (5, 3), three groups by two at a pitch of 30 x 27 um
    rows = [f"ROW ROW_{index} asap7sc7p5t 5000 {3000 + index * ROW_HEIGHT} {'FS' if index % 2 else 'N'} "
            f"DO 1666 BY 1 STEP {SITE_WIDTH} 0 ;" for index in range(200)]
    centres = [(20 + 30 * column, 16.5 + 27 * line) for line in range(2) for column in range(3)]

    def place(name, master, x, y):
        row = round((y - 3) / 0.27)
        site = round((x - 5) / 0.054)
        orient = "FS" if row % 2 else "N"
        components.append(f"    - {name} {master} + FIXED ( {5000 + site * SITE_WIDTH} "
                          f"{3000 + row * ROW_HEIGHT} ) {orient} ;")

    def inputs(master):
        return [pin for pin, info in masters[master]["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    # spare groups as the flow builds them: kinds in order, a tie cell for every fanout's worth of inputs
    for group, (cx, cy) in enumerate(centres):
        prefix = f"spare_{group:02d}"
        members = [(master, f"{prefix}_{master.split('_')[0]}_{n}") for master, count in kinds.items()
                   for n in range(count)]
        tie_count = 0
        load = settings["tie_fanout"]
        placed = []
        for master, name in members:
            placed.append((master, name))
            for pin in inputs(master):
                if load >= settings["tie_fanout"]:
                    tie = f"{prefix}_tie_{tie_count}"
                    placed.append((settings["tie"], tie))
                    nets[f"{prefix}_low_{tie_count}"] = {"use": "SIGNAL", "pins": [(tie, "L")]}
                    tie_count += 1
                    load = 0
                nets[f"{prefix}_low_{tie_count - 1}"]["pins"].append((name, pin))
                load += 1
        x = cx - 4
        line = -2
        for master, name in placed:
            width = masters[master]["size"][0]
            if x + width > cx + 4:
                x = cx - 4
                line += 1
            place(name, master, x, cy + line * 0.27)
            x += width

    # functional logic: one scan chain of four flops on clk, a buffered scan enable and a little data path
    flops = [f"core_reg_{index}" for index in range(4)]
    for index, flop in enumerate(flops):
        place(flop, "SDFHx1_ASAP7_75t_R", 60 + 2 * index, 30)
    place("se_buffer", "BUFx2_ASAP7_75t_R", 60, 31)
    place("out_buffer", "BUFx2_ASAP7_75t_R", 70, 31)
    place("data_inv", "INVx1_ASAP7_75t_R", 62, 31)
    place("data_nand", "NAND2x1_ASAP7_75t_R", 64, 31)
    place("tap_0", "TAPCELL_ASAP7_75t_R", 5, 3)
    place("fill_0", "DECAPx4_ASAP7_75t_R", 90, 50)
    nets["clk"] = {"use": "CLOCK", "pins": [("PIN", "clk")] + [(flop, "CLK") for flop in flops]}
    nets["scan_en"] = {"use": "SIGNAL", "pins": [("PIN", "scan_en"), ("se_buffer", "A")]}
    nets["scan_en_tree"] = {"use": "SIGNAL", "pins": [("se_buffer", "Y")] + [(flop, "SE") for flop in flops]}
    nets["scan_in[0]"] = {"use": "SIGNAL", "pins": [("PIN", "scan_in[0]"), (flops[0], "SI")]}
    for index, flop in enumerate(flops[:-1]):
        nets[f"q_{index}"] = {"use": "SIGNAL", "pins": [(flop, "QN"), (flops[index + 1], "SI")]}
    nets["q_3"] = {"use": "SIGNAL", "pins": [(flops[3], "QN"), ("out_buffer", "A"), ("data_inv", "A")]}
    nets["scan_out[0]"] = {"use": "SIGNAL", "pins": [("out_buffer", "Y"), ("PIN", "scan_out[0]")]}
    nets["data_a"] = {"use": "SIGNAL", "pins": [("data_inv", "Y"), ("data_nand", "A"), ("data_nand", "B")]}
    nets["data_b"] = {"use": "SIGNAL", "pins": [("data_nand", "Y")] + [(flop, "D") for flop in flops]}

    ports = ["clk", "scan_en", "scan_in[0]", "scan_out[0]"]
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_test ;\n"
                     f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( 100000 60000 ) ;\n")
        handle.write("\n".join(rows) + "\n")
        handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(ports)} ;\n")
        for port in ports:
            direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
            handle.write(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;\n")
        handle.write(f"END PINS\nNETS {len(nets)} ;\n")
        for name, net in nets.items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in net["pins"])
            handle.write(f"    - {name} {pins} + USE {net['use']} ;\n")
        handle.write("END NETS\nEND DESIGN\n")


# faults, each on the text of a DEF
def net_span(text, net):
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    start = re.compile(rf"^    - {re.escape(net)} ", re.M).search(text, nets.end())
    if not start:
        raise SystemExit(f"selftest: no net {net}")
    end = re.compile(r"^    - |^END NETS", re.M).search(text, start.end())
    return start.start(), end.start()


def drop_connection(text, instance, pin):
    connection = f" ( {instance} {pin} )"
    if connection not in text:
        raise SystemExit(f"selftest: no connection {instance} {pin}")
    return text.replace(connection, "", 1)


def add_connection(text, net, instance, pin):
    start, _ = net_span(text, net)
    head = f"    - {net} "
    return text[:start] + head + f"( {instance} {pin} ) " + text[start + len(head):]


def add_net(text, net, connections):
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    end = text.index("\nEND NETS")
    text = text[:end] + f"\n    - {net} {pins} + USE SIGNAL ;" + text[end:]
    return re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)


def move_pin(text, instance, pin, net):
    return add_connection(drop_connection(text, instance, pin), net, instance, pin)


def use_gate(text, gate, target, load=True):
    text = move_pin(text, gate, "A", target["functional"])
    connections = [(gate, "Y")]
    if load:
        text = drop_connection(text, *target["foreign"])
        connections.append(target["foreign"])
    return add_net(text, f"eco_{gate}", connections)


def use_flops(text, flops, target, clocked=True):
    text = move_pin(text, flops[0], "D", target["functional"])
    text = drop_connection(text, *target["foreign"])
    for index, flop in enumerate(flops):
        if clocked:
            text = move_pin(text, flop, "CLK", target["clock"])
        if index + 1 < len(flops):
            text = drop_connection(text, flops[index + 1], "D")
            load = (flops[index + 1], "D")
        else:
            load = target["foreign"]
        text = add_net(text, f"eco_{flop}", [(flop, "QN"), load])
    return text


def stitch_flop(text, flop, target, enable=True):
    text = move_pin(text, flop, "CLK", target["clock"])
    text = move_pin(text, flop, "D", target["functional"])
    text = drop_connection(text, *target["link_sink"])
    text = move_pin(text, flop, "SI", target["link"])
    if enable:
        text = move_pin(text, flop, "SE", target["enable"])
    return add_net(text, f"eco_{flop}", [(flop, "QN"), target["link_sink"]])


def drop_group(text, group, tie_nets):
    text = re.sub(rf"^    - {group}_\S+ \S+ \+ (?:FIXED|PLACED).*\n", "", text, flags=re.M)
    for name in tie_nets:
        start, end = net_span(text, name)
        text = text[:start] + text[end:]
    return text


def drop_cell(text, name, pins):
    text = re.sub(rf"^    - {name} \S+ \+ (?:FIXED|PLACED).*\n", "", text, flags=re.M)
    for pin in pins:
        text = drop_connection(text, name, pin)
    return text


def move_group(text, group, dy):
    def shift(match):
        return f"{match.group(1)}( {match.group(2)} {int(match.group(3)) + dy} )"
    return re.sub(rf"^(    - {group}_\S+ \S+ \+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)", shift, text, flags=re.M)


def unfix(text, name):
    return re.sub(rf"^(    - {name} \S+ \+ )FIXED", r"\1PLACED", text, count=1, flags=re.M)


def pick_targets(path, lefs):
    masters, _ = check_spares.read_lefs([os.path.join(check_spares.PLATFORM, lef) for lef in check_spares.LEFS]
                                        + lefs)
    design = check_spares.read_def(path)
    spares = {name for name in design["components"] if name.startswith("spare_")}
    scan = check_spares.scan_nets(design, masters, spares)
    simple = re.compile(r"^[\w\[\]]+$")

    def plain(name, ports=False):
        return simple.match(name) and all((ports or instance != "PIN") and instance not in spares
                                          and simple.match(instance) for instance, _ in design["nets"][name])

    functional = next(name for name, connections in design["nets"].items()
                      if design["use"][name] == "SIGNAL" and name not in scan and len(connections) >= 2
                      and plain(name))
    clock = next(name for name in design["nets"] if design["use"][name] == "CLOCK" and plain(name, ports=True))
    enable = next(name for name, reason in scan.items() if "scan_en" in reason and plain(name, ports=True))
    chain = next(name for name, reason in scan.items() if "reaches SI" in reason and plain(name))
    link = next(name for name in scan if simple.match(name)
                and any(pin == "SI" and instance not in spares for instance, pin in design["nets"][name]))
    link_sink = next((re.sub(r"([\[\]])", r"\\\1", instance), pin) for instance, pin in design["nets"][link]
                     if pin == "SI" and instance not in spares)
    foreign = next((instance, pin) for instance, pin in design["nets"][functional]
                   if masters[design["components"][instance]["master"]]["pins"][pin]["direction"] == "INPUT")
    groups = sorted({name[:8] for name in spares})
    centres = {}
    for group in groups:
        points = []
        for name in spares:
            if name.startswith(group + "_"):
                component = design["components"][name]
                width, height = masters[component["master"]]["size"]
                points.append((component["x"] / design["units"] + width / 2,
                               component["y"] / design["units"] + height / 2))
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    tie_nets = {group: sorted(name for name, connections in design["nets"].items()
                              if any(instance.startswith(f"{group}_tie_") and pin == "L"
                                     for instance, pin in connections))
                for group in (groups[0], groups[-1])}
    return {"functional": functional, "clock": clock, "enable": enable, "chain": chain, "foreign": foreign,
            "link": link, "link_sink": link_sink,
            "first": groups[0], "last": groups[-1], "tie_nets": tie_nets, "centres": centres}


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    lefs = sys.argv[3:]
    os.makedirs(folder, exist_ok=True)
    if len(sys.argv) > 2:
        clean = sys.argv[2]
    else:
        clean = os.path.join(folder, "synthetic.def")
        synthetic_def(clean)
    text = open(clean).read()
    target = pick_targets(clean, lefs)
    group = target["first"]
    nand = f"{group}_NAND2x1_3"
    inverter = f"{group}_INVx1_0"
    flop = f"{group}_SDFHx1_0"
    tie_net = target["tie_nets"][group][0]
    used_file = os.path.join(folder, "used.txt")
    inverters = len(re.findall(r"^    - spare_\d+_INVx1_\d+ ", text, re.M))
    groups = len(re.findall(r"^    - spare_\d+_tie_0 TIELO", text, re.M))
    _, settings = check_spares.read_spares(SPARES)
    eco_reach = settings["reach"] + settings["pitch"]
    x0, y0 = target["centres"][group]
    region = [other for other, (x, y) in sorted(target["centres"].items()) if math.hypot(x - x0, y - y0) <= eco_reach]
    region_flops = [name for other in region for name in re.findall(rf"^    - ({other}_SDFHx1_\d+) ", text, re.M)]
    print(f"selftest on {clean}: group {group}, functional net {target['functional']}, "
          f"clock net {target['clock']}, scan enable net {target['enable']}, chain net {target['chain']}, "
          f"link {target['link']} to {target['link_sink'][0]}, "
          f"flops of {', '.join(region)} for the ECO reach")

    cases = [
        ("clean layout", None, set(), []),
        ("group removed", lambda: drop_group(text, group, target["tie_nets"][group]), {"group", "reach"},
         [rf"{group} missing", r"FAIL reach: .* um from"]),
        ("last group removed", lambda: drop_group(text, target["last"], target["tie_nets"][target["last"]]), {"reach"}, [r"FAIL reach: .* points beyond"]),
        ("one cell removed, its group no longer counts for the reach", lambda: drop_cell(text, nand, ["A", "B"]),
         {"group", "reach"},
         [rf"FAIL group: {group}: 3 of 4 NAND2x1_ASAP7_75t_R"]),
        ("input on a functional net",
         lambda: add_connection(drop_connection(text, inverter, "A"), target["functional"], inverter, "A"),
         {"tie"}, [rf"FAIL tie: {inverter} A on net {re.escape(target['functional'])}, not a tie net of {group}"]),
        ("output on a net", lambda: add_connection(text, target["functional"], inverter, "Y"), {"output"},
         [rf"FAIL output: {inverter} Y drives net {re.escape(target['functional'])}"]),
        ("flop clock on a clock net",
         lambda: add_connection(drop_connection(text, flop, "CLK"), target["clock"], flop, "CLK"),
         {"tie", "clock"}, [rf"FAIL clock: {flop} CLK on clock net {re.escape(target['clock'])} \(USE CLOCK\)"]),
        ("group moved 40 um", lambda: move_group(text, group, 40 * UNITS), {"reach"},
         [r"FAIL reach: worst row point .* um from"]),
        ("input on the scan enable net",
         lambda: add_connection(drop_connection(text, inverter, "A"), target["enable"], inverter, "A"),
         {"tie", "scan"}, [rf"FAIL scan: {inverter} A on net {re.escape(target['enable'])}, which is on the scan_en"]),
        ("input on a scan chain net",
         lambda: add_connection(drop_connection(text, inverter, "A"), target["chain"], inverter, "A"),
         {"tie", "scan"}, [rf"FAIL scan: {inverter} A on net {re.escape(target['chain'])}, which reaches SI of flop"]),
        ("functional pin on a tie net",
         lambda: add_connection(drop_connection(text, *target["foreign"]), tie_net, *target["foreign"]),
         {"tie"}, [rf"FAIL tie: net {tie_net} carries {re.escape(' '.join(target['foreign']))}, which is not"]),
        ("spare not fixed", lambda: unfix(text, nand), {"fixed"}, [rf"FAIL fixed: {nand} is PLACED"]),
        ("used gate on a net of its own, its group no longer full", lambda: use_gate(text, inverter, target), set(),
         [rf"^INVx1_ASAP7_75t_R +{inverters} +[\d.]+ +{inverters - 1} +[\d.]+$",
          rf"^full groups of unused spares +{groups - 1}$", r"^PASS reserve: ", r"^INFO reach: "], [inverter]),
        ("used flops of the region within the ECO reach, every flop used",
         lambda: use_flops(text, region_flops, target),
         {"reserve"}, [rf"FAIL reserve: the nearest 2 free SDFHx1_ASAP7_75t_R of row point .* reach to "
                       rf"(inf|[\d.]+) um, ECO reach {eco_reach:g} um"], region_flops),
        ("used spare left unconnected", None, {"used", "connected"},
         [rf"FAIL used: {inverter} is listed, but its inputs are on its tie nets",
          rf"FAIL connected: used {inverter} drives no net"], [inverter]),
        ("connected spare not listed", lambda: use_gate(text, inverter, target), {"used", "tie", "output"},
         [rf"FAIL used: {inverter} is not listed, but its A is on net {re.escape(target['functional'])}"], []),
        ("used gate without a load", lambda: use_gate(text, inverter, target, load=False), {"connected"},
         [rf"FAIL connected: used {inverter} Y drives net eco_{inverter}, which has no load"], [inverter]),
        ("used gate with its input on a net without a driver",
         lambda: add_net(drop_connection(use_gate(text, inverter, target), inverter, "A"), "eco_open",
                         [(inverter, "A")]),
         {"connected"}, [rf"FAIL connected: used {inverter} A on net eco_open, which has no driver"], [inverter]),
        ("used spare beside the driver of a functional net",
         lambda: add_connection(move_pin(text, inverter, "A", target["functional"]), target["functional"],
                                inverter, "Y"),
         {"connected"}, [rf"FAIL connected: used {inverter} Y drives net {re.escape(target['functional'])} beside "],
         [inverter]),
        ("used flop left on its tie net at CLK", lambda: use_flops(text, [flop], target, clocked=False), {"clock"},
         [rf"FAIL clock: used {flop} CLK on net {tie_net}, not a clock net"], [flop]),
        ("used flop with its scan enable on a functional net",
         lambda: move_pin(use_flops(text, [flop], target), flop, "SE", target["functional"]),
         {"scan"}, [rf"FAIL scan: used {flop} has SE on net {re.escape(target['functional'])} and SI on net "
                    rf"{tie_net}, neither"], [flop]),
        ("used flop stitched into a chain", lambda: stitch_flop(text, flop, target), set(), [r"^PASS reserve: "],
         [flop]),
        ("used flop on a chain with its scan enable tied", lambda: stitch_flop(text, flop, target, enable=False),
         {"scan"}, [rf"FAIL scan: used {flop} has SE on net {tie_net} and SI on net {re.escape(target['link'])}, "
                    rf"neither"], [flop]),
        ("used spare not in the layout", None, {"used"}, [r"FAIL used: spare_99_INVx1_0 is not a spare"],
         ["spare_99_INVx1_0"]),
    ]

    misses = []
    for case in cases:
        name, derive, rules, patterns = case[:4]
        used = case[4] if len(case) > 4 else None
        path = clean
        if derive:
            path = os.path.join(folder, "fault.def")
            with open(path, "w") as handle:
                handle.write(derive())
        command = [sys.executable, CHECK, path, "--spares", SPARES] + [word for lef in lefs for word in ("--lef", lef)]
        if used is not None:
            with open(used_file, "w") as handle:
                handle.write("".join(f"{name}\n" for name in used))
            command += ["--used", used_file]
        result = subprocess.run(command, capture_output=True, text=True)
        if derive:
            os.remove(path)
        failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
        wanted = 1 if rules else 0
        absent = [pattern for pattern in patterns if not re.search(pattern, result.stdout, re.M)]
        good = result.returncode == wanted and failed == rules and not absent
        print(f"{'PASS' if good else 'FAIL'} {name}: exit {result.returncode}, failed rules "
              f"{', '.join(sorted(failed)) or 'none'}")
        for line in result.stdout.splitlines():
            if line.startswith("FAIL "):
                print(f"    {line}")
        if not good:
            misses.append(name)
            print(f"    expected exit {wanted}, rules {sorted(rules)}, missing {absent}")
            print(result.stdout[-2000:] + result.stderr[-2000:])

    print(f"{len(cases) - len(misses)} of {len(cases)} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
