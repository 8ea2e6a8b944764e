"""Gauss-Newton refit of (theta, tx, ty, tz): integer reference and float reference.

The integer refit is a short program of register operations, run once per
refit (INIT), once per iteration (CLEAR and SOLVE) and once per buffered
inlier and iteration (INLIER).  The hardware runs the same program from its
own table, which ``python3 model/refit.py --rom FILE`` writes.
"""

import math
import os
import sys
from dataclasses import dataclass

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.records import Hypothesis  # noqa: E402

BUFFER_DEPTH = 512
REGISTER_WIDTH = 48
OPERAND_B_WIDTH = 24
QUOTIENT_BITS = 24
SHIFT_BIAS = 22
PIVOT_FLOOR = 64

MAC, SHF, EXP, DIV, EXIT = range(5)
KIND_NAMES = ("mac", "shf", "exp", "div", "exit")
SAT_WIDTHS = (48, 20, 18)

SOURCES = ("zero", "one", "x", "y", "z", "bx", "by", "bz", "ax", "ay", "az")
POSE = ("c", "s", "tx", "ty", "tz")
ACCUMULATORS = (
    "a_gg", "a_gr",
    "b_vx", "b_vy", "b_vz", "b_w", "e_rx", "e_ry", "e_rz", "e_qr",
    "c_kk", "c_qx", "c_qy", "c_qz", "c_qq",
)
CONSTANTS = ("k_one",)
FIRST_REGISTER = len(SOURCES)
REGISTER_COUNT = 64 - FIRST_REGISTER


@dataclass(frozen=True)
class Op:
    kind: int
    dst: str = "zero"
    a: str = "zero"
    b: str = None
    c: str = "zero"
    imm: int = 0
    sh: int = 0
    neg: bool = False
    sat: int = 48


def mac(dst, a, b, sh=0, c="zero", neg=False, sat=48):
    if isinstance(b, int):
        return Op(MAC, dst, a, None, c, b, sh, neg, sat)
    return Op(MAC, dst, a, b, c, 0, sh, neg, sat)


def shf(dst, a, amount, offset, neg=False):
    return Op(SHF, dst, a, None, amount, offset, 0, neg, 48)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, sh):
    if sh <= 0:
        return value
    return (value + (1 << (sh - 1))) >> sh


# programs

def init_program():
    return [mac("k_one", "one", 2048)]


def clear_program():
    return [mac(name, "zero", 0) for name in ACCUMULATORS]


def inlier_program():
    ops = []

    # camera-frame point, LSB 2^-4 mm
    ops += [
        mac("rx", "c", "x", 12),
        mac("rx", "s", "y", 12, c="rx", neg=True),
        mac("ry", "s", "x", 12),
        mac("ry", "c", "y", 12, c="ry"),
        mac("px", "tx", 4, c="rx"),
        mac("py", "ty", 4, c="ry"),
        mac("pz", "z", 16),
        mac("pz", "tz", 4, c="pz"),
    ]

    # depth and reciprocal, k LSB 2^-35 per 2^-4 mm
    ops += [
        mac("d", "px", "ax", 14),
        mac("d", "py", "ay", 14, c="d"),
        mac("d", "pz", "az", 14, c="d"),
        Op(EXIT, a="d"),
        Op(DIV, "k", "k_one", "d"),
    ]

    # normalized point q, lever arm G = k g and residual r, LSB 2^-20
    ops += [
        mac("qx", "k", "px", 15),
        mac("qy", "k", "py", 15),
        mac("qz", "k", "pz", 15),
        mac("gx", "k", "ry", 15, neg=True),
        mac("gy", "k", "rx", 15),
        mac("ex", "bx", -512, c="qx"),
        mac("ey", "by", -512, c="qy"),
        mac("ez", "bz", -512, c="qz"),
    ]

    # products, LSB 2^-20
    ops += [
        mac("gamma", "gx", "ax", 14),
        mac("gamma", "gy", "ay", 14, c="gamma"),
        mac("beta", "qx", "gx", 20),
        mac("beta", "qy", "gy", 20, c="beta"),
        mac("qq", "qx", "qx", 20),
        mac("qq", "qy", "qy", 20, c="qq"),
        mac("qq", "qz", "qz", 20, c="qq"),
        mac("qr", "qx", "ex", 20),
        mac("qr", "qy", "ey", 20, c="qr"),
        mac("qr", "qz", "ez", 20, c="qr"),
        mac("gr", "gx", "ex", 20),
        mac("gr", "gy", "ey", 20, c="gr"),
        mac("gg", "gx", "gx", 20),
        mac("gg", "gy", "gy", 20, c="gg"),
        mac("w", "qq", "gamma", 20),
        mac("vx", "qx", "gamma", 20, c="gx", neg=True),
        mac("vy", "qy", "gamma", 20, c="gy", neg=True),
        mac("vz", "qz", "gamma", 20, neg=True),
        mac("bw", "w", -1, c="beta"),
        mac("k2", "k", "k", 10),
    ]

    # accumulate: a_* LSB 2^-20, b_* and e_* 2^-48, c_* 2^-60
    ops += [
        mac("a_gg", "gg", 1, c="a_gg"),
        mac("a_gg", "beta", "gamma", 19, c="a_gg", neg=True),
        mac("a_gg", "w", "gamma", 20, c="a_gg"),
        mac("a_gr", "gr", 1, c="a_gr"),
        mac("a_gr", "qr", "gamma", 20, c="a_gr", neg=True),
        mac("b_vx", "k", "vx", 7, c="b_vx"),
        mac("b_vy", "k", "vy", 7, c="b_vy"),
        mac("b_vz", "k", "vz", 7, c="b_vz"),
        mac("b_w", "k", "bw", 7, c="b_w"),
        mac("e_rx", "k", "ex", 7, c="e_rx"),
        mac("e_ry", "k", "ey", 7, c="e_ry"),
        mac("e_rz", "k", "ez", 7, c="e_rz"),
        mac("e_qr", "k", "qr", 7, c="e_qr"),
        mac("c_kk", "k2", 1, c="c_kk"),
        mac("c_qx", "k2", "qx", 20, c="c_qx"),
        mac("c_qy", "k2", "qy", 20, c="c_qy"),
        mac("c_qz", "k2", "qz", 20, c="c_qz"),
        mac("c_qq", "k2", "qq", 20, c="c_qq"),
    ]
    return ops


