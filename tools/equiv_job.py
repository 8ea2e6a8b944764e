#!/usr/bin/env python3
"""Write an equivalence job between a synthesized and a layout netlist.

Usage: equiv_job.py TOP GOLDEN.v CANDIDATE.v FOLDER

The scan outputs are taken off both copies, because the synthesized netlist
ties them low and the layout drives them from the chains. The job holds
scan_en at 0 and pairs registers by name. Run the checker in FOLDER, which
must not be reached through a symbolic link.
"""

import glob
import os
import re
import sys

LIBRARY_DIR = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"


def without_scan_outputs(text):
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
    return header + body


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    top, golden, candidate, folder = sys.argv[1:]
    folder = os.path.realpath(folder)
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    for source, name in ((golden, "golden.v"), (candidate, "candidate.v")):
        with open(source) as handle:
            text = without_scan_outputs(handle.read())
        with open(os.path.join(folder, "in", name), "w") as handle:
            handle.write(text)

    libraries = []
    for vt in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            libraries += sorted(glob.glob(f"{LIBRARY_DIR}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))
    libraries.append(f"{LIBRARY_DIR}/fakeram_256x128.lib")

    job = [
        "input_paths: [in/golden.v, in/candidate.v]",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: [{', '.join(libraries)}]",
        "registers: paired",
        "clock: [clk]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "report_json: report.json",
        "log_file: equiv.log",
        "threads: 4",
        "budget_wall_s: 1200",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
