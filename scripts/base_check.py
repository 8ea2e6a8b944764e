#!/usr/bin/env python3
"""Compare a rebuilt base with the hashes of a release's hand-off manifest.

Usage: base_check.py MANIFEST VIEW=FILE... [--gds VIEW=FILE --gds-date YYYY-MM-DDTHH:MM:SS]

Every VIEW names an entry of the manifest whose sha256 the FILE must have.  The GDS of a release carries the
time at which it was written in every BGNLIB and BGNSTR record, so the --gds file is compared with its dates
set to --gds-date (scripts/gds_redate.py).  Exits 1 on any difference or missing entry.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def manifest_hashes(path):
    hashes = {}
    view = None
    for line in open(path):
        if line and not line[0].isspace() and not line.startswith("#") and line.strip():
            view = line.split()[0]
        elif line.strip().startswith("sha256") and view:
            hashes[view] = line.split()[1]
    return hashes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("manifest")
    parser.add_argument("views", nargs="*")
    parser.add_argument("--gds")
    parser.add_argument("--gds-date")
    arguments = parser.parse_args()
    hashes = manifest_hashes(arguments.manifest)
    failures = 0
    for item in arguments.views:
        view, path = item.split("=", 1)
        if view not in hashes:
            print(f"FAIL {view}: not in {arguments.manifest}")
            failures += 1
            continue
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        verdict = "equal" if digest == hashes[view] else "DIFFERS"
        failures += verdict != "equal"
        print(f"{'PASS' if verdict == 'equal' else 'FAIL'} {view}: {path} {verdict} ({digest[:16]})")
    if arguments.gds:
        view, path = arguments.gds.split("=", 1)
        if view not in hashes or not arguments.gds_date:
            print(f"FAIL {view}: no manifest hash or no --gds-date")
            failures += 1
        else:
            redate = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_redate.py")
            result = subprocess.run([sys.executable, redate, "find", path, hashes[view], arguments.gds_date,
                                     arguments.gds_date, "--jobs", "1"], capture_output=True, text=True)
            print(f"{'PASS' if result.returncode == 0 else 'FAIL'} {view}: {result.stdout.strip()}")
            failures += result.returncode != 0
    print(f"BASE {'PASS' if failures == 0 else 'FAIL'}: {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