def solve_program():
    ops = []
    axis = ("ax", "ay", "az")
    b_v = ("b_vx", "b_vy", "b_vz")
    c_q = ("c_qx", "c_qy", "c_qz")
    e_r = ("e_rx", "e_ry", "e_rz")

    # normal matrix h (upper triangle) and gradient g
    ops.append(mac("h00", "a_gg", 1))
    for j in range(3):
        ops.append(mac(f"h0{j + 1}", "b_w", axis[j], 14, c=b_v[j], neg=True))
    for i in range(3):
        for j in range(i, 3):
            name = f"h{i + 1}{j + 1}"
            ops.append(mac(f"aa{i}{j}", axis[i], axis[j], 14))
            ops.append(mac(name, "c_qq", f"aa{i}{j}", 14, c="c_kk" if i == j else "zero"))
            ops.append(mac(name, c_q[j], axis[i], 14, c=name, neg=True))
            ops.append(mac(name, c_q[i], axis[j], 14, c=name, neg=True))
    ops.append(mac("g0", "a_gr", 1))
    for j in range(3):
        ops.append(mac(f"g{j + 1}", "e_qr", axis[j], 14, c=e_r[j], neg=True))

    # power-of-two scaling, diagonal to [2^30, 2^32)
    ops += [
        Op(EXP, "e_theta", "h00"),
        mac("trace", "h11", 1, c="h22"),
        mac("trace", "h33", 1, c="trace"),
        Op(EXP, "e_t", "trace"),
        mac("p_theta", "e_theta", 1, 1),
        mac("p_theta", "one", -26, c="p_theta"),
        mac("p_t", "e_t", 1, 1),
        mac("p_t", "one", -46, c="p_t"),
        mac("p2_theta", "p_theta", 2),
        mac("p2_t", "p_t", 2),
        mac("p_sum", "p_theta", 1, c="p_t"),
    ]
    ops.append(shf("m00", "h00", "p2_theta", 20))
    for j in range(1, 4):
        ops.append(shf(f"m0{j}", f"h0{j}", "p_sum", 48))
    for i in range(1, 4):
        for j in range(i, 4):
            ops.append(shf(f"m{i}{j}", f"h{i}{j}", "p2_t", 60))
    ops.append(shf("y0", "g0", "p_theta", 20, neg=True))
    for j in range(1, 4):
        ops.append(shf(f"y{j}", f"g{j}", "p_t", 48, neg=True))

    # elimination without pivoting, upper triangle kept
    for k in range(4):
        ops.append(mac("pivot", "one", -PIVOT_FLOOR, c=f"m{k}{k}"))
        ops.append(Op(EXIT, a="pivot"))
        for i in range(k + 1, 4):
            ops.append(mac("num", f"m{k}{i}", 1, 8))
            ops.append(Op(DIV, f"l{i}", "num", f"m{k}{k}"))
        for i in range(k + 1, 4):
            for j in range(i, 4):
                ops.append(mac(f"m{i}{j}", f"m{k}{j}", f"l{i}", 16, c=f"m{i}{j}", neg=True))
            ops.append(mac(f"y{i}", f"y{k}", f"l{i}", 16, c=f"y{i}", neg=True))

    # back substitution, solution LSB 2^-33 of the scaled unknowns
    for k in range(3, -1, -1):
        ops.append(mac("num", "one", 0, c=f"y{k}"))
        for j in range(k + 1, 4):
            ops.append(mac("num", f"m{k}{j}", f"u{j}", 33, c="num", neg=True))
        ops.append(mac("num", "num", 512))
        ops.append(Op(DIV, f"u{k}", "num", f"m{k}{k}"))

    # step: dtheta LSB 2^-24 rad, dt LSB 2^-10 mm
    ops.append(shf("dtheta", "u0", "p_theta", 9))
    for j, name in enumerate(("tx", "ty", "tz")):
        ops.append(shf("dt", f"u{j + 1}", "p_t", 27))
        ops.append(mac(name, "dt", 1, 8, c=name, sat=20))

    # rotate, then one Newton step of 1/sqrt from 1
    ops += [
        mac("c1", "s", "dtheta", 24, c="c", neg=True),
        mac("s1", "c", "dtheta", 24, c="s"),
        mac("n", "c1", "c1", 8),
        mac("n", "s1", "s1", 8, c="n"),
        mac("f", "one", 3 << 21),
        mac("f", "n", -1, 3, c="f"),
        mac("c", "c1", "f", 22, sat=18),
        mac("s", "s1", "f", 22, sat=18),
    ]
    return ops


