#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# pattern, what the view is, the make target and the script that write it, whether it holds timing
CATALOGUE = [
    (r"sawyer_ransac\.gds", "layout of the block, with the partition's layout merged in",
     "top-final", "flow/top.mk (final stage of the platform flow, the partition's GDS merged)", False),
    (r"sawyer_ransac\.v", "final netlist of the top, the partition copies as sawyer_score instances",
     "top-final", "flow/top.mk (final stage of the platform flow)", False),
    (r"sawyer_score\.v", "final netlist of the partition",
     "score-final", "flow/flow.mk (final stage of the platform flow)", False),
    (r"sawyer_ransac\.lef", "abstract of the block",
     "{path}", "flow/handoff/top_lef.tcl", False),
    (r"sawyer_score\.lef", "abstract of the partition, M1 to M5 obstructed and M6 open on the reserved bands",
     "abstract", "flow/abstract/lef.tcl, flow/abstract/obstruct.py", False),
    (r"sawyer_ransac_(?P<corner>SS|TT|FF)\.lib", "timing model of the block at {corner}, func mode, "
     "written with that corner alone loaded", "{path}", "flow/handoff/top_views.tcl", True),
    (r"sawyer_score_(?P<corner>SS|TT|FF)\.lib", "timing model of the partition at {corner}, "
     "written with that corner alone loaded", "abstract", "flow/abstract/views.tcl", True),
    (r"sawyer_ransac_(?P<corner>SS|TT|FF)\.spef", "parasitics of the top's own nets at {corner}",
     "{path}", "flow/handoff/spef.tcl", False),
    (r"sawyer_score_(?P<corner>SS|TT|FF)\.spef", "parasitics of the partition at {corner}",
     "{path}", "flow/handoff/spef.tcl", False),
    (r"sawyer_ransac_(?P<mode>func|shift)\.sdc", "constraints of the block, {mode} mode",
     "{path}", "constraints/sawyer_ransac_{mode}.sdc, copied", False),
    (r"sawyer_score_(?P<mode>func|shift)\.sdc", "constraints of the partition, {mode} mode, with its port budgets",
     "{path}", "constraints/sawyer_score_{mode}.sdc, copied", False),
    (r"flat/flat_(?P<mode>func|shift)_(?P<corner>SS|FF)\.txt", "flat timing at {corner}, {mode} mode: "
     "worst and total slack of setup and hold, and the worst path across a partition boundary",
     "flat-timing-{corner}", "scripts/flat_timing.tcl", True),
    (r"flat/flat_(?P<mode>func|shift)_(?P<corner>SS|FF)_(?P<check>setup|hold)\.rpt",
     "flat timing at {corner}, {mode} mode: twenty worst {check} paths in full",
     "flat-timing-{corner}", "scripts/flat_timing.tcl", True),
    (r"flat/flat_(?P<mode>func|shift)_(?P<corner>SS|FF)_boundary\.txt",
     "flat timing at {corner}, {mode} mode: worst path into and out of each partition copy",
     "flat-timing-{corner}", "scripts/flat_timing.tcl", True),
    (r"flat/flat_(?P<mode>func|shift)_(?P<corner>SS|FF)_worst\.txt",
     "flat timing at {corner}, {mode} mode: five worst paths and the copies that hold them",
     "flat-timing-{corner}", "scripts/flat_timing.tcl", True),
    (r"clock_insertion_(?P<corner>SS|FF)\.txt", "clock insertion at clk and aclk from the routed tree at "
     "{corner}, and the slack between the two clocks", "{path}", "scripts/clock_insertion.tcl", True),
]


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def library_conditions(path):
    opener = gzip.open if path.endswith(".gz") else open
    name = voltage = temperature = None
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            if name is None:
                match = re.match(r"\s*library\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    name = match.group(1)
            match = re.match(r"\s*nom_voltage\s*:\s*([-0-9.eE+]+)", line)
            if match:
                voltage = float(match.group(1))
            match = re.match(r"\s*nom_temperature\s*:\s*([-0-9.eE+]+)", line)
            if match:
                temperature = float(match.group(1))
            if voltage is not None and temperature is not None or number > 2000:
                break
    if voltage is None or temperature is None:
        sys.exit(f"handoff_manifest: no nominal voltage and temperature in {path}")
    return name or Path(path).name, voltage, temperature


def corner_conditions(libraries):
    found = [library_conditions(path) for path in libraries.split()]
    if not found:
        sys.exit("handoff_manifest: a corner without libraries")
    counts = {}
    for _, voltage, temperature in found:
        counts[(voltage, temperature)] = counts.get((voltage, temperature), 0) + 1
    # the standard cells, most of the libraries, set the corner's conditions
    nominal = max(counts, key=counts.get)
    other = [entry for entry in found if entry[1:] != nominal]
    return nominal, other


def describe(folder, view):
    for pattern, what, target, script, timing in CATALOGUE:
        match = re.fullmatch(pattern, view)
        if match:
            fields = match.groupdict()
            target = target.format(path=folder / view, **fields)
            return what.format(**fields), target, script.format(**fields), timing, fields
    sys.exit(f"handoff_manifest: no entry for the view {view}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="write MANIFEST.txt for the hand-off views")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("views", nargs="+", help="views, relative to the folder")
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("NAME", "LIBRARIES"),
                        help="a corner and the Liberty files that its views read")
    args = parser.parse_args()
    folder = Path(args.folder)

    missing = [view for view in args.views if not (folder / view).is_file() or (folder / view).stat().st_size == 0]
    if missing:
        sys.exit("handoff_manifest: missing or empty views: " + " ".join(missing))
    entries = {view: describe(folder, view) for view in args.views}

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["# generated by scripts/handoff_manifest.py, run by make handoff", "", f"commit {commit}"]
    if changed:
        lines.append(f"work tree differs from the commit in {len(changed)} paths: " + " ".join(sorted(changed)))
    else:
        lines.append("work tree clean")
    lines.append("")

    estimates = {}
    for corner, libraries in args.corner:
        (voltage, temperature), other = corner_conditions(libraries)
        text = f"corner {corner}: {voltage:g} V, {temperature:g} C"
        if other:
            estimates[corner] = ", ".join(f"{name} at {v:g} V, {t:g} C" for name, v, t in other)
            text += f"; read at other conditions: {estimates[corner]}"
        lines.append(text)
    lines.append("")
    summary = len(lines)

    for view in args.views:
        what, target, script, timing, fields = entries[view]
        path = folder / view
        lines.append(view)
        lines.append(f"  what     {what}")
        lines.append(f"  target   make {target}")
        lines.append(f"  script   {script}")
        lines.append(f"  bytes    {path.stat().st_size}")
        lines.append(f"  sha256   {digest(path)}")
        corner = fields.get("corner")
        if timing and corner in estimates:
            lines.append(f"  estimate timed with {estimates[corner]}")
        lines.append("")

    (folder / "MANIFEST.txt").write_text("\n".join(lines))
    print("\n".join(lines[2:summary]).rstrip())
    print(f"handoff_manifest: {len(args.views)} views in {folder / 'MANIFEST.txt'}, "
          f"{sum(1 for line in lines if line.startswith('  estimate'))} marked as estimates")


if __name__ == "__main__":
    main()
