"""Gauss-Newton refit of (theta, tx, ty, tz): integer reference and float reference.

The integer refit is a short list of register operations, run once per
buffered inlier and iteration (INLIER) and once per iteration (SOLVE).  The
hardware is a fixed datapath for the same operations: INLIER is
modulo-scheduled over two multipliers, an adder and a divider, and SOLVE runs
on one of the multipliers, the adder and the divider.  The schedule, the
register widths and the operand routing are written by
``python3 model/refit.py --rtl FOLDER``.
"""

import math
import os
import sys
from dataclasses import dataclass

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.records import Hypothesis  # noqa: E402

BUFFER_DEPTH = 512
OPERAND_B_WIDTH = 24
QUOTIENT_BITS = 24
SHIFT_BIAS = 22
PIVOT_FLOOR = 64

MAC, SHF, EXP, DIV, EXIT = range(5)
SAT_WIDTHS = (48, 20, 18, 32)

FIELDS = ("x", "y", "z", "bx", "by", "bz")
FIELD_WIDTHS = (18, 18, 18, 13, 13, 13)
AXIS = ("ax", "ay", "az")
POSE = ("c", "s", "tx", "ty", "tz")
POSE_WIDTHS = (18, 18, 20, 20, 20)
ACCUMULATORS = (
    "a_gg", "a_gr",
    "b_vx", "b_vy", "b_vz", "b_w", "e_rx", "e_ry", "e_rz", "e_qr",
    "c_kk", "c_qx", "c_qy", "c_qz", "c_qq",
)
FIXED = FIELDS + AXIS + POSE + ACCUMULATORS


@dataclass(frozen=True)
class Op:
    kind: int
    dst: object = None
    a: object = "zero"
    b: object = "zero"
    c: object = "zero"
    imm: int = 0
    sh: int = 0
    neg: bool = False
    sat: int = 48


def constant(value):
    return "zero" if value == 0 else "one" if value == 1 else f"#{value}"


def constant_value(name):
    if name == "zero":
        return 0
    if name == "one":
        return 1
    return int(name[1:])


def is_constant(name):
    return name in ("zero", "one") or name.startswith("#")


def mac(dst, a, b, sh=0, c="zero", neg=False, sat=48):
    if isinstance(b, int):
        b = constant(b)
    return Op(MAC, dst, a, b, c, 0, sh, neg, sat)


def shf(dst, a, amount, offset, neg=False):
    return Op(SHF, dst, a, constant(1 << SHIFT_BIAS), amount, offset, 0, neg, 48)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, sh):
    if sh <= 0:
        return value
    return (value + (1 << (sh - 1))) >> sh


# programs