# issue order

MAC_LATENCY = 5
DIV_LATENCY = 27


def reads(op):
    names = [op.a]
    if op.kind in (MAC, DIV) and op.b is not None:
        names.append(op.b)
    if op.kind in (MAC, SHF):
        names.append(op.c)
    return [name for name in names if name not in SOURCES]


def schedule(ops):
    """Reorders a segment for fewer pipeline stalls; exits stay in place."""
    ordered = []
    block = []
    for op in ops + [None]:
        if op is not None and op.kind != EXIT:
            block.append(op)
            continue
        ordered += schedule_block(block)
        block = []
        if op is not None:
            ordered.append(op)
    return ordered


def schedule_block(ops):
    before = [set() for _ in ops]
    for j, later in enumerate(ops):
        for i in range(j):
            earlier = ops[i]
            if earlier.dst in reads(later) or later.dst in reads(earlier) or later.dst == earlier.dst:
                before[j].add(i)
    ready_at = {}
    issued = set()
    order = []
    cycle = 0
    while len(order) < len(ops):
        chosen = None
        for j in range(len(ops)):
            if j in issued or not before[j] <= issued:
                continue
            if all(ready_at.get(i, 0) <= cycle for i in before[j] if ops[i].dst in reads(ops[j])):
                chosen = j
                break
        if chosen is None:
            cycle += 1
            continue
        issued.add(chosen)
        order.append(ops[chosen])
        latency = DIV_LATENCY if ops[chosen].kind == DIV else MAC_LATENCY
        ready_at[chosen] = cycle + latency
        cycle += DIV_LATENCY if ops[chosen].kind == DIV else 1
    return order


# register allocation

def fixed_registers():
    names = list(POSE) + list(ACCUMULATORS) + list(CONSTANTS)
    return {name: FIRST_REGISTER + index for index, name in enumerate(names)}


def allocate(segments):
    fixed = fixed_registers()
    table = dict((name, index) for index, name in enumerate(SOURCES))
    table.update(fixed)
    first_free = FIRST_REGISTER + len(fixed)
    placed = []
    for ops in segments:
        last_use = {}
        for index, op in enumerate(ops):
            for name in (op.a, op.b, op.c, op.dst):
                if name is not None:
                    last_use[name] = index
        local = {}
        free = list(range(first_free, FIRST_REGISTER + REGISTER_COUNT))
        releases = {}
        for index, op in enumerate(ops):
            for name in (op.a, op.b, op.c, op.dst):
                if name is None or name in table or name in local:
                    continue
                if not free:
                    raise RuntimeError("register file too small")
                local[name] = free.pop(0)
                releases.setdefault(last_use[name], []).append(name)
            for name in releases.get(index, []):
                free.append(local[name])
            free.sort()

        def place(name):
            if name is None:
                return None
            return table[name] if name in table else local[name]

        placed.append([Op(op.kind, place(op.dst), place(op.a), place(op.b), place(op.c),
                          op.imm, op.sh, op.neg, op.sat) for op in ops])
    return placed


