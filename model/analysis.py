"""Error and throughput analysis behind the reference model page.

python3 -m model.analysis [formats|floor|yield|queue] prints the tables.
"""

import math
import sys

import numpy as np

from model import lane, sampler, solver
from model.records import Hypothesis, Match
from model.scene import (AXIS_ONE, CENTRE_U, CENTRE_V, FOCAL, HEIGHT, WIDTH,
                         camera_axes, make_scene, quantize_bearing)

DEPTHS = (0.5, 0.75, 1.0, 1.5, 2.0, 3.0, 5.0, 10.0, 20.0, 50.0, 100.0)
TAU_LIMIT = 4095
SOLVER_CYCLES = 64
QUEUE_DEPTH = 8
BATCH_CYCLES = 516
RATIOS = tuple(k / 10 for k in range(11))


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


# formats

def formats():
    bearing_corner = math.hypot(math.hypot(WIDTH / 2, HEIGHT / 2) / FOCAL, 1.0)
    rows = [
        ("world point", "18", "1 mm", "+-131.07 m", "100 m view + 3 m offset"),
        ("bearing b'", "13", "2^-11", "+-2.0", f"{bearing_corner:.2f} at the image corner"),
        ("translation", "20", "0.25 mm", "+-131.07 m", "camera within 131 m of the origin"),
        ("axis", "16", "2^-14", "+-2.0", "unit vector"),
        ("cos, sin", "18", "2^-16", "+-2.0", "1.0 needs 17 bits and sign"),
        ("tau", "12", "2^-16", "0 to 0.0625", f"20 px at f = {FOCAL:.0f} px"),
        ("error, bound", "15", "0.25 mm", "0 to 8.19 m", "tau d up to 6.25 m at 100 m"),
    ]
    return table(["Field", "Bits", "LSB", "Range", "Needed"], rows)


# threshold floor

def exact_points(rng, depth, count):
    """Noise-free matches at one depth with the stored pose; point rounding only."""
    yaw = rng.uniform(-math.pi, math.pi)
    centre = np.array([rng.uniform(-3, 3), rng.uniform(-3, 3), rng.uniform(-1, 1)])
    c, s = math.cos(yaw), math.sin(yaw)
    rotation = np.array([[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]])
    translation = -rotation @ centre
    heading = rng.uniform(-math.pi, math.pi)
    elevation = rng.uniform(-0.35, 0.35)
    axis_fixed = [int(v) for v in np.rint(AXIS_ONE * np.array(
        [math.cos(elevation) * math.cos(heading), math.cos(elevation) * math.sin(heading),
         math.sin(elevation)]))]
    axis = np.array(axis_fixed, float) / AXIS_ONE
    right, down, forward = camera_axes(axis, rng.uniform(-0.35, 0.35))
    pose = Hypothesis(int(round(c * 65536)), int(round(s * 65536)),
                      *(int(round(v * 4000)) for v in translation))
    matches = []
    for _ in range(count):
        ray = (((rng.uniform(0, WIDTH) - CENTRE_U) / FOCAL) * right
               + ((rng.uniform(0, HEIGHT) - CENTRE_V) / FOCAL) * down + forward)
        point = depth * ray / float(forward @ ray)
        world = np.rint(rotation.T @ (point - translation) * 1000).astype(int)
        bearing = quantize_bearing(point, axis)
        matches.append(Match(*(int(v) for v in world), *(int(v) for v in bearing), 0, 0, 0))
    return pose, tuple(axis_fixed), matches


def smallest_tau(pose, axis, match):
    if not lane.is_inlier(pose, axis, TAU_LIMIT, match):
        return TAU_LIMIT + 1
    low, high = 0, TAU_LIMIT
    while low < high:
        middle = (low + high) // 2
        if lane.is_inlier(pose, axis, middle, match):
            high = middle
        else:
            low = middle + 1
    return low


