"""Writes refit test cases and their expected results from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.records import Match  # noqa: E402
from model import refit as model  # noqa: E402


def axis_word(axis):
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(axis))


def case(name, iterations, axis, pose, stream, gaps):
    kept = [Match.unpack(word) for word in stream[:model.BUFFER_DEPTH]]
    refined, result = model.refit(pose, axis, kept, iterations)
    return {
        "name": name, "iterations": iterations, "axis": axis_word(axis), "pose": pose.pack(),
        "stream": stream, "gaps": gaps, "refined": int(refined), "result": result.pack(),
        "count": min(len(stream), model.BUFFER_DEPTH), "truncated": int(len(stream) > model.BUFFER_DEPTH),
    }


def scene(rng, count, noise):
    truth, axis, _, matches = model.make_scene(rng, count, noise)
    scale = float(np.median([abs(m.x) + abs(m.y) for m in matches])) / 4
    return axis, model.perturbed_pose(rng, truth, matches, scale), matches


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(2024)
    cases = []

    axis, pose, matches = scene(rng, 120, 0.7)
    cases.append(case("scene_120_iter3", 3, axis, pose, [m.pack() for m in matches], 0))

    axis, pose, matches = scene(rng, 300, 1.0)
    cases.append(case("scene_300_iter7", 7, axis, pose, [m.pack() for m in matches], 3))

    axis, pose, matches = scene(rng, 80, 0.5)
    cases.append(case("iterations_0", 0, axis, pose, [m.pack() for m in matches], 0))
    cases.append(case("one_inlier", 4, axis, pose, [matches[0].pack()], 0))
    cases.append(case("no_inlier", 4, axis, pose, [], 0))
    cases.append(case("two_inliers", 1, axis, pose, [m.pack() for m in matches[:2]], 0))
    cases.append(case("repeated_point", 3, axis, pose, [matches[5].pack()] * 6, 0))

    behind = [Match(-m.x, -m.y, m.z, m.bx, m.by, m.bz, m.u, m.v, m.index) for m in matches[:10]]
    mixed = [m.pack() for m in matches[10:]] + [m.pack() for m in behind]
    cases.append(case("points_behind", 2, axis, pose, mixed, 1))

    axis, pose, matches = scene(rng, 600, 0.8)
    cases.append(case("stream_600_iter2", 2, axis, pose, [m.pack() for m in matches], 0))

    for index in range(3):
        axis, pose, matches = scene(rng, int(rng.integers(20, 60)), 1.0)
        cases.append(case(f"small_{index}", int(rng.integers(1, 8)), axis, pose,
                          [m.pack() for m in matches], 2))

    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")
        for item in cases:
            handle.write(f"{item['name']} {item['iterations']} {item['axis']:012x} {item['pose']:024x} "
                         f"{len(item['stream'])} {item['gaps']} {item['refined']} {item['result']:024x} "
                         f"{item['count']} {item['truncated']}\n")
            for word in item["stream"]:
                handle.write(f"{word:032x}\n")
    for item in cases:
        print(f"{item['name']:18s} iterations {item['iterations']} stream {len(item['stream']):4d} "
              f"refined {item['refined']}")


if __name__ == "__main__":
    main(sys.argv[1])