SEGMENT_NAMES = ("init", "clear", "inlier", "solve")
SEGMENTS = allocate([schedule(program) for program in
                     (init_program(), clear_program(), inlier_program(), solve_program())])
INIT, CLEAR, INLIER, SOLVE = SEGMENTS


# execution

def execute(op, registers):
    """Runs one operation; returns False when an exit is taken."""
    a = registers[op.a]
    if op.kind == EXIT:
        return a > 0
    if op.kind == EXP:
        registers[op.dst] = abs(a).bit_length()
    elif op.kind == DIV:
        divisor = registers[op.b]
        limit = (1 << (QUOTIENT_BITS - 1)) - 1
        if divisor <= 0:
            quotient = 0
        elif abs(a) >= divisor:
            quotient = limit
        else:
            quotient = (abs(a) << QUOTIENT_BITS) // divisor
            quotient = min(quotient, limit)
        registers[op.dst] = -quotient if a < 0 else quotient
    else:
        if op.kind == SHF:
            b = 1 << SHIFT_BIAS
            sh = max(0, min(63, registers[op.c] + op.imm + SHIFT_BIAS))
            c = 0
        else:
            b = op.imm if op.b is None else saturate(registers[op.b], OPERAND_B_WIDTH)
            sh = op.sh
            c = registers[op.c]
        product = -(a * b) if op.neg else a * b
        registers[op.dst] = saturate(round_shift(product, sh) + c, op.sat)
    registers[0] = 0
    registers[1] = 1
    return True


def run_segment(ops, registers):
    for op in ops:
        if not execute(op, registers):
            return False
    return True


def refit(pose, axis, inliers, iterations):
    """Bit-exact refit; returns (refined, pose)."""
    inliers = list(inliers)[:BUFFER_DEPTH]
    if iterations == 0 or len(inliers) < 2:
        return False, pose
    registers = [0] * 64
    registers[1] = 1
    ax, ay, az = axis
    for name, value in zip(("ax", "ay", "az"), (ax, ay, az)):
        registers[SOURCES.index(name)] = value
    fixed = fixed_registers()
    for name, value in zip(POSE, (pose.c, pose.s, pose.tx, pose.ty, pose.tz)):
        registers[fixed[name]] = value
    run_segment(INIT, registers)
    for _ in range(iterations):
        run_segment(CLEAR, registers)
        for match in inliers:
            for name, value in zip(("x", "y", "z", "bx", "by", "bz"),
                                   (match.x, match.y, match.z, match.bx, match.by, match.bz)):
                registers[SOURCES.index(name)] = value
            run_segment(INLIER, registers)
        if not run_segment(SOLVE, registers):
            return False, pose
    values = [registers[fixed[name]] for name in POSE]
    return True, Hypothesis(*values)


# float reference

def float_pose(pose):
    theta = math.atan2(pose.s, pose.c)
    return theta, pose.tx * 0.25, pose.ty * 0.25, pose.tz * 0.25


def float_refit(theta, t, axis, points, bearings, iterations):
    """Plain Gauss-Newton in double precision; t in mm, axis a unit vector."""
    import numpy as np
    a = np.asarray(axis, dtype=float)
    t = np.asarray(t, dtype=float)
    for _ in range(iterations):
        hessian = np.zeros((4, 4))
        gradient = np.zeros(4)
        c, s = math.cos(theta), math.sin(theta)
        for point, bearing in zip(points, bearings):
            x, y, z = point
            rotated = np.array([c * x - s * y, s * x + c * y, z])
            p = rotated + t
            d = a @ p
            if d <= 0:
                continue
            q = p / d
            r = q - bearing
            m = (np.eye(3) - np.outer(q, a)) / d
            lever = np.array([-rotated[1], rotated[0], 0.0])
            jacobian = np.column_stack([m @ lever, m])
            hessian += jacobian.T @ jacobian
            gradient += jacobian.T @ r
        try:
            step = np.linalg.solve(hessian, -gradient)
        except np.linalg.LinAlgError:
            return None
        theta += step[0]
        t = t + step[1:]
    return theta, t


