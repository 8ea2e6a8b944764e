"""Writes the frames of the keep/stop loop bench from the reference model.

The output folder has the layout of a test case folder and is generated:
python3 tests/roundtrip/make_frames.py tests/roundtrip/frames
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.frame import Registers, run_frame  # noqa: E402
from model.make_cases import Case, STATUS_NAMES, check_stream, write_case  # noqa: E402
from model.scene import make_scene  # noqa: E402

MATCH_COUNTS = (2, 3, 8, 64, 128, 200, 255, 256, 257, 2048)
BATCH_LIMIT = 12
MIN_BATCHES = 3
TRIES = 40


def build():
    case = Case("roundtrip")
    for count in MATCH_COUNTS:
        for attempt in range(TRIES):
            scene = make_scene(900 + 10 * attempt + count, count, 0.5,
                               frame=case.next_frame_number())
            registers = Registers(seed=0x600D + attempt, batch_limit=BATCH_LIMIT)
            _, info = run_frame(scene.beats(), registers)
            if info["batches"] >= MIN_BATCHES:
                case.add(f"N = {count}", scene.beats(), registers)
                break
        else:
            raise SystemExit(f"N = {count}: no frame in {TRIES} tries runs {MIN_BATCHES} batches")
    return case


def main(argv):
    folder = Path(argv[1] if len(argv) > 1 else "tests/roundtrip/frames")
    case = build()
    check_stream(case)
    case.name = folder.name
    write_case(case, folder.parent)
    for frame in case.frames:
        record, info = frame.record, frame.info
        print(f"{frame.name:10s} {STATUS_NAMES[record.status]:13s} batches {info['batches']:3d}"
              f"  samples {info['samples']:3d}  {info['reason']}")


if __name__ == "__main__":
    main(sys.argv)
