import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.frame import Registers, run_frame
from model.scene import make_scene

FRAMES = [
    (make_scene(21, 300, 0.6, frame=0x123), Registers(seed=0x1234)),
    (make_scene(22, 1, 1.0, frame=0x124), Registers(seed=7)),
]


def main():
    folder = sys.argv[1]
    with open(os.path.join(folder, "beats.hex"), "w") as beat_file, \
            open(os.path.join(folder, "frames.hex"), "w") as frame_file, \
            open(os.path.join(folder, "regs.hex"), "w") as register_file, \
            open(os.path.join(folder, "expect.hex"), "w") as expect_file, \
            open(os.path.join(folder, "counters.hex"), "w") as counter_file:
        frame_file.write(f"{len(FRAMES):08x}\n")
        first_beat = 0
        for scene, registers in FRAMES:
            beats = scene.beats()
            record, info = run_frame(beats, registers)
            frame_file.write(f"{first_beat:04x}{len(beats):04x}\n")
            first_beat += len(beats)
            for first, last, word in beats:
                beat_file.write(f"{(first << 129) | (last << 128) | word:033x}\n")
            for value in registers.words():
                register_file.write(f"{value:08x}\n")
            expect_file.write(f"{record.pack():032x}\n")
            counter_file.write(f"{info['hyps_scored']:08x}\n")


if __name__ == "__main__":
    main()