# scenes

def unit_axis(yaw, pitch):
    return (math.cos(pitch) * math.cos(yaw), math.cos(pitch) * math.sin(yaw), math.sin(pitch))


def quantize_axis(axis):
    return tuple(int(round(value * 16384)) for value in axis)


def make_scene(rng, count, noise_px, focal=320.0, near=500.0, far=100000.0):
    """Returns (truth, axis_int, axis_float, matches) with a camera frame built on a."""
    from model.records import Match
    import numpy as np
    yaw_axis = rng.uniform(-math.pi, math.pi)
    pitch = rng.uniform(-0.3, 0.3)
    a = np.array(unit_axis(yaw_axis, pitch))
    right = np.cross(a, [0.0, 0.0, 1.0])
    right /= np.linalg.norm(right)
    down = np.cross(a, right)
    theta = rng.uniform(-math.pi, math.pi)
    t = rng.uniform(-3000.0, 3000.0, size=3)
    c, s = math.cos(theta), math.sin(theta)
    matches = []
    while len(matches) < count:
        depth = math.exp(rng.uniform(math.log(near), math.log(far)))
        u, v = rng.uniform(-0.6, 0.6), rng.uniform(-0.45, 0.45)
        p = depth * (a + u * right + v * down)
        rotated = p - t
        x = c * rotated[0] + s * rotated[1]
        y = -s * rotated[0] + c * rotated[1]
        z = rotated[2]
        point = [int(round(value)) for value in (x, y, z)]
        if max(abs(value) for value in point) >= 1 << 17:
            continue
        xr = c * point[0] - s * point[1] + t[0]
        yr = s * point[0] + c * point[1] + t[1]
        pe = np.array([xr, yr, point[2] + t[2]])
        du, dv = rng.normal(0.0, noise_px / focal, size=2)
        image = pe / (a @ pe) + du * right + dv * down
        bearing = image / (a @ image)
        b = [int(round(value * 2048)) for value in bearing]
        if max(abs(value) for value in b) >= 1 << 12:
            continue
        matches.append(Match(point[0], point[1], point[2], b[0], b[1], b[2],
                             int(rng.integers(0, 640)), int(rng.integers(0, 480)), len(matches) & 0x7FF))
    return (theta, t), quantize_axis(a), a, matches


def perturbed_pose(rng, truth, matches, depth_scale):
    """A start pose with the error of a two-point hypothesis: about 1 px over its pair."""
    theta, t = truth
    angle_error = rng.normal(0.0, 2.0 / 320.0)
    translation_error = rng.normal(0.0, depth_scale * 2.0 / 320.0, size=3)
    theta0 = theta + angle_error
    t0 = t + translation_error
    c = int(round(math.cos(theta0) * 65536))
    s = int(round(math.sin(theta0) * 65536))
    return Hypothesis(c, s, *[saturate(int(round(value * 4)), 20) for value in t0])


def pose_error(theta, t, truth):
    angle = abs((theta - truth[0] + math.pi) % (2 * math.pi) - math.pi)
    return angle, float(sum((a - b) ** 2 for a, b in zip(t, truth[1])) ** 0.5)


