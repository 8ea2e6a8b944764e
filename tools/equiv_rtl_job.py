#!/usr/bin/env python3
"""Prepare an eqcheck job between the RTL of a level and its placed netlist."""

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys

PLATFORM_DIR = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
LIBRARY_DIR = PLATFORM_DIR + "/lib/NLDM"
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"
SCAN_OUTPUT = "scan_out"


def libraries():
    found = []
    for vt in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found += sorted(glob.glob(f"{LIBRARY_DIR}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))
    return found


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stderr.write("".join(log.readlines()[-20:]))
        sys.exit(f"{shlex.join(command)} exited with {result.returncode}, see {log_path}")


def without_scan_output(text):
    header_end = text.index(");")
    header = re.sub(rf",\s*{SCAN_OUTPUT}\b", "", text[:header_end])
    body = re.sub(rf"\boutput\s+(\[\d+:\d+\]\s+)?{SCAN_OUTPUT}\s*;", r"wire \1" + SCAN_OUTPUT + ";",
                  text[header_end:])
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--synth-script", default="tools/synth.tcl")
    parser.add_argument("--pnr", default="laypnr")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("top")
    parser.add_argument("filelist")
    parser.add_argument("layout")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    # eqcheck refuses a path through a symbolic link, and inputs beside its job
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for stale in ("report.json", "equiv.log"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    # netlist from the layout, written by laypnr
    layout_netlist = os.path.join(inputs, "layout_full.v")
    script = os.path.join(inputs, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(arguments.layout)}\n")
        handle.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {layout_netlist}\n")
    run(shlex.split(arguments.pnr) + ["-exit", "-no_init", "-threads", "4", script],
        os.path.join(inputs, "write_netlist.log"))
    with open(layout_netlist) as handle:
        text = without_scan_output(handle.read())
    with open(os.path.join(inputs, "layout.v"), "w") as handle:
        handle.write(text)

    # the same synthesis again, with its inner stages as hints for the search
    shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
    wrapper = os.path.join(inputs, "stages.tcl")
    with open(wrapper, "w") as handle:
        handle.write("rename synthesize synthesize_plain\n")
        handle.write("proc synthesize {args} {\n")
        handle.write(f"  synthesize_plain {{*}}$args -stages {os.path.join(inputs, 'stages')}\n")
        handle.write("}\n")
        handle.write(f"source {os.path.abspath(arguments.synth_script)}\n")
    run(shlex.split(arguments.synth) + [wrapper, arguments.top, arguments.filelist, arguments.sdc,
                                        os.path.join(inputs, "synth")],
        os.path.join(inputs, "stages.log"))
    with open(os.path.join(inputs, "synth", "synth.v"), "rb") as first, open(arguments.synthesized, "rb") as second:
        if first.read() != second.read():
            print(f"note: synthesis gave a netlist other than {arguments.synthesized}, so the hints may not fit")

    # reference from the RTL; scan_out is taken off both, since the RTL ties it low
    with open(arguments.filelist) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    reference = [*shlex.split(arguments.synth), "ref", "--top", arguments.top]
    cells = libraries() + [f"{LIBRARY_DIR}/fakeram_256x128.lib"]
    for library in cells:
        reference += ["--lib", library]
    reference += ["--remove-port", SCAN_OUTPUT, "--findings", os.path.join(inputs, "findings.txt"),
                  "-o", os.path.join(inputs, "reference.v"), *sources]
    run(reference, os.path.join(inputs, "reference.log"))
    boxes = "in/reference.v.boxes"
    if not os.path.exists(os.path.join(folder, boxes)):
        sys.exit(f"{boxes} was not written")

    # dont_care only where the findings name x or undriven nets
    with open(os.path.join(inputs, "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    if "stop" in kinds:
        sys.exit("the reference was refused, see in/findings.txt")
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    job = [
        "input_paths:",
        f"  - ['in/reference.v', '{boxes}']",
        f"  - ['in/layout.v', '{boxes}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{', '.join(repr(cell) for cell in cells)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "reset: {rst_n: 0}",
        "reset_cycles: 3",
        "constants: {scan_en: 0, scan_mode: 0}",
        "report_json: report.json",
        "log_file: equiv.log",
        "hints: ['in/stages']",
        "threads: 4",
        "budget_wall_s: 900",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(f"job written to {folder}/job.yaml, golden_x {golden_x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
