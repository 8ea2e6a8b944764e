"""Writes refit test cases and their expected results from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.records import Hypothesis, Match  # noqa: E402
from model import refit as model  # noqa: E402

X_AXIS = (16384, 0, 0)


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


def far_scene(rng, count, distance, noise=0.7):
    """Camera on the x axis at distance mm from the map origin, looking along x, points 0.5 to 20 m ahead."""
    theta = rng.uniform(-np.pi, np.pi)
    c, s = np.cos(theta), np.sin(theta)
    t = np.array([distance, 0.0, 0.0])
    matches = []
    while len(matches) < count:
        depth = np.exp(rng.uniform(np.log(500.0), np.log(20000.0)))
        p = np.array([depth, depth * rng.uniform(-0.6, 0.6), depth * rng.uniform(-0.45, 0.45)])
        g = p - t
        point = [int(round(v)) for v in (c * g[0] + s * g[1], -s * g[0] + c * g[1], g[2])]
        if max(abs(v) for v in point) >= 1 << 17:
            continue
        seen = np.array([c * point[0] - s * point[1] + t[0], s * point[0] + c * point[1] + t[1], point[2] + t[2]])
        bearing = seen / seen[0]
        bearing[1:] += rng.normal(0.0, noise / 320.0, size=2)
        matches.append(Match(*point, *[int(round(v * 2048)) for v in bearing], 0, 0, len(matches)))
    theta0 = theta + rng.normal(0.0, 2.0 / 320.0)
    pose = Hypothesis(int(round(np.cos(theta0) * 65536)), int(round(np.sin(theta0) * 65536)),
                      int(round(distance * 4 + rng.normal(0.0, 300.0))), int(rng.normal(0.0, 300.0)),
                      int(rng.normal(0.0, 300.0)))
    return pose, matches


def first_iteration(pose, axis, matches):
    """Values of the first iteration: the largest operand B of the inlier list, and SOLVE's values."""
    values = {"zero": 0, "one": 1}
    values.update(zip(model.AXIS, axis))
    values.update(zip(model.POSE, (pose.c, pose.s, pose.tx, pose.ty, pose.tz)))
    values.update((name, 0) for name in model.ACCUMULATORS)

    def read(name):
        return model.constant_value(name) if model.is_constant(name) else values[name]
    largest_b = 0
    for m in matches[:model.BUFFER_DEPTH]:
        values.update(zip(model.FIELDS, (m.x, m.y, m.z, m.bx, m.by, m.bz)))
        for op in model.inlier_program():
            if op.kind == model.MAC:
                largest_b = max(largest_b, abs(read(op.b)))
            values[op.dst] = model.execute(op, {name: read(name) for name in (op.a, op.b, op.c)})
    sums = {name: values[name] for name in model.ACCUMULATORS}
    for op in model.solve_program():
        result = model.execute(op, {name: read(name) for name in (op.a, op.b, op.c) if name is not None})
        if op.kind == model.EXIT:
            if not result:
                break
        else:
            values[op.dst] = result
    return largest_b, sums, values


def require(condition, text):
    if not condition:
        raise SystemExit(f"refit vectors: {text}")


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

    # camera far from the map origin, where operand B saturates at 24 bits
    rng_far = np.random.default_rng(9)
    for distance in (20000, 50000):
        for index in range(2):
            pose, matches = far_scene(rng_far, 100, float(distance))
            largest_b, _, _ = first_iteration(pose, X_AXIS, matches)
            require(largest_b > (1 << 23) - 1, f"camera at {distance} mm does not saturate operand B")
            cases.append(case(f"camera_{distance // 1000}m_{index}", 3, X_AXIS, pose, [m.pack() for m in matches], 0))

    # a zero pivot in the second iteration returns the input pose, not the first update
    pose = Hypothesis(64704, -10407, 108, 1444, 593)
    pair = [Match(1527, 510, 1096, 2048, 320, 1547, 0, 0, 0), Match(1377, 259, 654, 2048, 381, 1103, 0, 0, 1)]
    cases.append(case("pair_update", 1, X_AXIS, pose, [m.pack() for m in pair], 0))
    cases.append(case("pair_pivot_after_update", 2, X_AXIS, pose, [m.pack() for m in pair], 0))
    require(cases[-2]["refined"] == 1 and cases[-1]["refined"] == 0, "pair cases do not exit in the second iteration")

    # points near the vertical through the origin: the scaling shift amount is clamped at 0
    pose = Hypothesis(65536, 47, 200008, 153, 312)
    near = [Match(-313, -161, 12569, 2048, -12, 522, 0, 0, 0), Match(251, 183, -12483, 2048, 9, -508, 0, 0, 1),
            Match(-239, 126, 2490, 2048, 5, 102, 0, 0, 2), Match(143, 136, -3088, 2048, 5, -125, 0, 0, 3),
            Match(295, 147, -4335, 2048, 4, -175, 0, 0, 4)]
    _, _, values = first_iteration(pose, X_AXIS, near)
    require(values["h00"] < 256, "clamp case has h00 of 256 or more")
    cases.append(case("shift_clamp", 1, X_AXIS, pose, [m.pack() for m in near], 0))

    # sums that saturate at 48 bits, in both orders
    pose = Hypothesis(65536, 0, 0, 0, 0)
    ahead = [Match(200, 100000 + i, (i % 7) * 10, 2048, 2047, 0, 0, 0, i) for i in range(300)]
    ahead += [Match(220, -100000 - i, -(i % 5) * 10, 2048, -2047, 0, 0, 0, 300 + i) for i in range(212)]
    _, sums, _ = first_iteration(pose, X_AXIS, ahead)
    require(max(abs(value) for value in sums.values()) == (1 << 47) - 1, "no sum saturates")
    cases.append(case("saturated_sums", 1, X_AXIS, pose, [m.pack() for m in ahead], 0))
    cases.append(case("saturated_sums_reversed", 1, X_AXIS, pose, [m.pack() for m in reversed(ahead)], 0))
    require(cases[-1]["result"] != cases[-2]["result"], "saturated sums do not depend on the order")

    # a full buffer: the 513th inlier is ignored, and the inlier at index 511 counts
    rng_full = np.random.default_rng(3)
    axis, pose, matches = scene(rng_full, 512, 0.7)
    stray = Match(1000, 0, 0, 2048, 2000, -2000, 0, 0, 512)
    cases.append(case("buffer_512", 2, axis, pose, [m.pack() for m in matches], 0))
    cases.append(case("buffer_513", 2, axis, pose, [m.pack() for m in matches + [stray]], 0))
    cases.append(case("index_511", 2, axis, pose, [m.pack() for m in matches[:511] + [stray]], 0))
    require(cases[-2]["result"] == cases[-3]["result"] and cases[-1]["result"] != cases[-3]["result"],
            "index 511 does not change the result, or the 513th does")

    # every inlier behind the camera
    pose = Hypothesis(65536, 0, 0, 0, 0)
    behind = [Match(-1000 - i, 10 * i, 5 * i, 2048, 0, 0, 0, 0, i) for i in range(5)]
    cases.append(case("all_behind", 2, X_AXIS, pose, [m.pack() for m in behind], 0))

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
