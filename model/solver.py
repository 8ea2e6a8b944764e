"""Two-point solver: bit-exact integer model and float reference."""

import math
import random

from model.lane import is_inlier
from model.records import Hypothesis, Match

T_LIMIT = 1 << 19
DEPTH_LIMIT = 1 << 27


def shift_round(value, amount):
    if amount > 0:
        return (value + (1 << (amount - 1))) >> amount
    return value << -amount


def fit(value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise OverflowError(f"{value} does not fit {width} bits")
    return value


def bit_length(*values):
    return max(abs(v) for v in values).bit_length()


def solve(first, second, axis=None):
    b1 = (first.bx, first.by, first.bz)
    b2 = (second.bx, second.by, second.bz)

    # bearing plane normal, exact
    mx = b1[1] * b2[2] - b1[2] * b2[1]
    my = b1[2] * b2[0] - b1[0] * b2[2]
    mz = b1[0] * b2[1] - b1[1] * b2[0]
    normal_length = bit_length(mx, my, mz)
    if normal_length < 8:
        return []
    normal_shift = 20 - normal_length
    mx = shift_round(mx, -normal_shift)
    my = shift_round(my, -normal_shift)
    mz = shift_round(mz, -normal_shift)

    # baseline, scaled on its horizontal part
    dx = second.x - first.x
    dy = second.y - first.y
    dz = second.z - first.z
    baseline_length = bit_length(dx, dy)
    if baseline_length == 0:
        return []
    baseline_shift = 18 - baseline_length
    dx <<= baseline_shift
    dy <<= baseline_shift
    dz <<= baseline_shift
    if abs(dz) >= 1 << 21:
        return []

    # alpha cos + beta sin + gamma = 0
    alpha = mx * dx + my * dy
    beta = my * dx - mx * dy
    gamma = mz * dz
    circle_length = bit_length(alpha, beta)
    if circle_length <= 20 or abs(gamma).bit_length() >= circle_length + 2:
        return []
    circle_shift = circle_length - 18
    alpha = fit(shift_round(alpha, circle_shift), 21)
    beta = fit(shift_round(beta, circle_shift), 21)
    gamma = fit(shift_round(gamma, circle_shift), 21)
    radius = fit(alpha * alpha + beta * beta, 40)
    chord = (alpha - gamma) * (alpha + gamma) + beta * beta
    if chord < 0:
        return []
    root = fit(math.isqrt(chord), 21)
    reciprocal = (1 << 56) // radius

    # depth denominator from the horizontal baseline
    baseline_square = shift_round(dx * dx + dy * dy, 10)
    depth_scale = fit(shift_round(fit(baseline_square, 28) * reciprocal, 26), 25)

    # depth numerators of both matches
    g = (shift_round(my * b2[2], 11),
         shift_round(-mx * b2[2], 11),
         shift_round(mx * b2[1] - my * b2[0], 11))
    k = (shift_round(my * b1[2], 11),
         shift_round(-mx * b1[2], 11),
         shift_round(mx * b1[1] - my * b1[0], 11))
    for value in g + k:
        fit(value, 25)
    g_alpha = fit(shift_round(g[0] * dx + g[1] * dy, 17), 28)
    g_beta = fit(shift_round(g[1] * dx - g[0] * dy, 17), 28)
    g_gamma = fit(shift_round(g[2] * dz, 17), 28)
    k_alpha = fit(shift_round(k[0] * dx + k[1] * dy, 17), 28)
    k_beta = fit(shift_round(k[1] * dx - k[0] * dy, 17), 28)
    k_gamma = fit(shift_round(k[2] * dz, 17), 28)
    depth_shift = 2 * circle_shift + baseline_shift - normal_shift - 25

    hypotheses = []
    for sign in (1, -1):
        if sign < 0 and root == 0:
            break
        cos_numerator = shift_round(-alpha * gamma + sign * beta * root, 14)
        sin_numerator = shift_round(-beta * gamma - sign * alpha * root, 14)
        c = fit(shift_round(fit(cos_numerator, 28) * reciprocal, 26), 18)
        s = fit(shift_round(fit(sin_numerator, 28) * reciprocal, 26), 18)
        depth_first = fit(shift_round(c * g_alpha + s * g_beta + (g_gamma << 16), 16), 28)
        depth_second = c * k_alpha + s * k_beta + (k_gamma << 16)
        rotated_x = fit(shift_round(c * first.x - s * first.y, 10), 28)
        rotated_y = fit(shift_round(s * first.x + c * first.y, 10), 28)
        if depth_first <= 0 or depth_second <= 0:
            continue
        depth = shift_round(depth_first * depth_scale, depth_shift)
        if depth >= DEPTH_LIMIT or depth <= 0:
            continue
        tx = shift_round(depth * b1[0] - (rotated_x << 11), 15)
        ty = shift_round(depth * b1[1] - (rotated_y << 11), 15)
        tz = shift_round(depth * b1[2] - (first.z << 17), 15)
        if min(tx, ty, tz) < -T_LIMIT or max(tx, ty, tz) >= T_LIMIT:
            continue
        hypotheses.append(Hypothesis(c, s, tx, ty, tz))
    return hypotheses


def solve_float(first, second):
    """Real-valued roots from the same quantized inputs, '+' root first."""
    b1 = [first.bx / 2048, first.by / 2048, first.bz / 2048]
    b2 = [second.bx / 2048, second.by / 2048, second.bz / 2048]
    x1 = [first.x, first.y, first.z]
    d = [second.x - first.x, second.y - first.y, second.z - first.z]
    m = [b1[1] * b2[2] - b1[2] * b2[1], b1[2] * b2[0] - b1[0] * b2[2],
         b1[0] * b2[1] - b1[1] * b2[0]]
    alpha = m[0] * d[0] + m[1] * d[1]
    beta = m[1] * d[0] - m[0] * d[1]
    gamma = m[2] * d[2]
    radius = fit(alpha * alpha + beta * beta, 40)
    if radius == 0 or gamma * gamma > radius:
        return []
    root = math.sqrt(radius - gamma * gamma)
    poses = []
    for sign in (1, -1):
        c = (-alpha * gamma + sign * beta * root) / radius
        s = (-beta * gamma - sign * alpha * root) / radius
        rd = [c * d[0] - s * d[1], s * d[0] + c * d[1], d[2]]
        mh = [m[0], m[1], 0.0]
        cross = [mh[1] * b2[2] - mh[2] * b2[1], mh[2] * b2[0] - mh[0] * b2[2],
                 mh[0] * b2[1] - mh[1] * b2[0]]
        d1 = sum(a * b for a, b in zip(rd, cross)) / (m[0] ** 2 + m[1] ** 2)
        t = [d1 * b1[0] - (c * x1[0] - s * x1[1]), d1 * b1[1] - (s * x1[0] + c * x1[1]),
             d1 * b1[2] - x1[2]]
        poses.append((c, s, t[0], t[1], t[2], d1))
    return poses


def saturate(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def random_scene(generator, points=2, focal=320.0, width=640, height=480):
    """Camera near the origin, gravity-levelled up to a tilt, points 0.5 to 100 m."""
    yaw = generator.uniform(-math.pi, math.pi)
    pitch = generator.uniform(-0.3, 0.3)
    roll = generator.uniform(-0.2, 0.2)
    center = [generator.uniform(-1000, 1000), generator.uniform(-1000, 1000),
              generator.uniform(-500, 2000)]

    # camera axes in the world: forward, right, down
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    forward = [cp * cy, cp * sy, sp]
    right = [sy, -cy, 0.0]
    down = [forward[1] * right[2] - forward[2] * right[1],
            forward[2] * right[0] - forward[0] * right[2],
            forward[0] * right[1] - forward[1] * right[0]]
    cr, sr = math.cos(roll), math.sin(roll)
    right, down = ([cr * r + sr * d for r, d in zip(right, down)],
                   [-sr * r + cr * d for r, d in zip(right, down)])

    # pose: P = R(theta) X + t, with theta the world-to-gravity-frame yaw
    theta = generator.uniform(-math.pi, math.pi)
    ct, st = math.cos(theta), math.sin(theta)
    axis = [round(v * 16384) for v in forward]

    matches = []
    while len(matches) < points:
        u = generator.uniform(0, width - 1)
        v = generator.uniform(0, height - 1)
        depth = math.exp(generator.uniform(math.log(500), math.log(100000)))
        xn, yn = (u - width / 2) / focal, (v - height / 2) / focal
        ray = [f + xn * r + yn * dd for f, r, dd in zip(forward, right, down)]
        p = [depth * r for r in ray]
        local = [p[0] + center[0], p[1] + center[1], p[2] + center[2]]
        # world point X with R(theta) X + t = P, t = -R(theta) center_world
        wx = ct * local[0] + st * local[1]
        wy = -st * local[0] + ct * local[1]
        world = [round(wx), round(wy), round(local[2])]
        if max(abs(w) for w in world) >= 1 << 17:
            continue
        along = sum(a * r for a, r in zip(forward, ray))
        bearing = [saturate(round(r / along * 2048), 13) for r in ray]
        matches.append(Match(world[0], world[1], world[2], bearing[0], bearing[1],
                             bearing[2], int(u), int(v), len(matches)))
    return matches, axis


def accuracy(count=20000, seed=1, tau=205):
    generator = random.Random(seed)
    totals = {"pairs": 0, "rejected": 0, "both": 0, "one_fits": 0}
    for _ in range(count):
        (first, second), axis = random_scene(generator)
        totals["pairs"] += 1
        hypotheses = solve(first, second, axis)
        if not hypotheses:
            totals["rejected"] += 1
            continue
        fits = [is_inlier(h, axis, tau, first) and is_inlier(h, axis, tau, second)
                for h in hypotheses]
        if any(fits):
            totals["one_fits"] += 1
        if all(fits):
            totals["both"] += 1
    return totals


def self_check():
    generator = random.Random(7)
    failures = 0
    checked = 0
    for _ in range(3000):
        (first, second), axis = random_scene(generator)
        fixed = solve(first, second, axis)
        reference = solve_float(first, second)
        for hypothesis in fixed:
            best = min(reference, key=lambda r: abs(r[0] - hypothesis.c / 65536)
                       + abs(r[1] - hypothesis.s / 65536))
            checked += 1
            rotation_error = max(abs(best[0] - hypothesis.c / 65536),
                                 abs(best[1] - hypothesis.s / 65536))
            translation_error = max(abs(best[2] - hypothesis.tx / 4),
                                    abs(best[3] - hypothesis.ty / 4),
                                    abs(best[4] - hypothesis.tz / 4))
            if rotation_error > 1e-3 or translation_error > 1e-2 * abs(best[5]) + 2:
                failures += 1
    rate = accuracy(count=20000, seed=5)
    good = rate["one_fits"] / max(1, rate["pairs"] - rate["rejected"])
    print(f"{checked} hypotheses against the float reference, {failures} off")
    print(f"pairs {rate['pairs']}, rejected {rate['rejected']}, "
          f"a root fits both matches in {good:.4f} of solved pairs")
    return failures <= checked // 200 and checked > 1000 and good > 0.99


if __name__ == "__main__":
    import sys
    sys.exit(0 if self_check() else 1)
