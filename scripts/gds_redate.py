#!/usr/bin/env python3
"""Find the write date that turns one GDS into another of the same shapes.

Every BGNLIB and BGNSTR record of a GDS file carries a modification and an
access date.  This script lists the dates of a file, or sets every such date
to each second of a window in turn and compares the file's SHA-256 with a
given hash, so that a file whose hash is known but whose bytes are not at
hand can be shown to differ from a rebuild in its dates alone.

Usage:
  gds_redate.py dates FILE.gds
  gds_redate.py find FILE.gds SHA256 START END [--jobs N]

START and END are UTC times as YYYY-MM-DDTHH:MM:SS.  find exits 0 and prints
the date when one second of the window reproduces the hash, and exits 1
when none does.
"""

import datetime
import hashlib
import multiprocessing
import struct
import sys

DATED = (0x0102, 0x0502)


def dated_offsets(data):
    offsets = []
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if kind in DATED:
            if length != 28:
                raise SystemExit(f"dated record of {length} bytes at {offset}")
            offsets.append(offset + 4)
        offset += length
    return offsets


def stamp(when):
    fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
    return struct.pack(">12H", *(fields + fields))


def search(args):
    path, target, start, count = args
    data = bytearray(open(path, "rb").read())
    offsets = dated_offsets(data)
    for step in range(count):
        when = start + datetime.timedelta(seconds=step)
        value = stamp(when)
        for offset in offsets:
            data[offset:offset + 24] = value
        if hashlib.sha256(data).hexdigest() == target:
            return when
    return None


def main(argv):
    if len(argv) >= 2 and argv[0] == "dates":
        data = open(argv[1], "rb").read()
        dates = {}
        for offset in dated_offsets(data):
            dates.setdefault(data[offset:offset + 24], 0)
            dates[data[offset:offset + 24]] += 1
        for value, count in dates.items():
            print(count, "records dated", struct.unpack(">12H", value))
        return 0
    if len(argv) >= 5 and argv[0] == "find":
        path, target = argv[1], argv[2].lower()
        start = datetime.datetime.fromisoformat(argv[3])
        end = datetime.datetime.fromisoformat(argv[4])
        jobs = int(argv[argv.index("--jobs") + 1]) if "--jobs" in argv else 4
        total = int((end - start).total_seconds()) + 1
        share = -(-total // jobs)
        tasks = []
        for job in range(jobs):
            first = job * share
            if first < total:
                tasks.append((path, target, start + datetime.timedelta(seconds=first),
                              min(share, total - first)))
        with multiprocessing.Pool(len(tasks)) as pool:
            found = [when for when in pool.map(search, tasks) if when is not None]
        if found:
            print(f"{path}: every BGNLIB and BGNSTR dated {found[0].isoformat()} gives sha256 {target}")
            return 0
        print(f"{path}: no second from {start.isoformat()} to {end.isoformat()} gives sha256 {target}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
