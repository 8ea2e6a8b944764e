"""Writes the score_lane testbench vectors from the lane model (generated files)."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import lane  # noqa: E402
from model.records import Hypothesis, Match, put  # noqa: E402

SEED = 1
GROUPS_PER_FRAME = 4


def clip(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def unit_hypothesis(rng, reach=2000):
    angle = rng.uniform(-math.pi, math.pi)
    return Hypothesis(
        c=clip(round(65536 * math.cos(angle)), 18),
        s=clip(round(65536 * math.sin(angle)), 18),
        tx=rng.randint(-4 * reach, 4 * reach),
        ty=rng.randint(-4 * reach, 4 * reach),
        tz=rng.randint(-4 * reach, 4 * reach),
    )


def level_axis(rng):
    heading = rng.uniform(-math.pi, math.pi)
    tilt = rng.uniform(-0.2, 0.2)
    return (round(16384 * math.cos(tilt) * math.cos(heading)),
            round(16384 * math.cos(tilt) * math.sin(heading)),
            round(16384 * math.sin(tilt)))


def extreme_hypothesis(rng):
    def pick(width):
        top = (1 << (width - 1)) - 1
        return rng.choice([-top - 1, top, 0, -1, 1, rng.randint(-top - 1, top)])
    return Hypothesis(c=pick(18), s=pick(18), tx=pick(20), ty=pick(20), tz=pick(20))


def extreme_axis(rng):
    return tuple(rng.choice([-32768, 32767, 16384, -16384, 0, rng.randint(-32768, 32767)])
                 for _ in range(3))


def random_match(rng):
    return Match(
        x=rng.randint(-(1 << 17), (1 << 17) - 1),
        y=rng.randint(-(1 << 17), (1 << 17) - 1),
        z=rng.randint(-(1 << 17), (1 << 17) - 1),
        bx=rng.randint(-4096, 4095),
        by=rng.randint(-4096, 4095),
        bz=rng.randint(-4096, 4095),
        u=rng.randint(0, 2047),
        v=rng.randint(0, 2047),
        index=rng.randint(0, 2047),
    )


def projected_match(rng, hyp, axis, noise, world=None):
    """A match whose bearing is the projection of its point, plus noise."""
    if world is None:
        world = tuple(rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(3))
    base = Match(world[0], world[1], world[2], 0, 0, 0, 0, 0, 0)
    point = lane.camera_point(hyp, base)
    d = lane.depth(axis, point)
    if d == 0:
        d = 1
    bearing = [clip(round(p * 2048 / d) + round(rng.gauss(0, noise)), 13) for p in point]
    return Match(world[0], world[1], world[2], bearing[0], bearing[1], bearing[2],
                 rng.randint(0, 2047), rng.randint(0, 2047), rng.randint(0, 2047))


def scene_match(rng, hyp, axis, noise):
    """A point 0.5 m to 60 m in front of the camera."""
    ax, ay, az = (value / 16384 for value in axis)
    distance = rng.uniform(500, 60000)
    side = rng.uniform(-0.6, 0.6) * distance
    up = rng.uniform(-0.4, 0.4) * distance
    # camera-frame point in 0.25 mm, then back to the world in 1 mm
    camera = [4 * (distance * ax - side * ay), 4 * (distance * ay + side * ax), 4 * (distance * az + up)]
    angle = math.atan2(hyp.s, hyp.c)
    shifted = [camera[0] - hyp.tx, camera[1] - hyp.ty, camera[2] - hyp.tz]
    world_x = (math.cos(angle) * shifted[0] + math.sin(angle) * shifted[1]) / 4
    world_y = (-math.sin(angle) * shifted[0] + math.cos(angle) * shifted[1]) / 4
    world_z = shifted[2] / 4
    world = tuple(clip(round(value), 18) for value in (world_x, world_y, world_z))
    return projected_match(rng, hyp, axis, noise, world)


def boundary_matches(tau):
    """Axis (1, 0, 0), identity pose, d = 2048: the x error equals bx - 2048."""
    q = min((tau * 2048) >> 16, lane.SATURATION)
    matches = []
    for offset in (q - 1, q, q + 1):
        for sign in (1, -1):
            matches.append(Match(512, 0, 0, 2048 - sign * offset, 0, 0, 1, 2, 3))
    for error_y in (0, 1, 2, 3):
        for error_z in (0, 1, 2):
            for error_x in (q - 2, q - 1, q):
                matches.append(Match(512, 0, 0, 2048 - error_x, -error_y, -error_z, 4, 5, 6))
    return matches


def near_boundary(rng, hyp, axis, tau, count):
    found = []
    for _ in range(200 * count):
        if len(found) == count:
            break
        match = scene_match(rng, hyp, axis, rng.choice([0.5, 1, 2, 4]))
        d, error, bound = lane.reprojection(hyp, axis, tau, match)
        if d > 0 and abs(error - bound) <= 2 * math.isqrt(bound) + 4:
            found.append(match)
    return found


def edge_matches(rng):
    identity = Hypothesis(65536, 0, 0, 0, 0)
    axis = (16384, 0, 0)
    shifted = Hypothesis(65536, 0, 524287, 0, 0)
    groups = []
    for tau in (0, 1, 200, 2047, 4095):
        groups.append((identity, axis, tau, boundary_matches(tau)))
    behind = [Match(-512, 0, 0, 2048, 0, 0, 0, 0, 0), Match(0, 0, 0, 0, 0, 0, 0, 0, 0),
              Match(1, 0, 0, 2048, 0, 0, 0, 0, 0), Match(0, 0, 0, 2048, 0, 0, 0, 0, 0)]
    groups.append((identity, axis, 4095, behind))
    far = [Match(131071, 0, 0, bx, 0, 0, 0, 0, 0) for bx in (2048, 2047, 2049, 0, -4096, 4095)]
    groups.append((shifted, axis, 4095, far))
    groups.append((Hypothesis(-131072, -131072, -524288, -524288, -524288), (-32768, -32768, -32768),
                   4095, [Match(-131072, -131072, -131072, -4096, -4096, -4096, 0, 0, 0),
                          Match(131071, 131071, 131071, 4095, 4095, 4095, 2047, 2047, 2047)]))
    for _ in range(40):
        hyp = extreme_hypothesis(rng)
        axis = extreme_axis(rng)
        tau = rng.choice([0, 4095, rng.randint(0, 4095)])
        matches = [projected_match(rng, hyp, axis, rng.choice([0, 1, 8]))
                   for _ in range(rng.randint(1, 32))]
        matches += [random_match(rng) for _ in range(4)]
        groups.append((hyp, axis, tau, matches))
    return groups


def random_groups(rng, frames):
    groups = []
    for _ in range(frames):
        axis = level_axis(rng)
        tau = rng.choice([200, 200, 100, 400, rng.randint(0, 4095)])
        for _ in range(GROUPS_PER_FRAME):
            hyp = unit_hypothesis(rng)
            size = rng.choice([1, 2, 3, rng.randint(1, 64), rng.randint(1, 64)])
            matches = []
            for _ in range(size):
                kind = rng.random()
                if kind < 0.5:
                    matches.append(scene_match(rng, hyp, axis, rng.choice([0.5, 2, 8, 40])))
                elif kind < 0.8:
                    matches.append(scene_match(rng, unit_hypothesis(rng), axis, 1))
                else:
                    matches.append(random_match(rng))
            if rng.random() < 0.5:
                matches += near_boundary(rng, hyp, axis, tau, rng.randint(1, 8))
            groups.append((hyp, axis, tau, matches))
    return groups


def main(folder):
    rng = random.Random(SEED)
    groups = edge_matches(rng) + random_groups(rng, 150)
    lines = []
    total = [0, 0]
    for hyp, axis, tau, matches in groups:
        words = [match.pack() for match in matches]
        for slot in range(len(words)):
            if rng.random() < 0.05:
                words[slot] ^= 1 << rng.randint(0, 127)
        own_count = len(words) if rng.random() < 0.7 else rng.randint(0, len(words))
        count = lane.batch_counts([hyp], axis, tau, words, own_count)[0]
        scored = {slot for slot, _ in lane.scored(words, own_count)}
        axis_bits = put(axis[0], 0, 16) | put(axis[1], 16, 16) | put(axis[2], 32, 16)
        for slot, word in enumerate(words):
            expect = lane.is_inlier(hyp, axis, tau, Match.unpack(word))
            total[expect] += 1
            flags = ((slot == 0) << 3) | ((slot == len(words) - 1) << 2)
            flags |= ((slot in scored) << 1) | int(expect)
            line = put(word, 0, 128) | put(hyp.pack(), 128, 96) | put(axis_bits, 224, 48)
            line |= put(tau, 272, 12) | put(count, 284, 10) | put(flags, 294, 4)
            lines.append(f"{line:076x}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "slots.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "size.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n")
    print(f"score_lane vectors: {len(groups)} groups, {len(lines)} slots, "
          f"{total[1]} inliers, {total[0]} outliers")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/unit/score_lane")