def write_rom(path):
    """SystemVerilog table of the program, for rtl/refit_program.sv."""
    rows = []
    starts = []
    for segment in SEGMENTS:
        starts.append(len(rows))
        rows += segment
    last = max(max(op.dst for op in segment) for segment in SEGMENTS)
    lines = [
        "// generated by model/refit.py --rom, do not edit",
        "module refit_program (",
        "  input  logic [7:0]  address,",
        "  output logic [60:0] word,",
        "  output logic [7:0]  clear_start,",
        "  output logic [7:0]  inlier_start,",
        "  output logic [7:0]  solve_start,",
        "  output logic [7:0]  program_end",
        ");",
        "",
        f"  // registers {FIRST_REGISTER} to {last} are written",
        f"  assign clear_start = 8'd{starts[1]};",
        f"  assign inlier_start = 8'd{starts[2]};",
        f"  assign solve_start = 8'd{starts[3]};",
        f"  assign program_end = 8'd{len(rows)};",
    ]
    lines += ["", "  always_comb begin", "    case (address)"]
    for address, op in enumerate(rows):
        b_immediate = op.b is None
        b = 0 if b_immediate else op.b
        word = op.kind
        word |= op.dst << 3
        word |= op.a << 9
        word |= b << 15
        word |= int(b_immediate) << 21
        word |= op.c << 22
        word |= (op.imm & 0xFFFFFF) << 28
        word |= op.sh << 52
        word |= int(op.neg) << 58
        word |= SAT_WIDTHS.index(op.sat) << 59
        lines.append(f"      8'd{address}: word = 61'h{word:016x};")
    lines += ["      default: word = 61'h0;", "    endcase", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return starts + [len(rows)]


def accuracy(trials, seed=1, iterations=7):
    import numpy as np
    rng = np.random.default_rng(seed)
    better = 0
    ran = 0
    rows = []
    for _ in range(trials):
        count = int(rng.integers(100, 501))
        noise = float(rng.uniform(0.5, 1.0))
        truth, axis_int, axis_float, matches = make_scene(rng, count, noise)
        depths = sorted(abs(m.x) + abs(m.y) for m in matches)
        start = perturbed_pose(rng, truth, matches, depths[len(depths) // 2] / 4)
        refined, pose = refit(start, axis_int, matches, iterations)
        theta0, *t0 = float_pose(start)
        reference = float_refit(theta0, t0, axis_float,
                                [(m.x, m.y, m.z) for m in matches],
                                [np.array((m.bx, m.by, m.bz)) / 2048 for m in matches],
                                iterations)
        if not refined or reference is None:
            rows.append(None)
            continue
        ran += 1
        theta1, *t1 = float_pose(pose)
        start_error = pose_error(theta0, t0, truth)
        end_error = pose_error(theta1, t1, truth)
        float_error = pose_error(reference[0], reference[1], truth)
        agreement = pose_error(theta1, t1, (reference[0], reference[1]))
        if end_error[0] <= start_error[0] and end_error[1] <= start_error[1]:
            better += 1
        rows.append((start_error, end_error, float_error, agreement))
    return ran, better, rows


def self_check():
    import numpy as np
    failures = []
    rng = np.random.default_rng(7)

    truth, axis_int, _, matches = make_scene(rng, 200, 0.0)
    exact = Hypothesis(int(round(math.cos(truth[0]) * 65536)), int(round(math.sin(truth[0]) * 65536)),
                       *[int(round(value * 4)) for value in truth[1]])
    start = perturbed_pose(rng, truth, matches, 5000.0)
    refined, pose = refit(start, axis_int, matches, 5)
    if not refined:
        failures.append("noise-free scene not refined")
    elif max(abs(pose.c - exact.c), abs(pose.s - exact.s)) > 2 or \
            max(abs(pose.tx - exact.tx), abs(pose.ty - exact.ty), abs(pose.tz - exact.tz)) > 8:
        failures.append(f"noise-free scene off: {pose} against {exact}")

    if refit(start, axis_int, matches[:1], 3) != (False, start):
        failures.append("one inlier not skipped")
    if refit(start, axis_int, matches, 0) != (False, start):
        failures.append("zero iterations not skipped")
    if refit(start, axis_int, [matches[0]] * 8, 3) != (False, start):
        failures.append("one repeated point did not give a zero pivot")

    ran, better, rows = accuracy(40, seed=3)
    if ran < 38 or better < 0.9 * ran:
        failures.append(f"accuracy: {better} of {ran} improved")
    agreement = [row[3] for row in rows if row is not None]
    worst_angle = max(a for a, _ in agreement)
    if worst_angle > 1e-4:
        failures.append(f"float agreement {worst_angle:.2e} rad")
    return failures


def report(trials, iterations):
    import numpy as np
    ran, better, rows = accuracy(trials, seed=11, iterations=iterations)
    table = np.array([[*row[0], *row[1], *row[2], *row[3]] for row in rows if row is not None])
    print(f"scenes {trials}, refined {ran}, closer in angle and translation {better}")
    for label, column in (("start", 0), ("integer", 2), ("float", 4), ("integer - float", 6)):
        angle = table[:, column]
        distance = table[:, column + 1]
        print(f"{label:16s} angle median {np.median(angle):.2e} p95 {np.percentile(angle, 95):.2e} rad"
              f"   translation median {np.median(distance):.2f} p95 {np.percentile(distance, 95):.2f} mm")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--accuracy":
        report(int(sys.argv[2]), int(sys.argv[3]))
        sys.exit(0)
    if len(sys.argv) == 3 and sys.argv[1] == "--rom":
        print(write_rom(sys.argv[2]))
        sys.exit(0)
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("refit model:", "FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)