def threshold_floor(seed=1, scenes=20, points=50):
    rng = np.random.default_rng(seed)
    rows = []
    for depth in DEPTHS:
        taus = []
        for _ in range(scenes):
            pose, axis, matches = exact_points(rng, depth, points)
            taus += [smallest_tau(pose, axis, match) for match in matches]
        taus = np.array(taus)
        worst = int(taus.max())
        rows.append((f"{depth:g}", int(np.percentile(taus, 50)), int(np.percentile(taus, 99)),
                     worst, f"{worst * FOCAL / 65536:.2f}",
                     f"{worst * depth * 1000 / 65536:.2f}"))
    return table(["Depth (m)", "tau, median", "tau, 99%", "tau, all", "all (px)", "all x d (mm)"],
                 rows)


# solver yield

def solver_yield(seed=1, scenes=10, pairs=2000, ratio=0.5):
    classes = {2: [0, 0, 0], 1: [0, 0, 0], 0: [0, 0, 0]}
    for scene_seed in range(seed, seed + scenes):
        scene = make_scene(scene_seed, 256, ratio)
        x = sampler.initial_state(scene_seed)
        for _ in range(pairs):
            x, i, j = sampler.draw_pair(x, len(scene.matches))
            hypotheses = solver.solve(scene.matches[i], scene.matches[j], scene.header.axis)
            entry = classes[int(scene.inlier[i]) + int(scene.inlier[j])]
            entry[0] += 1
            entry[1] += len(hypotheses)
            entry[2] += not hypotheses
    names = {2: "both inliers", 1: "one inlier", 0: "no inlier"}
    rows = [(names[key], total, f"{count / total:.2f}", f"{empty / total:.3f}")
            for key, (total, count, empty) in classes.items()]
    return table(["Pair", "Pairs", "Hypotheses a pair", "Share with none"], rows)


# batch interval

def pair_yields(scene, seed, count, pair_distance=4):
    x = sampler.initial_state(seed)
    yields = []
    for _ in range(count):
        x, i, j = sampler.draw_pair(x, len(scene.matches))
        first, second = scene.matches[i], scene.matches[j]
        if sampler.screened(first, second, pair_distance):
            yields.append(0)
        else:
            yields.append(len(solver.solve(first, second, scene.header.axis)))
    return yields


def batch_starts(yields, batches):
    """Batch start cycles with the solver and scoring running side by side."""
    queue = 0
    pending = 0
    pair = 0
    solver_free = SOLVER_CYCLES
    starts = []
    cycle = 0
    while len(starts) < batches and cycle < 10 ** 7:
        if pending and queue < QUEUE_DEPTH:
            moved = min(pending, QUEUE_DEPTH - queue)
            queue += moved
            pending -= moved
        if not pending and queue < QUEUE_DEPTH and cycle >= solver_free and pair < len(yields):
            pending = yields[pair]
            pair += 1
            solver_free = cycle + SOLVER_CYCLES
        ready = not starts or cycle >= starts[-1] + BATCH_CYCLES
        if ready and queue >= 2:
            queue -= 2
            starts.append(cycle)
        cycle += 1
    return starts


def queue_model(seed=1, batches=64):
    rows = []
    for ratio in RATIOS:
        scene = make_scene(seed, 2048, ratio)
        yields = pair_yields(scene, seed, 1024)
        starts = batch_starts(yields, batches)
        mean_yield = sum(yields) / len(yields)
        intervals = np.diff(starts)
        rows.append((f"{ratio:.1f}", f"{mean_yield:.2f}",
                     f"{sum(1 for y in yields if y == 0) / len(yields):.2f}",
                     starts[0], f"{intervals.mean():.1f}", int(intervals.max())))
    return table(["Inlier ratio", "Hypotheses a pair", "Rejected", "First batch",
                  "Mean interval", "Longest"], rows)


SECTIONS = {"formats": formats, "floor": threshold_floor, "yield": solver_yield,
            "queue": queue_model}


def main(argv):
    for name in argv[1:] or SECTIONS:
        print(f"{name}:")
        print(SECTIONS[name]())
        print()


if __name__ == "__main__":
    main(sys.argv)
