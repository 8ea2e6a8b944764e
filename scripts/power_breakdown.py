#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

INPUTS = ["power/power.tcl", "power/ports.sdc", "power/mode.sdc", "power/instances.tsv", "layout/final.odb",
          "parasitics/TT.spef", "activity/activity.tcl"]

GROUPS = [
    ("memory", "SRAM macros"),
    ("register", "registers"),
    ("tree", "clock buffers and inverters"),
    ("gate", "clock gates (ICG)"),
    ("logic", "combinational cells"),
    ("partition", "partitions"),
    ("physical", "fill, taps and decaps"),
]
FLAVOURS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("none", "macros")]
RAW_FILES = ["cells.tsv", "clock_pins.tsv", "gates.tsv", "memories.tsv", "ports.tsv", "summary.txt"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def check_inputs(signoff):
    missing = [name for name in INPUTS if not (signoff / name).is_file()]
    if missing:
        fail(f"{signoff} lacks {', '.join(missing)}")


def libraries(signoff):
    text = (signoff / "power/power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        fail(f"no library list in {signoff / 'power/power.tcl'}")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    if not paths:
        fail(f"empty library list in {signoff / 'power/power.tcl'}")
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        fail(f"libraries not found: {', '.join(missing)}")
    return paths


def read_table(path):
    if not path.is_file():
        fail(f"no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def unit_of(instance):
    if instance.startswith("spare_"):
        return "(spares)"
    if "." not in instance:
        return "(top level)"
    return instance.split(".", 1)[0]


def mw(watts):
    return f"{round(watts * 1e3, 4) + 0.0:.4f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def table(header, rows, aligns=None):
    columns = [header] + rows
    widths = [max(len(str(row[index])) for row in columns) for index in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for position, row in enumerate(columns):
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
        if position == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def sdc_period(signoff, clock):
    text = (signoff / "power/mode.sdc").read_text()
    match = re.search(rf"create_clock -name {re.escape(clock)} -period (\S+)", text)
    return float(match.group(1)) if match else None


def report(signoff, raw, tolerance):
    for name in RAW_FILES:
        if not (raw / name).is_file():
            fail(f"no {raw / name}, the analysis did not finish")
    summary = dict(line.split("\t", 1) for line in (raw / "summary.txt").read_text().splitlines() if "\t" in line)
    if summary.get("complete") != "1":
        fail(f"{raw / 'summary.txt'} is not marked complete")
    design = summary.get("design", "?")

    cells = read_table(raw / "cells.tsv")
    if not cells or len(cells) != int(summary["instances"]):
        fail(f"{raw / 'cells.tsv'} holds {len(cells)} rows for {summary['instances']} instances")
    power = {}
    for row in cells:
        where = f"cells.tsv {row['instance']}"
        row["internal"] = number(row["internal_w"], where)
        row["switching"] = number(row["switching_w"], where)
        row["leakage"] = number(row["leakage_w"], where)
        row["wire_load"] = number(row["wire_load"], where)
        row["total_load"] = number(row["total_load"], where)
        power[row["instance"]] = row
    if not any(row["group"] == "register" for row in cells):
        fail("no registers found in the database")

    # group totals
    totals = {key: [0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    for row in cells:
        if row["group"] not in totals:
            fail(f"unknown group {row['group']} for {row['instance']}")
        entry = totals[row["group"]]
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"]
        entry[3] += row["leakage"]
    grand = [sum(totals[key][index] for key, _ in GROUPS) for index in range(4)]

    # the sign-off's own table
    signoff_rows = read_table(signoff / "power/instances.tsv")
    if not signoff_rows:
        fail(f"{signoff / 'power/instances.tsv'} is empty")
    reference = [0.0, 0.0, 0.0]
    reference_by_instance = {}
    for row in signoff_rows:
        values = [number(row[column], f"instances.tsv {row['instance']}")
                  for column in ("internal_w", "switching_w", "leakage_w")]
        reference_by_instance[row["instance"]] = values
        for index in range(3):
            reference[index] += values[index]
    only_here = sorted(set(power) - set(reference_by_instance))
    only_there = sorted(set(reference_by_instance) - set(power))
    worst_name, worst = "", 0.0
    for name in set(power) & set(reference_by_instance):
        mine = power[name]
        difference = abs(mine["internal"] + mine["switching"] + mine["leakage"] - sum(reference_by_instance[name]))
        if difference > worst:
            worst_name, worst = name, difference

    out = []
    out.append(f"Power breakdown of {design}")
    out.append("")
    out.append(f"Sign-off run: {signoff}")
    out.append("Corner TT, with the run's SPEF, port loads and simulated activity of every pin.")
    out.append("")

    # power by group
    rows = []
    for key, label in GROUPS:
        count, internal, switching, leakage = totals[key]
        if count == 0 and key in ("partition",):
            continue
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    rows.append(["total of this analysis", grand[0], mw(grand[1]), mw(grand[2]), mw(grand[3]), mw(sum(grand[1:]))])
    rows.append(["sign-off instances.tsv", len(signoff_rows), mw(reference[0]), mw(reference[1]), mw(reference[2]),
                 mw(sum(reference))])
    rows.append(["difference", len(cells) - len(signoff_rows), mw(grand[1] - reference[0]),
                 mw(grand[2] - reference[1]), mw(grand[3] - reference[2]), mw(sum(grand[1:]) - sum(reference))])
    out.append("Power by group (mW)")
    out.append("")
    out.append(table(["group", "cells", "internal", "switching", "leakage", "total"], rows))
    out.append("")
    clock = [totals["tree"][index] + totals["gate"][index] for index in range(4)]
    out.append(f"The clock tree ({clock[0]} buffers, inverters and gates) takes {mw(sum(clock[1:]))} mW, of which "
               f"{mw(clock[2])} mW is the switching of the clock nets they drive. The net from the clock port to the "
               "first buffer is driven by the port and is in no instance's figure.")
    if totals["partition"][0]:
        partitions = sorted(row["instance"] for row in cells if row["group"] == "partition")
        figure = sum(totals["partition"][1:])
        reason = ", as the analysis finds no power data for them" if figure == 0.0 else ""
        out.append(f"The partition instances ({', '.join(partitions)}) get {mw(figure)} mW from the database{reason}. "
                   "Their own power is taken from the partition's run and is not added here.")
    out.append(f"Total power is {sum(grand[1:]):.9e} W in this analysis and {sum(reference):.9e} W in the "
               f"sign-off's instances.tsv, a difference of {sum(grand[1:]) - sum(reference):.3e} W.")
    out.append(f"Instances in both tables: {len(set(power) & set(reference_by_instance))}, only in this analysis: "
               f"{len(only_here)}, only in the sign-off's: {len(only_there)}. "
               f"Largest difference of one instance: {worst * 1e3:.3g} mW{f' ({worst_name})' if worst_name else ''}.")
    out.append("")

    # switching split by wire and pin capacitance
    split = {"clock": [0.0, 0.0], "signal": [0.0, 0.0]}
    implied = [0.0, 0.0]
    for row in cells:
        if row["switching"] == 0.0:
            continue
        if row["total_load"] <= 0.0:
            fail(f"{row['instance']} switches {row['switching']} W with no load")
        wire = row["switching"] * row["wire_load"] / row["total_load"]
        kind = "clock" if row["group"] in ("tree", "gate") else "signal"
        split[kind][0] += wire
        split[kind][1] += row["switching"] - wire
        implied[0] += row["switching"]
        implied[1] += 0.5 * row["total_load"]
    volts = math.sqrt(implied[0] / implied[1]) if implied[1] else float("nan")
    rows = []
    for kind, label in (("signal", "signal nets"), ("clock", "clock nets")):
        wire, pin = split[kind]
        share = 100.0 * wire / (wire + pin) if wire + pin else 0.0
        rows.append([label, mw(wire), mw(pin), mw(wire + pin), f"{share:.1f}"])
    wire = split["signal"][0] + split["clock"][0]
    pin = split["signal"][1] + split["clock"][1]
    rows.append(["all nets", mw(wire), mw(pin), mw(wire + pin), f"{100.0 * wire / (wire + pin):.1f}"])
    out.append("Switching power by net kind (mW)")
    out.append("")
    out.append(table(["nets", "wire", "pins", "total", "wire %"], rows))
    out.append("")
    out.append("Each driver's switching power is split in the ratio of the wire capacitance to the whole load of "
               "its nets, both from the SPEF as the timer annotates it and weighted by the toggle rate of each "
               "output. The pin part includes the load set on output ports. "
               f"Switching power over half the toggle-weighted load gives a supply of {volts:.4f} V for the whole "
               "design, so the capacitances are those the power figures were computed with.")
    out.append("")

    # leakage by threshold flavour
    columns = {"memory": "SRAM", "register": "registers", "tree": "clock tree", "gate": "clock tree",
               "logic": "combinational", "partition": "partitions"}
    leakage = defaultdict(float)
    counts = defaultdict(int)
    for row in cells:
        if row["group"] == "physical":
            continue
        leakage[(row["vt"], columns[row["group"]])] += row["leakage"]
        counts[row["vt"]] += 1
    used = []
    for key, _ in GROUPS:
        if key in columns and totals[key][0] and (columns[key], columns[key]) not in used:
            used.append((columns[key], columns[key]))
    rows = []
    for flavour, label in FLAVOURS:
        if not counts[flavour]:
            continue
        values = [leakage[(flavour, key)] for key, _ in used]
        rows.append([label, counts[flavour]] + [uw(value) for value in values] + [uw(sum(values))])
    column_totals = [sum(leakage[(flavour, key)] for flavour, _ in FLAVOURS) for key, _ in used]
    rows.append(["total", sum(counts.values())] + [uw(value) for value in column_totals] + [uw(sum(column_totals))])
    out.append("Leakage by threshold flavour and group (uW)")
    out.append("")
    out.append(table(["flavour", "cells"] + [label for _, label in used] + ["total"], rows))
    out.append("")

    # clock roots
    ports = {row["port"]: row for row in read_table(raw / "ports.tsv")}

    def port_rate(root):
        if not root.startswith("port:"):
            return None
        port = ports.get(root[5:])
        return number(port["toggle_rate"], f"ports.tsv {root}") if port else None

    # SRAM accesses
    memories = read_table(raw / "memories.tsv")
    if totals["memory"][0] != len(memories):
        fail(f"{totals['memory'][0]} memories in the design, {len(memories)} in {raw / 'memories.tsv'}")
    roots = {(row["instance"], row["pin"]): row["root"] for row in read_table(raw / "clock_pins.tsv")}
    rows = []
    for memory in memories:
        name = memory["instance"]
        root = roots.get((name, "clk"), "")
        rate = port_rate(root)
        if rate is None or rate <= 0.0:
            fail(f"the clock of {name} does not come from a toggling port ({root or 'not traced'})")
        frequency = rate / 2.0
        clock_rate = number(memory["clock_toggle_rate"], f"memories.tsv {name}")
        edges = clock_rate / 2.0 / frequency
        entry = power[name]
        per_edge = entry["internal"] / (clock_rate / 2.0) * 1e12 if clock_rate else 0.0
        rows.append([name, f"{number(memory['enable_duty'], name):.4f}", f"{clock_rate:.4g}", root[5:],
                     f"{edges:.3f}", mw(entry["internal"]), f"{per_edge:.3f}", mw(entry["leakage"])])
    if rows:
        clk_rate = port_rate("port:clk")
        period = sdc_period(signoff, "clk")
        out.append("SRAM accesses")
        out.append("")
        out.append(table(["instance", "ce_in duty", "clk toggles/s", "clock", "clk edges/cycle", "internal mW",
                          "pJ/edge", "leakage mW"], rows))
        out.append("")
        sentence = ("The duty of ce_in is the share of cycles with an access. Clock edges per cycle are the rising "
                    "edges of the macro's clk pin per cycle of its root clock, whose frequency is half the root "
                    "port's toggle rate")
        if clk_rate:
            sentence += f" ({clk_rate / 2e9:.4f} GHz for clk"
            if period:
                sentence += f", against {1.0 / period:.4f} GHz from the {period:g} ns period of the mode's SDC"
            sentence += ")"
        out.append(sentence + ". The internal power is charged per clk edge, whatever ce_in is.")
        out.append("")

    # clock gating by unit
    gates = {}
    for row in read_table(raw / "gates.tsv"):
        gates[row["instance"]] = number(row["enable_duty"], f"gates.tsv {row['instance']}")
    units = defaultdict(lambda: {"registers": 0, "gated": 0, "enable": 0.0, "edges": 0.0, "timed": 0,
                                 "power": [0.0, 0.0, 0.0]})
    by_root = defaultdict(int)
    for row in read_table(raw / "clock_pins.tsv"):
        name = row["instance"]
        if power.get(name, {}).get("group") != "register":
            continue
        unit = units[unit_of(name)]
        unit["registers"] += 1
        by_root[row["root"]] += 1
        if row["gate"]:
            if row["gate"] not in gates:
                fail(f"{name} is gated by {row['gate']}, which has no enable activity")
            unit["gated"] += 1
            unit["enable"] += gates[row["gate"]]
        rate = port_rate(row["root"])
        if rate and row["toggle_rate"] != "NA":
            unit["edges"] += number(row["toggle_rate"], f"clock_pins.tsv {name}") / rate
            unit["timed"] += 1
        entry = power[name]
        for index, column in enumerate(("internal", "switching", "leakage")):
            unit["power"][index] += entry[column]
    registers = sum(1 for row in cells if row["group"] == "register")
    if sum(unit["registers"] for unit in units.values()) != registers:
        fail(f"{registers} registers in the design, {sum(u['registers'] for u in units.values())} traced")

    def unit_row(label, unit):
        share = 100.0 * unit["gated"] / unit["registers"] if unit["registers"] else 0.0
        enable = f"{unit['enable'] / unit['gated']:.4f}" if unit["gated"] else "-"
        edges = f"{unit['edges'] / unit['timed']:.3f}" if unit["timed"] else "-"
        internal, switching, leak = unit["power"]
        return [label, unit["registers"], unit["gated"], f"{share:.1f}", enable, edges, mw(internal), mw(switching),
                mw(leak), mw(internal + switching + leak)]

    names = sorted(name for name in units if not name.startswith("("))
    names += sorted(name for name in units if name.startswith("("))
    rows = [unit_row(name, units[name]) for name in names]
    whole = {"registers": 0, "gated": 0, "enable": 0.0, "edges": 0.0, "timed": 0, "power": [0.0, 0.0, 0.0]}
    for unit in units.values():
        for key in ("registers", "gated", "enable", "edges", "timed"):
            whole[key] += unit[key]
        for index in range(3):
            whole["power"][index] += unit["power"][index]
    rows.append(unit_row("total", whole))
    out.append("Clock gating by unit")
    out.append("")
    out.append(table(["unit", "registers", "gated", "gated %", "mean enable", "clk edges/cycle", "internal mW",
                      "switching mW", "leakage mW", "total mW"], rows))
    out.append("")
    out.append("A register is gated when its clock pin is driven by the GCLK output of an ICG cell, directly or "
               "through clock buffers and inverters. The mean enable is the duty of the nearest gate's ENA pin, "
               "averaged over the registers behind it. Clock edges per cycle are the rising edges of each register's "
               "clock pin per cycle of its root clock, so gates in series show there and not in the enable.")
    roots_text = ", ".join(f"{count} on {root.replace('port:', '').replace('logic:', 'a constant from ')}"
                           for root, count in sorted(by_root.items()))
    out.append(f"Registers by clock root: {roots_text}.")
    out.append("")

    # reconciliation
    tolerance_w = tolerance * max(sum(reference), 1e-12)
    misses = []
    for index, label in enumerate(("internal", "switching", "leakage")):
        if abs(grand[index + 1] - reference[index]) > tolerance_w:
            misses.append(label)
    if only_here or only_there:
        misses.append("instance names")
    if misses:
        out.append(f"RECONCILIATION FAIL: {', '.join(misses)} differ from the sign-off's instances.tsv "
                   f"by more than {tolerance * 100:g}% of its total")
    else:
        out.append(f"RECONCILIATION PASS: every column within {tolerance * 100:g}% of the sign-off's total")
    return "\n".join(out) + "\n", not misses


def main():
    parser = argparse.ArgumentParser(description="power tables from the raw output of power_breakdown.tcl")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("libraries", help="check a sign-off folder and print its power libraries")
    listing.add_argument("signoff", type=Path)
    tables = commands.add_parser("report", help="write the report")
    tables.add_argument("signoff", type=Path)
    tables.add_argument("raw", type=Path, help="folder of the raw tables")
    tables.add_argument("--output", type=Path, required=True)
    tables.add_argument("--tolerance", type=float, default=1e-4, help="allowed difference, share of the total")
    args = parser.parse_args()

    if not args.signoff.is_dir():
        fail(f"no sign-off folder {args.signoff}")
    check_inputs(args.signoff)
    if args.command == "libraries":
        print(" ".join(libraries(args.signoff)))
        return
    text, reconciled = report(args.signoff, args.raw, args.tolerance)
    args.output.write_text(text)
    print(text, end="")
    sys.exit(0 if reconciled else 1)


if __name__ == "__main__":
    main()