def inlier_program():
    ops = []

    # camera-frame point, LSB 2^-4 mm
    ops += [
        mac("rx", "c", "x", 12, sat=32),
        mac("rx", "s", "y", 12, c="rx", neg=True, sat=32),
        mac("ry", "s", "x", 12, sat=32),
        mac("ry", "c", "y", 12, c="ry", sat=32),
        mac("px", "tx", 4, c="rx", sat=32),
        mac("py", "ty", 4, c="ry", sat=32),
        mac("pz", "z", 16, sat=32),
        mac("pz", "tz", 4, c="pz", sat=32),
    ]

    # depth and reciprocal, k LSB 2^-35 per 2^-4 mm, k = 0 when d <= 0
    ops += [
        mac("d", "px", "ax", 14, sat=32),
        mac("d", "py", "ay", 14, c="d", sat=32),
        mac("d", "pz", "az", 14, c="d", sat=32),
        Op(DIV, "k", constant(2048), "d"),
    ]

    # normalized point q, lever arm G = k g and residual r, LSB 2^-20
    ops += [
        mac("qx", "k", "px", 15, sat=32),
        mac("qy", "k", "py", 15, sat=32),
        mac("qz", "k", "pz", 15, sat=32),
        mac("gx", "k", "ry", 15, neg=True, sat=32),
        mac("gy", "k", "rx", 15, sat=32),
        mac("ex", "bx", -512, c="qx", sat=32),
        mac("ey", "by", -512, c="qy", sat=32),
        mac("ez", "bz", -512, c="qz", sat=32),
    ]

    # products, LSB 2^-20
    ops += [
        mac("gamma", "gx", "ax", 14, sat=32),
        mac("gamma", "gy", "ay", 14, c="gamma", sat=32),
        mac("beta", "qx", "gx", 20, sat=32),
        mac("beta", "qy", "gy", 20, c="beta", sat=32),
        mac("qq", "qx", "qx", 20, sat=32),
        mac("qq", "qy", "qy", 20, c="qq", sat=32),
        mac("qq", "qz", "qz", 20, c="qq", sat=32),
        mac("qr", "qx", "ex", 20, sat=32),
        mac("qr", "qy", "ey", 20, c="qr", sat=32),
        mac("qr", "qz", "ez", 20, c="qr", sat=32),
        mac("gr", "gx", "ex", 20, sat=32),
        mac("gr", "gy", "ey", 20, c="gr", sat=32),
        mac("gg", "gx", "gx", 20, sat=32),
        mac("gg", "gy", "gy", 20, c="gg", sat=32),
        mac("w", "qq", "gamma", 20, sat=32),
        mac("vx", "qx", "gamma", 20, c="gx", neg=True, sat=32),
        mac("vy", "qy", "gamma", 20, c="gy", neg=True, sat=32),
        mac("vz", "qz", "gamma", 20, neg=True, sat=32),
        mac("bw", "w", -1, c="beta", sat=32),
        mac("k2", "k", "k", 10),
        mac("t_gg", "beta", "gamma", 19, c="gg", neg=True, sat=32),
        mac("t_gg", "w", "gamma", 20, c="t_gg", sat=32),
        mac("t_gr", "qr", "gamma", 20, c="gr", neg=True, sat=32),
    ]

    # accumulate once per inlier: a_* LSB 2^-20, b_* and e_* 2^-48, c_* 2^-60
    ops += [
        mac("a_gg", "t_gg", 1, c="a_gg"),
        mac("a_gr", "t_gr", 1, c="a_gr"),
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


# machine

INTERVAL = 24
LATENCY = {"mul": 5, "add": 4, "div": 15}
DIV_OCCUPANCY = 15
FIELD_WRITE = 1
KERNEL_LANES = ("m0", "m1", "add", "div")
SOLVE_LANES = ("m0", "add", "div")
UNIT_LANES = {"mul": ("m1", "m0"), "add": ("add",), "div": ("div",)}


def power_of_two(value):
    value = abs(value)
    return value != 0 and value & (value - 1) == 0


def unit(op):
    if op.kind == DIV:
        return "div"
    if op.kind == MAC and (is_constant(op.a) or (is_constant(op.b) and power_of_two(constant_value(op.b)))):
        return "add"
    return "mul"


def latency(op):
    return LATENCY[unit(op)]


def reads(op):
    if op.kind in (MAC, SHF):
        return [op.a, op.b, op.c]
    if op.kind == DIV:
        return [op.a, op.b]
    return [op.a]


def rename(ops):
    """Gives every write of a temporary its own name; fixed registers keep theirs."""
    current = {}
    count = {}
    renamed = []
    for op in ops:
        def source(name):
            if is_constant(name) or name in FIXED:
                return name
            if name not in current:
                raise RuntimeError(f"{name} read before written")
            return current[name]
        a, b, c = source(op.a), source(op.b), source(op.c)
        dst = op.dst
        if dst is not None and dst not in FIXED:
            count[dst] = count.get(dst, 0) + 1
            dst = f"{dst}_{count[dst]}"
            current[op.dst] = dst
        renamed.append(Op(op.kind, dst, a, b, c, op.imm, op.sh, op.neg, op.sat))
    return renamed


def constraints(ops):
    """Earliest issue of op j relative to op i: (i, distance) pairs."""
    after = [[] for _ in ops]
    last_write = {}
    readers = {}
    last_exit = None
    for j, op in enumerate(ops):
        for name in reads(op):
            if name in last_write:
                i = last_write[name]
                after[j].append((i, latency(ops[i])))
        if op.dst in FIXED:
            for i in readers.get(op.dst, []):
                after[j].append((i, 1 - latency(op)))
            if op.dst in last_write:
                i = last_write[op.dst]
                after[j].append((i, latency(ops[i]) - latency(op) + 1))
        if last_exit is not None:
            after[j].append((last_exit, 1))
        if op.kind == EXIT:
            for i in range(j):
                after[j].append((i, 0))
            last_exit = j
        for name in reads(op):
            readers.setdefault(name, []).append(j)
        if op.dst is not None:
            last_write[op.dst] = j
            readers[op.dst] = []
    return after


def heights(ops, after):
    height = [latency(op) for op in ops]
    for j in range(len(ops) - 1, -1, -1):
        for i, distance in after[j]:
            height[i] = max(height[i], height[j] + max(distance, 0))
    return height


def schedule_straight(ops):
    """List schedule of SOLVE on one multiplier, the adder and the divider."""
    after = constraints(ops)
    height = heights(ops, after)
    issue = [None] * len(ops)
    lane = [None] * len(ops)
    divider_free = 0
    cycle = 0
    while None in issue:
        used = set()
        ready = [j for j in range(len(ops)) if issue[j] is None
                 and all(issue[i] is not None and issue[i] + d <= cycle for i, d in after[j])]
        ready.sort(key=lambda j: (-height[j], j))
        for j in ready:
            op = ops[j]
            kind = unit(op)
            if kind == "div" and divider_free > cycle:
                continue
            free = [name for name in UNIT_LANES[kind] if name in SOLVE_LANES and name not in used]
            if not free:
                continue
            issue[j] = cycle
            lane[j] = free[0]
            used.add(lane[j])
            if kind == "div":
                divider_free = cycle + DIV_OCCUPANCY
            if op.kind == EXIT:
                break
        cycle += 1
    return issue, lane


def schedule_modulo(ops):
    """Modulo schedule of one inlier with a new inlier every INTERVAL cycles."""
    after = constraints(ops)
    height = heights(ops, after)
    issue = [None] * len(ops)
    lane = [None] * len(ops)
    busy = {name: set() for name in KERNEL_LANES}
    sources = {name: set() for name in KERNEL_LANES}
    while None in issue:
        ready = [j for j in range(len(ops)) if issue[j] is None
                 and all(issue[i] is not None for i, _ in after[j])]
        j = min(ready, key=lambda j: (-height[j], j))
        op = ops[j]
        kind = unit(op)
        cycle = max([FIELD_WRITE + 1] + [issue[i] + d for i, d in after[j]])
        while True:
            if kind == "div":
                rows = {(cycle + k) % INTERVAL for k in range(DIV_OCCUPANCY)}
                free = ["div"] if not rows & busy["div"] else []
            else:
                free = [name for name in UNIT_LANES[kind] if cycle % INTERVAL not in busy[name]]
            if free:
                break
            cycle += 1

        # the lane that already reads most of these operands, to keep its multiplexers small
        operands = {(port, name) for port, name in zip("abc", (op.a, op.b, op.c))}
        choice = min(free, key=lambda name: len(operands - sources[name]))
        issue[j] = cycle
        lane[j] = choice
        sources[choice] |= operands
        if kind == "div":
            busy["div"] |= {(cycle + k) % INTERVAL for k in range(DIV_OCCUPANCY)}
        else:
            busy[choice].add(cycle % INTERVAL)
    for j, op in enumerate(ops):
        if op.dst in ACCUMULATORS and latency(op) > INTERVAL:
            raise RuntimeError("accumulator recurrence longer than the interval")
    return issue, lane


# value ranges, for the register widths

def width_of(value_range):
    low, high = value_range
    width = 1
    while low < -(1 << (width - 1)) or high > (1 << (width - 1)) - 1:
        width += 1
    return width


def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def clamp_range(value_range, width):
    return saturate(value_range[0], width), saturate(value_range[1], width)


def operation_range(op, ranges, accumulate=False):
    def get(name):
        if is_constant(name):
            return constant_value(name), constant_value(name)
        return ranges[name]
    if op.kind == EXP:
        return 0, 48
    if op.kind == DIV:
        limit = (1 << (QUOTIENT_BITS - 1)) - 1
        return (0, limit) if get(op.a)[0] >= 0 else (-limit, limit)
    b = clamp_range(get(op.b), OPERAND_B_WIDTH)
    corners = [x * y for x in get(op.a) for y in b]
    low, high = (-max(corners), -min(corners)) if op.neg else (min(corners), max(corners))
    if op.kind == SHF:
        return clamp_range((min(low, 0), max(high, 0)), 48)
    low, high = round_shift(low, op.sh), round_shift(high, op.sh)
    if accumulate:
        return clamp_range((min(0, low * BUFFER_DEPTH), max(0, high * BUFFER_DEPTH)), op.sat)
    c = get(op.c)
    return clamp_range((low + c[0], high + c[1]), op.sat)


def input_ranges():
    ranges = {}
    for names, widths in ((FIELDS, FIELD_WIDTHS), (POSE, POSE_WIDTHS), (AXIS, (16, 16, 16))):
        for name, width in zip(names, widths):
            ranges[name] = signed_range(width)
    return ranges


# machine description

@dataclass
class Register:
    name: str
    width: int
    kind: str
    copies: int = 1
    index: int = 0


@dataclass
class Issue:
    lane: str
    op: Op
    sources: tuple
    destination: int = None
    stage: int = 0
    gated: bool = False
    left: int = 0
    negate: bool = False


@dataclass
class Machine:
    registers: list
    writers: dict
    kernel: list
    stages: int
    solve: list
    loop_drain: int


def resolve_add(op):
    """Adder form of a mac with a constant factor: the operand, its left shift and its sign."""
    if is_constant(op.a):
        value = constant_value(op.a) * saturate(constant_value(op.b), OPERAND_B_WIDTH)
        return constant(value), 0, op.neg
    factor = constant_value(op.b)
    return op.a, abs(factor).bit_length() - 1, op.neg != (factor < 0)


def build():
    registers = []
    writers = {}

    def add(name, width, kind, index=0):
        registers.append(Register(name, width, kind, 1, index))
        writers[len(registers) - 1] = set()
        return len(registers) - 1

    ranges = input_ranges()
    inlier = rename(inlier_program())
    for op in inlier:
        ranges[op.dst] = operation_range(op, ranges, accumulate=op.dst in ACCUMULATORS)
    solve = rename(solve_program())
    solve_ranges = dict(ranges)
    for op in solve:
        if op.kind != EXIT:
            solve_ranges[op.dst] = operation_range(op, solve_ranges)
    for name, width in zip(POSE, POSE_WIDTHS):
        assert width_of(solve_ranges[name]) <= width

    fixed = {}
    for index, (name, width) in enumerate(zip(POSE, POSE_WIDTHS)):
        fixed[name] = add(name, width, "pose", index)
        writers[fixed[name]].add("pose")
    for name in ACCUMULATORS:
        fixed[name] = add(name, width_of(ranges[name]), "accumulator")
        writers[fixed[name]].add("clear")

    # inlier kernel: a value that outlives the interval gets a chain of copies, shifted by every write
    issue, lane = schedule_modulo(inlier)
    written = {name: FIELD_WRITE for name in FIELDS}
    for j, op in enumerate(inlier):
        if op.dst not in FIXED:
            written[op.dst] = issue[j] + latency(op) - 1
    copies = {name: 1 for name in written}
    for j, op in enumerate(inlier):
        for name in reads(op):
            if name in written:
                assert issue[j] > written[name]
                copies[name] = max(copies[name], (issue[j] - written[name] - 1) // INTERVAL + 1)
    values = {}
    for index, name in enumerate(FIELDS):
        values[name] = add(name, FIELD_WIDTHS[index], "field", index)
        writers[values[name]].add("load")
        registers[values[name]].copies = copies[name]
    last = {}
    for j, op in enumerate(inlier):
        for name in reads(op):
            last[name] = max(last.get(name, -1), issue[j])

    # a value read within one interval shares a register of its own lane by the slots it is live in
    pools = {name: [] for name in KERNEL_LANES}
    live = {}
    for j, op in enumerate(inlier):
        if op.dst in FIXED:
            continue
        width = width_of(ranges[op.dst])
        if copies[op.dst] > 1:
            values[op.dst] = add(op.dst, width, "value")
            registers[values[op.dst]].copies = copies[op.dst]
            continue
        slots = {cycle % INTERVAL for cycle in range(written[op.dst] + 1, last.get(op.dst, written[op.dst] + 1) + 1)}
        fits = [index for index in pools[lane[j]] if not live[index] & slots]
        if fits:
            index = min(fits, key=lambda index: (max(0, width - registers[index].width), index))
            registers[index].width = max(registers[index].width, width)
        else:
            index = add(f"{lane[j]}_{len(pools[lane[j]])}", width, "value")
            pools[lane[j]].append(index)
            live[index] = set()
        live[index] |= slots
        writers[index].add(lane[j])
        values[op.dst] = index

    def kernel_source(name, cycle):
        if is_constant(name):
            return ("constant", constant_value(name))
        if name in AXIS:
            return ("axis", AXIS.index(name))
        if name in fixed:
            return ("register", fixed[name], 0)
        return ("register", values[name], (cycle - written[name] - 1) // INTERVAL)

    stages = max(issue) // INTERVAL + 1
    kernel = [[] for _ in range(INTERVAL)]
    for j, op in enumerate(inlier):
        destination = fixed[op.dst] if op.dst in fixed else values[op.dst]
        writers[destination].add(lane[j])
        kernel[issue[j] % INTERVAL].append(make_issue(lane[j], op, destination, issue[j] // INTERVAL,
                                                      op.dst in ACCUMULATORS,
                                                      lambda name, cycle=issue[j]: kernel_source(name, cycle)))
    loop_drain = max(0, max(issue[j] + latency(op) for j, op in enumerate(inlier)) - stages * INTERVAL - 2)

    # SOLVE: temporaries share registers by lifetime, the accumulators among them once read; a register
    # that the reading ports and the writing lane already reach costs the least
    issue, lane = schedule_straight(solve)
    land = {}
    last_read = {}
    readers = {}
    producer = {}
    for j, op in enumerate(solve):
        for port, name in read_ports(op, lane[j]):
            last_read[name] = max(last_read.get(name, -1), issue[j])
            readers.setdefault(name, set()).add(port)
        if op.dst is not None and op.dst not in FIXED:
            land[op.dst] = issue[j] + latency(op) - 1
            producer[op.dst] = lane[j]
    reached = {}
    for row in kernel:
        for entry in row:
            for port, source in zip(("a", "b", "c"), entry.sources):
                if source is not None and source[0] == "register":
                    reached.setdefault((entry.lane, port), set()).add(source[1])
    for name, ports in readers.items():
        if name in fixed:
            for port in ports:
                reached.setdefault(port, set()).add(fixed[name])
    occupied = {fixed[name]: set(range(0, last_read.get(name, -1) + 1)) for name in ACCUMULATORS}
    scratch = []
    place = {}
    for name in sorted(land, key=lambda name: (land[name], name)):
        cycles = set(range(land[name] + 1, max(last_read.get(name, land[name] + 1), land[name] + 1) + 1))
        need = width_of(solve_ranges[name])
        ports = readers.get(name, set())

        def cost(index):
            width = registers[index].width
            missing = sum(index not in reached.get(port, set()) for port in ports)
            return (missing + (producer[name] not in writers[index])) * width
        fits = [index for index in occupied if registers[index].width >= need and not occupied[index] & cycles]
        fresh = min(48, -(-need // 8) * 8)
        if fits and min(map(cost, fits)) <= (len(ports) + 3) * fresh:
            index = min(fits, key=lambda index: (cost(index), registers[index].width, index))
        else:
            index = add(f"scratch_{len(scratch)}", fresh, "scratch")
            scratch.append(index)
            occupied[index] = set()
        for port in ports:
            reached.setdefault(port, set()).add(index)
        writers[index].add(producer[name])
        occupied[index] |= cycles
        place[name] = index

    def solve_source(name):
        if is_constant(name):
            return ("constant", constant_value(name))
        if name in AXIS:
            return ("axis", AXIS.index(name))
        if name in fixed:
            return ("register", fixed[name], 0)
        return ("register", place[name], 0)

    first_division = min(issue[j] for j, op in enumerate(solve) if op.kind == DIV)
    assert first_division + loop_drain + 2 > DIV_OCCUPANCY
    done = max(issue[j] + latency(op) for j, op in enumerate(solve))
    cycles = sorted(set(issue))
    rows = []
    for position, cycle in enumerate(cycles):
        following = cycles[position + 1] if position + 1 < len(cycles) else None
        wait = following - cycle - 1 if following is not None else max(0, done - cycle - 2)
        slots = []
        for j, op in enumerate(solve):
            if issue[j] != cycle:
                continue
            destination = None
            if op.kind != EXIT:
                destination = fixed[op.dst] if op.dst in fixed else place[op.dst]
                writers[destination].add(lane[j])
            slots.append(make_issue(lane[j], op, destination, 0, False, solve_source))
        rows.append((slots, wait))
    rows.append(([], 0))
    return Machine(registers, writers, kernel, stages, rows, loop_drain)


def read_ports(op, lane):
    """(lane, port) and name of every register read."""
    if lane == "add":
        return [(("add", "a"), resolve_add(op)[0]), (("add", "c"), op.c)]
    return [((lane, port), name) for port, name in zip("abc", reads(op))]


def make_issue(lane, op, destination, stage, gated, source):
    if lane == "add":
        operand, left, negate = resolve_add(op)
        if left > 9 or op.sh > 15:
            raise RuntimeError("adder shift out of range")
        return Issue(lane, op, (source(operand), None, source(op.c)), destination, stage, gated, left, negate)
    sources = tuple(source(name) for name in reads(op)) + (None,) * (3 - len(reads(op)))
    return Issue(lane, op, sources, destination, stage, gated, 0, op.neg)


MACHINE = build()


def check_machine(machine, count):
    """Runs the schedule on value tags for count inliers and one SOLVE; returns the faults found."""
    faults = []
    state = {}
    pending = {}
    registers = machine.registers

    def write(cycle, index, tag):
        pending.setdefault(cycle, []).append((index, tag))

    def settle(cycle):
        for index, tag in pending.pop(cycle, []):
            for copy in range(registers[index].copies - 1, 0, -1):
                state[index, copy] = state.get((index, copy - 1))
            state[index, 0] = tag

    def expect(issue, inlier):
        for name, source in zip(reads(issue.op) if issue.lane != "add" else [resolve_add(issue.op)[0], issue.op.c],
                                [s for s in issue.sources if s is not None]):
            if source[0] != "register":
                continue
            index, copy = source[1], source[2]
            if name in ACCUMULATORS:
                wanted = (name, inlier if inlier is not None else count)
            elif name in POSE:
                wanted = (name,)
            else:
                wanted = (inlier, name)
            if state.get((index, copy)) != wanted:
                faults.append(f"{issue.op} reads {state.get((index, copy))} for {wanted}")

    for name in POSE:
        state[registers.index(next(r for r in registers if r.name == name and r.kind == "pose")), 0] = (name,)
    for index, register in enumerate(registers):
        if register.kind == "accumulator":
            state[index, 0] = (register.name, 0)
    cycle = 0
    periods = count + machine.stages - 1
    for period in range(periods):
        for slot in range(INTERVAL):
            for issue in machine.kernel[slot]:
                inlier = period - issue.stage
                real = 0 <= inlier < count
                if issue.gated and not real:
                    continue
                if real:
                    expect(issue, inlier)
                if issue.op.dst in ACCUMULATORS:
                    tag = (issue.op.dst, inlier + 1)
                else:
                    tag = (inlier, issue.op.dst)
                write(cycle + latency(issue.op) - 1, issue.destination, tag)
            if slot == FIELD_WRITE:
                for index, register in enumerate(registers):
                    if register.kind == "field":
                        write(cycle, index, (period, register.name))
            settle(cycle)
            cycle += 1
    start = cycle + machine.loop_drain + 2
    while cycle < start:
        settle(cycle)
        cycle += 1
    for slots, wait in machine.solve:
        for issue in slots:
            expect(issue, None)
            if issue.op.kind != EXIT:
                tag = (issue.op.dst,) if issue.op.dst in POSE else (None, issue.op.dst)
                write(cycle + latency(issue.op) - 1, issue.destination, tag)
        for _ in range(wait + 1):
            settle(cycle)
            cycle += 1
    while pending:
        settle(min(pending))
    return faults


def execute(op, values):
    """Result of one operation from the register values at its issue."""
    a = values[op.a]
    if op.kind == EXIT:
        return a > 0
    if op.kind == EXP:
        return abs(a).bit_length()
    if op.kind == DIV:
        divisor = values[op.b]
        limit = (1 << (QUOTIENT_BITS - 1)) - 1
        if divisor <= 0:
            return 0
        if abs(a) >= divisor:
            quotient = limit
        else:
            quotient = min((abs(a) << QUOTIENT_BITS) // divisor, limit)
        return -quotient if a < 0 else quotient
    b = saturate(values[op.b], OPERAND_B_WIDTH)
    if op.kind == SHF:
        sh = max(0, min(63, values[op.c] + op.imm + SHIFT_BIAS))
        c = 0
    else:
        sh = op.sh
        c = values[op.c]
    product = -(a * b) if op.neg else a * b
    return saturate(round_shift(product, sh) + c, op.sat)


def refit(pose, axis, inliers, iterations):
    """Bit-exact refit; returns (refined, pose)."""
    inliers = list(inliers)[:BUFFER_DEPTH]
    if iterations == 0 or len(inliers) < 2:
        return False, pose
    values = {name: constant_value(name) for name in ("zero", "one")}
    values.update(zip(AXIS, axis))
    values.update(zip(POSE, (pose.c, pose.s, pose.tx, pose.ty, pose.tz)))

    class Values(dict):
        def __missing__(self, name):
            return constant_value(name)
    values = Values(values)
    inlier = inlier_program()
    solve = solve_program()
    for _ in range(iterations):
        values.update((name, 0) for name in ACCUMULATORS)
        for match in inliers:
            values.update(zip(FIELDS, (match.x, match.y, match.z, match.bx, match.by, match.bz)))
            for op in inlier:
                values[op.dst] = execute(op, values)
        for op in solve:
            result = execute(op, values)
            if op.kind == EXIT:
                if not result:
                    return False, pose
            else:
                values[op.dst] = result
    return True, Hypothesis(*[values[name] for name in POSE])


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


# generated sources

FIELD_BITS = ((0, 18), (18, 18), (36, 18), (54, 13), (67, 13), (80, 13))
POSE_BITS = ((0, 18), (18, 18), (36, 20), (56, 20), (76, 20))
PREFIX = {"pose": "pose", "accumulator": "sum", "field": "field", "value": "value", "scratch": ""}


def bits(count):
    return max(1, (count - 1).bit_length())


def register_name(register, copy=0):
    name = f"{PREFIX[register.kind]}_{register.name}" if PREFIX[register.kind] else register.name
    return name if copy == 0 else f"{name}_copy{copy}"


def literal(value, width=48):
    return f"{width}'sd{value}" if value >= 0 else f"-{width}'sd{-value}"


def source_text(machine, source, width=48):
    if source[0] == "constant":
        return literal(source[1], width)
    if source[0] == "axis":
        return f"{width}'($signed(axis[{16 * source[1] + 15}:{16 * source[1]}]))"
    return f"{width}'($signed({register_name(machine.registers[source[1]], source[2])}))"


def source_width(machine, source):
    if source[0] == "constant":
        return width_of((source[1], source[1]))
    if source[0] == "axis":
        return 16
    return machine.registers[source[1]].width


def lane_fields(machine, issue, address_bits, a_width=48):
    """Assignments of one issue to its lane's inputs."""
    lane = issue.lane
    op = issue.op
    a, b, c = issue.sources
    fields = {"valid": "1'b1"}
    if issue.gated:
        fields["valid"] = f"stage_valid[{issue.stage}]"
    if lane == "div":
        fields.update(a=source_text(machine, a), b=source_text(machine, b),
                      destination=f"{address_bits}'d{issue.destination}")
        return fields
    if op.kind == EXIT:
        return {"exit": "1'b1", "a": source_text(machine, a, a_width)}
    fields["a"] = source_text(machine, a, a_width)
    if c is not None:
        fields["c"] = source_text(machine, c)
    fields["destination"] = f"{address_bits}'d{issue.destination}"
    fields["saturation"] = f"2'd{SAT_WIDTHS.index(op.sat)}"
    if issue.negate:
        fields["negate"] = "1'b1"
    if lane == "add":
        if issue.left:
            fields["left"] = f"4'd{issue.left}"
        if op.sh:
            fields["shift"] = f"4'd{op.sh}"
        return fields
    if b is not None:
        fields["b"] = source_text(machine, b)
    if op.kind == EXP:
        fields["exponent"] = "1'b1"
    elif op.kind == SHF:
        fields["shift_op"] = "1'b1"
        fields["offset"] = f"6'd{op.imm}"
    elif op.sh:
        fields["shift"] = f"6'd{op.sh}"
    return fields


LANE_SIGNALS = {
    "m0": [("valid", 1), ("a", 48), ("b", 48), ("c", 48), ("shift", 6), ("negate", 1), ("saturation", 2),
           ("shift_op", 1), ("exponent", 1), ("offset", 6), ("exit", 1)],
    "m1": [("valid", 1), ("a", 48), ("b", 48), ("c", 48), ("shift", 6), ("negate", 1), ("saturation", 2)],
    "add": [("valid", 1), ("a", 48), ("c", 48), ("left", 4), ("shift", 4), ("negate", 1), ("saturation", 2)],
    "div": [("valid", 1), ("a", 48), ("b", 48)],
}
LANE_TITLES = {"m0": "multiplier 0", "m1": "multiplier 1", "add": "adder", "div": "divider"}


def multiplier_widths(machine):
    """Operand A width and sum width of each multiplier; the addend enters the sum shifted by n."""
    widths = {"m0": 0, "m1": 0}
    sums = {"m0": 0, "m1": 0}
    for entries in machine.kernel + [slots for slots, _ in machine.solve]:
        for issue in entries:
            if issue.lane in widths and issue.op.kind in (MAC, SHF, EXP):
                widths[issue.lane] = max(widths[issue.lane], source_width(machine, issue.sources[0]))
            if issue.lane in widths and issue.op.kind == MAC:
                sums[issue.lane] = max(sums[issue.lane], source_width(machine, issue.sources[2]) + issue.op.sh)
    for lane in sums:
        sums[lane] = max(sums[lane], widths[lane] + 25) + 2
    return widths, sums


def write_datapath(machine, path):
    registers = machine.registers
    address_bits = bits(len(registers))
    row_bits = bits(len(machine.solve))
    lines = [
        "// generated by model/refit.py --rtl, do not edit",
        "module refit_datapath",
        "  import refit_pkg::*;",
        "(",
        "  input  logic                clk,",
        "  input  logic                rst_n,",
        "  input  logic                scan_en,",
        "  input  logic                running,",
        "  input  logic                looping,",
        "  input  logic                kernel_issue,",
        "  input  logic [4:0]          slot,",
        "  input  logic [STAGES-1:FIRST_GATED] stage_valid,",
        "  input  logic                solve_issue,",
        "  input  logic [ROW_BITS-1:0] row,",
        "  input  logic                load_next,",
        "  input  logic [92:0]         inlier,",
        "  input  logic                clear_next,",
        "  input  logic                pose_next,",
        "  input  logic [95:0]         pose,",
        "  input  logic [47:0]         axis,",
        "  output logic [4:0]          delay,",
        "  output logic                last,",
        "  output logic                exit_taken,",
        "  output logic                busy,",
        "  output logic [95:0]         pose_value",
        ");",
        "",
    ]

    # register declarations, ahead of their readers
    for register in registers:
        for copy in range(register.copies):
            lines.append(f"  logic [{register.width - 1}:0] {register_name(register, copy)};")
    lines.append("")

    # lane inputs by slot and row
    rows_of = {"kernel": machine.kernel, "solve": [slots for slots, _ in machine.solve]}
    widths, sums = multiplier_widths(machine)
    for lane in ("m0", "m1", "add", "div"):
        lines.append(f"  // {LANE_TITLES[lane]} inputs")
        for name, width in LANE_SIGNALS[lane]:
            if name == "a" and lane in widths:
                width = widths[lane]
            if width == 1:
                lines.append(f"  logic        {lane}_{name};")
            else:
                lines.append(f"  logic [{width - 1}:0] {lane}_{name};")
        lines.append(f"  logic [{address_bits - 1}:0]  {lane}_destination;")
        lines.append("")
        lines.append("  always_comb begin")
        for name, width in LANE_SIGNALS[lane]:
            lines.append(f"    {lane}_{name} = '0;")
        lines.append(f"    {lane}_destination = '0;")
        for mode, selector, size, table in (("kernel", "slot", 5, rows_of["kernel"]),
                                             ("solve", "row", row_bits, rows_of["solve"])):
            items = []
            for index, entries in enumerate(table):
                assignments = []
                for issue in entries:
                    if issue.lane != lane:
                        continue
                    for name, text in lane_fields(machine, issue, address_bits, widths.get(lane, 48)).items():
                        assignments.append(f"{lane}_{name} = {text};")
                if assignments:
                    items.append((index, assignments))
            if not items:
                continue
            condition = "looping" if mode == "kernel" else "!looping"
            lines.append(f"    if ({condition}) begin")
            lines.append(f"      case ({selector})")
            for index, assignments in items:
                lines.append(f"        {size}'d{index}: begin")
                for assignment in assignments:
                    lines.append(f"          {assignment}")
                lines.append("        end")
            lines.append("        default: ;")
            lines.append("      endcase")
            lines.append("    end")
        lines.append("  end")
        lines.append("")

    # row sequence
    lines += ["  // SOLVE row sequence", "  always_comb begin", "    delay = '0;", "    last = 1'b0;",
              "    case (row)"]
    for row, (slots, wait) in enumerate(machine.solve):
        if row == len(machine.solve) - 1:
            lines.append(f"      {row_bits}'d{row}: last = 1'b1;")
        elif wait:
            lines.append(f"      {row_bits}'d{row}: delay = 5'd{wait};")
    lines += ["      default: ;", "    endcase", "  end", ""]

    # lanes
    lines += [
        "  // lanes",
        "  logic                   issue_m0;",
        "  logic                   issue_m1;",
        "  logic                   issue_add;",
        "  logic                   issue_div;",
        "  logic                   busy_m0;",
        "  logic                   busy_m1;",
        "  logic                   busy_add;",
        "  logic                   busy_div;",
    ]
    for lane in ("m0", "m1", "add", "div"):
        lines.append(f"  logic                   write_{lane};")
        lines.append(f"  logic [{address_bits - 1}:0] address_{lane};")
    lines += [
        "  logic [47:0]            result_m0;",
        "  logic [47:0]            result_m1;",
        "  logic [47:0]            result_add;",
        "  logic [23:0]            quotient;",
        "",
    ]
    for lane in ("m0", "m1", "add", "div"):
        lines.append(f"  assign issue_{lane} = {lane}_valid && (looping ? kernel_issue : solve_issue);")
    lines.append("")
    for lane in ("m0", "m1"):
        exp = "m0_exponent" if lane == "m0" else "1'b0"
        shift_op = "m0_shift_op" if lane == "m0" else "1'b0"
        offset = "m0_offset" if lane == "m0" else "6'd0"
        lines += [
            f"  refit_mac #(",
            f"    .A_WIDTH      ({lane.upper()}_WIDTH),",
            f"    .SUM_WIDTH    ({lane.upper()}_SUM_WIDTH),",
            f"    .ADDRESS_BITS ({address_bits})",
            f"  ) u_{lane} (",
            "    .clk          (clk),",
            "    .rst_n        (rst_n),",
            "    .scan_en      (scan_en),",
            "    .running      (running),",
            f"    .issue        (issue_{lane}),",
            f"    .shift_op     ({shift_op}),",
            f"    .exponent_op  ({exp}),",
            f"    .operand_a    ({lane}_a),",
            f"    .operand_b    ({lane}_b),",
            f"    .operand_c    ({lane}_c),",
            f"    .offset       ({offset}),",
            f"    .shift        ({lane}_shift),",
            f"    .negate       ({lane}_negate),",
            f"    .saturation   ({lane}_saturation),",
            f"    .destination  ({lane}_destination),",
            f"    .busy         (busy_{lane}),",
            f"    .write_next   (write_{lane}),",
            f"    .address_next (address_{lane}),",
            f"    .result       (result_{lane})",
            "  );",
            "",
        ]
    lines += [
        "  refit_adder #(",
        f"    .ADDRESS_BITS ({address_bits})",
        "  ) u_add (",
        "    .clk          (clk),",
        "    .rst_n        (rst_n),",
        "    .scan_en      (scan_en),",
        "    .running      (running),",
        "    .issue        (issue_add),",
        "    .operand_a    (add_a),",
        "    .operand_c    (add_c),",
        "    .left         (add_left),",
        "    .shift        (add_shift),",
        "    .negate       (add_negate),",
        "    .saturation   (add_saturation),",
        "    .destination  (add_destination),",
        "    .busy         (busy_add),",
        "    .write_next   (write_add),",
        "    .address_next (address_add),",
        "    .result       (result_add)",
        "  );",
        "",
        "  refit_divider #(",
        f"    .ADDRESS_BITS ({address_bits})",
        "  ) u_div (",
        "    .clk          (clk),",
        "    .rst_n        (rst_n),",
        "    .scan_en      (scan_en),",
        "    .running      (running),",
        "    .start        (issue_div),",
        "    .dividend     (div_a),",
        "    .divisor      (div_b),",
        "    .destination  (div_destination),",
        "    .busy         (busy_div),",
        "    .write_next   (write_div),",
        "    .address_next (address_div),",
        "    .quotient     (quotient)",
        "  );",
        "",
        "  assign busy = busy_m0 | busy_m1 | busy_add | busy_div;",
        "",
        "  // exit test, acted on in the next cycle; the compare is split around the register for timing",
        "  logic exit_check;",
        "  logic exit_negative;",
        "  logic exit_low_zero;",
        "  logic exit_high_zero;",
        "",
        "  always_ff @(posedge clk) begin",
        "    if (!rst_n)",
        "      exit_check <= 1'b0;",
        "    else",
        "      exit_check <= solve_issue && !looping && m0_exit;",
        "    exit_negative <= m0_a[47];",
        "    exit_low_zero <= (m0_a[23:0] == 24'd0);",
        "    exit_high_zero <= (m0_a[46:24] == 23'd0);",
        "  end",
        "",
        "  assign exit_taken = exit_check && (exit_negative || (exit_low_zero && exit_high_zero));",
        "",
    ]

    # registers
    data_of = {"m0": "result_m0", "m1": "result_m1", "add": "result_add", "div": "quotient"}
    for index, register in enumerate(registers):
        name = register_name(register)
        width = register.width
        terms = sorted(machine.writers[index])
        lines.append(f"  // {register.name}")
        for writer in terms:
            lines.append(f"  logic {name}_{writer};")
        lines.append(f"  logic {name}_clock;")
        lines.append("")
        lines.append("  always_ff @(posedge clk) begin")
        lines.append("    if (!rst_n) begin")
        for writer in terms:
            lines.append(f"      {name}_{writer} <= 1'b0;")
        lines.append("    end else begin")
        for writer in terms:
            if writer in data_of:
                lines.append(f"      {name}_{writer} <= write_{writer} && (address_{writer} == "
                             f"{address_bits}'d{index});")
            else:
                lines.append(f"      {name}_{writer} <= {writer}_next;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
        lines.append(f"  sawyer_clock_gate u_{name}_gate (")
        lines.append("    .clk          (clk),")
        lines.append(f"    .enable       ({' | '.join(f'{name}_{writer}' for writer in terms)}),")
        lines.append("    .reset_active (!rst_n),")
        lines.append("    .test_enable  (scan_en),")
        lines.append(f"    .gclk         ({name}_clock)")
        lines.append("  );")
        lines.append("")
        values = []
        for writer in terms:
            if writer == "div":
                values.append((writer, f"{width}'($signed(quotient))"))
            elif writer in data_of:
                values.append((writer, f"{data_of[writer]}[{width - 1}:0]"))
            elif writer == "pose":
                low, size = POSE_BITS[register.index]
                values.append((writer, f"pose[{low + size - 1}:{low}]"))
            elif writer == "load":
                low, size = FIELD_BITS[register.index]
                values.append((writer, f"inlier[{low + size - 1}:{low}]"))
        lines.append(f"  always_ff @(posedge {name}_clock) begin")
        if not values:
            lines.append(f"    {name} <= '0;")
        elif len(values) == 1 and len(terms) == 1:
            lines.append(f"    {name} <= {values[0][1]};")
        else:
            joined = "\n        | ".join(f"({{{width}{{{name}_{writer}}}}} & {value})" for writer, value in values)
            lines.append(f"    {name} <= {joined};")
        for copy in range(1, register.copies):
            lines.append(f"    {register_name(register, copy)} <= {register_name(register, copy - 1)};")
        lines.append("  end")
        lines.append("")
    pose = ", ".join(register_name(registers[index]) for index in reversed(range(len(POSE))))
    lines += [f"  assign pose_value = {{{pose}}};", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return widths, sums


def write_package(machine, path, widths, sums):
    lines = [
        "// generated by model/refit.py --rtl, do not edit",
        "package refit_pkg;",
        "",
        f"  localparam int INTERVAL = {INTERVAL};",
        f"  localparam int STAGES = {machine.stages};",
        f"  localparam int LOOP_DRAIN = {machine.loop_drain};",
        f"  localparam int FIRST_GATED = {min(issue.stage for row in machine.kernel for issue in row if issue.gated)};",
        f"  localparam int ROW_BITS = {bits(len(machine.solve))};",
        f"  localparam int M0_WIDTH = {widths['m0']};",
        f"  localparam int M0_SUM_WIDTH = {sums['m0']};",
        f"  localparam int M1_WIDTH = {widths['m1']};",
        f"  localparam int M1_SUM_WIDTH = {sums['m1']};",
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_rtl(folder):
    widths, sums = write_datapath(MACHINE, os.path.join(folder, "refit_datapath.sv"))
    write_package(MACHINE, os.path.join(folder, "refit_pkg.sv"), widths, sums)
    return summary(MACHINE, widths)


def summary(machine, widths=None):
    registers = machine.registers
    flops = sum(register.width * register.copies for register in registers)
    return {"registers": len(registers), "bits": flops, "stages": machine.stages,
            "rows": len(machine.solve), "loop_drain": machine.loop_drain, "multiplier widths": widths}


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

    for count in (1, 2, 3, 7):
        for fault in check_machine(MACHINE, count)[:3]:
            failures.append(f"schedule with {count} inliers: {fault}")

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
    if len(sys.argv) == 3 and sys.argv[1] == "--rtl":
        print(write_rtl(sys.argv[2]))
        sys.exit(0)
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("refit model:", "FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)
