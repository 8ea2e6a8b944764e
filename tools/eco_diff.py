#!/usr/bin/env python3
"""List the endpoints at which a new synthesis differs from the base's, by the equivalence checker.

Usage: eco_diff.py TOP BASE.v NEW.v FOLDER --lib FILE... [--clock NAME...]

Registers are paired by name and compared from matching start states, so logic that the two syntheses
built differently where no reachable state tells them apart is not listed.  A register of the new
synthesis that the base lacks gets a placeholder in a copy of the base, of the same cell and clock with
its data input tied low, so that its own input and every endpoint that reads it are listed as changed.
The checker stops at the first differences, so these are cut in both copies and the rest compared again,
until every point is equal.  Writes FOLDER/changed.txt,
one endpoint a line (INSTANCE/D, INSTANCE/PIN of a box, or an output port).  Exits 0 when the list is
complete, 2 when the checker gave no full answer.
"""

import argparse
import json
import re
import os
import shutil
import subprocess
import sys


def endpoint(name):
    if name.endswith(":data"):
        return name[:-len(":data")] + "/D"
    if ":" in name:
        head, tail = name.rsplit(":", 1)
        return f"{head}/{tail}"
    return name


def instance_text(netlist, name):
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*(\S+)\s+" + escaped + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not match:
        raise SystemExit(f"eco_diff: no instance {name} in the new synthesis")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
    return match.group(1), pins


def add_placeholders(base_path, new_path, top, names):
    base = open(base_path).read()
    new = open(new_path).read()
    lines = []
    for index, name in enumerate(names):
        cell, pins = instance_text(new, name)
        clock = pins.get("CLK")
        if clock is None or not re.search(r"(wire|input)\s[^;]*\b" + re.escape(clock) + r"\b", base):
            raise SystemExit(f"eco_diff: the clock {clock} of the new register {name} is not a net of the base")
        output = "QN" if "QN" in pins else "Q"
        lines.append(f"  wire eco_placeholder_{index};\n")
        lines.append(f"  {cell} \\{name}  ( .{output}(eco_placeholder_{index}), .CLK({clock}), .D(1'b0) );\n")
    module = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", base, re.M | re.S)
    if not module:
        raise SystemExit(f"eco_diff: no module {top} in the base")
    end = module.end() - len("endmodule")
    with open(base_path, "w") as handle:
        handle.write(base[:end] + "".join(lines) + base[end:])


def cut_input(path, name):
    netlist = open(path).read()
    escaped = re.escape("\\" + name) if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else re.escape(name)
    match = re.search(r"^\s*\S+\s+" + escaped + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not match:
        raise SystemExit(f"eco_diff: no register {name} in {path}")
    pins, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(1'b0)", match.group(1))
    if count != 1:
        raise SystemExit(f"eco_diff: register {name} in {path} has no single data pin")
    with open(path, "w") as handle:
        handle.write(netlist[:match.start(1)] + pins + netlist[match.end(1):])


def run_checker(folder):
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "run.log"), "a") as handle:
        handle.write(result.stdout + result.stderr)
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            return result, json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco_diff: no report from the checker ({error}), exit {result.returncode}", file=sys.stderr)
        return result, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("top")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("folder")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    # the checker refuses links and inputs in its own folder
    folder = os.path.realpath(arguments.folder)
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    shutil.copyfile(os.path.realpath(arguments.base), os.path.join(folder, "in", "base.v"))
    shutil.copyfile(os.path.realpath(arguments.new), os.path.join(folder, "in", "new.v"))
    libraries = ", ".join(os.path.realpath(library) for library in arguments.lib)
    job = [
        "input_paths: [in/base.v, in/new.v]",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        f"liberty_files: [{libraries}]",
        "registers: paired",
        f"clock: [{', '.join(arguments.clock)}]",
        "control_rule: off",
        "report_json: report.json",
        "log_file: equiv.log",
        f"threads: {arguments.threads}",
        "budget_wall_s: 1800",
        "max_reported_differences: 4096",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    open(os.path.join(folder, "run.log"), "w").close()
    result, report = run_checker(folder)
    if report is None:
        return 2

    # new registers: placeholders in the base copy, then a second run
    unmatched = (report.get("diagnosis") or {}).get("unmatched") or []
    added = sorted({item["register"] for item in unmatched if item.get("design") == "candidate"})
    if added and len(added) == len(unmatched):
        add_placeholders(os.path.join(folder, "in", "base.v"), os.path.join(folder, "in", "new.v"),
                         arguments.top, added)
        with open(os.path.join(folder, "new_registers.txt"), "w") as handle:
            handle.write("".join(f"{name}\n" for name in added))
        print(f"eco_diff: {len(added)} new registers, placeholders added to the base: {' '.join(added)}")
        result, report = run_checker(folder)
        if report is None:
            return 2
    # the checker stops once it has found differences, so each differing register input is cut in both copies
    # (tied low) and the rest compared again, until no point differs or is left open
    changed = set()
    for attempt in range(64):
        comparison = report.get("comparison", {})
        undecided = report.get("diagnosis", {}).get("undecided", 0) if report.get("diagnosis") else 0
        found = {item["golden"] or item["candidate"] for item in comparison.get("differences", [])}
        if result.returncode == 0 and not found and not undecided and not comparison.get("differences_truncated"):
            break
        if result.returncode not in (0, 1) or not found:
            print(f"eco_diff: the checker left points open: {report.get('why')}", file=sys.stderr)
            return 2
        changed |= {endpoint(name) for name in found}
        for name in sorted(found):
            if not name.endswith(":data"):
                print(f"eco_diff: {name} differs and is no register input, so it cannot be cut", file=sys.stderr)
                return 2
            for design in ("base.v", "new.v"):
                cut_input(os.path.join(folder, "in", design), name[:-len(":data")])
        print(f"eco_diff: run {attempt + 1}: {len(found)} points differ, cut: {' '.join(sorted(found))}")
        result, report = run_checker(folder)
        if report is None:
            return 2
    else:
        print("eco_diff: points still differ after 64 runs", file=sys.stderr)
        return 2
    changed = sorted(changed)
    with open(os.path.join(folder, "changed.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in changed))
    print(f"eco_diff: {len(changed)} endpoints differ, every other point equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
