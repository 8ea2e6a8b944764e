"""Gauss-Newton refit of (theta, tx, ty, tz): integer reference and float reference.

The integer refit is a short program of register operations, run once per
iteration (CLEAR and SOLVE) and once per buffered inlier and iteration
(INLIER, software-pipelined over three lanes).  The hardware runs the same
schedule from its own table and register file, which
``python3 model/refit.py --rtl FOLDER`` writes.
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

def clear_program():
    return [mac(name, "zero", 0) for name in ACCUMULATORS]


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

LANES = 3
INTERVAL = 20
MAC_LATENCY = 6
DIV_LATENCY = 16
DIV_OCCUPANCY = 15
LOAD_LATENCY = 1
LANE0_ONLY = (SHF, EXP, DIV, EXIT)


def latency(op):
    return DIV_LATENCY if op.kind == DIV else MAC_LATENCY


def reads(op):
    if op.kind == MAC:
        names = [op.a, op.b, op.c]
    elif op.kind == SHF:
        names = [op.a, op.b, op.c]
    elif op.kind == DIV:
        names = [op.a, op.b]
    else:
        names = [op.a]
    return names


def value_class(op):
    if op.kind == MAC:
        return op.sat if op.sat in (32, 48) else 48
    return 32 if op.kind in (DIV, EXP) else 48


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
            dst = f"{dst}.{count[dst]}"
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
    """List schedule of a segment; returns issue cycle and lane of every op."""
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
            if op.kind == DIV and divider_free > cycle:
                continue
            free = [index for index in range(LANES) if index not in used]
            if op.kind in LANE0_ONLY:
                free = [index for index in free if index == 0]
            if not free:
                continue
            issue[j] = cycle
            lane[j] = free[-1] if op.kind not in LANE0_ONLY else 0
            used.add(lane[j])
            if op.kind == DIV:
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
    slots = [set() for _ in range(INTERVAL)]
    divider = set()
    if len(ops) > LANES * INTERVAL:
        raise RuntimeError("inlier program does not fit the interval")
    while None in issue:
        ready = [j for j in range(len(ops)) if issue[j] is None
                 and all(issue[i] is not None for i, _ in after[j])]
        j = min(ready, key=lambda j: (-height[j], j))
        op = ops[j]
        cycle = max([LOAD_LATENCY] + [issue[i] + d for i, d in after[j]])
        while True:
            row = cycle % INTERVAL
            free = [index for index in range(LANES) if index not in slots[row]]
            if op.kind in LANE0_ONLY:
                free = [index for index in free if index == 0]
            busy = op.kind == DIV and any((cycle + k) % INTERVAL in divider for k in range(DIV_OCCUPANCY))
            if free and not busy:
                break
            cycle += 1
        issue[j] = cycle
        lane[j] = 0 if op.kind in LANE0_ONLY else free[-1]
        slots[cycle % INTERVAL].add(lane[j])
        if op.kind == DIV:
            divider.update((cycle + k) % INTERVAL for k in range(DIV_OCCUPANCY))
    for j, op in enumerate(ops):
        if op.dst in ACCUMULATORS and latency(op) > INTERVAL:
            raise RuntimeError("accumulator recurrence longer than the interval")
    return issue, lane


# register allocation

@dataclass(frozen=True)
class Register:
    name: str
    kind: str
    width: int
    index: int = 0


class RegisterFile:
    def __init__(self):
        self.registers = []
        self.by_name = {}

    def add(self, name, kind, width, index=0):
        self.by_name[name] = len(self.registers)
        self.registers.append(Register(name, kind, width, index))
        return self.by_name[name]

    def constant(self, name):
        if name not in self.by_name:
            self.add(name, "constant", 48, constant_value(name))
        return self.by_name[name]


def lifetimes(ops, issue, start):
    """Landing cycle and last read of every temporary."""
    written = {}
    last_read = {}
    for j, op in enumerate(ops):
        for name in reads(op):
            last_read[name] = max(last_read.get(name, -1), issue[j])
        if op.dst is not None and op.dst not in FIXED:
            written[op.dst] = issue[j] + latency(op) - 1
    for name in start:
        written[name] = start[name]
    return {name: (land, max(last_read.get(name, land + 1), land + 1)) for name, land in written.items()}


def build():
    registers = RegisterFile()
    registers.constant("zero")
    registers.constant("one")
    for index, name in enumerate(AXIS):
        registers.add(name, "axis", 16, index)
    for index, name in enumerate(POSE):
        registers.add(name, "pose", POSE_WIDTHS[index], index)
    for name in ACCUMULATORS:
        registers.add(name, "accumulator", 48)
    pools = {}

    def take(width, occupied, cycles):
        for index in pools.setdefault(width, []):
            if not occupied[index] & cycles:
                occupied[index] |= cycles
                return index
        index = registers.add(f"t{width}_{len(pools[width])}", "temporary", width)
        pools[width].append(index)
        occupied[index] = set(cycles)
        return index

    # inlier kernel
    inlier = rename(inlier_program())
    issue, lane = schedule_modulo(inlier)
    spans = lifetimes(inlier, issue, {name: LOAD_LATENCY - 1 for name in FIELDS})
    copies = max(max(1, -(-(last - land) // INTERVAL)) for land, last in spans.values())
    ring = copies * INTERVAL
    classes = {op.dst: value_class(op) for op in inlier if op.dst not in FIXED}
    classes.update(dict(zip(FIELDS, FIELD_WIDTHS)))
    occupied = {}
    place = {}
    for name in sorted(spans, key=lambda name: (spans[name][0], name)):
        land, last = spans[name]
        for copy in range(copies):
            cycles = {(land + 1 + copy * INTERVAL + k) % ring for k in range(last - land)}
            if name in FIELDS:
                index = registers.add(f"{name}_{copy}", "field", classes[name], FIELDS.index(name))
                occupied[index] = cycles
            else:
                index = take(classes[name], occupied, cycles)
            place[name, copy] = index
    stages = max(issue) // INTERVAL + 1
    kernel = [[] for _ in range(ring)]
    for j, op in enumerate(inlier):
        for copy in range(copies):
            def where(name):
                if is_constant(name):
                    return registers.constant(name)
                if name in FIXED and name not in FIELDS:
                    return registers.by_name[name]
                return place[name, copy]
            row = (issue[j] + copy * INTERVAL) % ring
            physical = Op(op.kind, where(op.dst), where(op.a), where(op.b), where(op.c),
                          op.imm, op.sh, op.neg, op.sat)
            kernel[row].append((lane[j], physical, issue[j] // INTERVAL))
    banks = [[place[name, copy] for name in FIELDS] for copy in range(copies)]

    # straight segments, temporaries shared with the kernel's
    straight = []
    for program in (clear_program(), solve_program()):
        ops = rename(program)
        issue, lane = schedule_straight(ops)
        spans = lifetimes(ops, issue, {})
        occupied = {index: set() for width in pools for index in pools[width]}
        place = {}
        for name in sorted(spans, key=lambda name: (spans[name][0], name)):
            land, last = spans[name]
            producer = next(op for op in ops if op.dst == name)
            place[name] = take(value_class(producer), occupied, set(range(land + 1, last + 1)))

        def where(name):
            if name is None:
                return None
            if is_constant(name):
                return registers.constant(name)
            return registers.by_name[name] if name in FIXED else place[name]
        done = max(issue[j] + latency(op) for j, op in enumerate(ops))
        cycles = sorted(set(issue))
        rows = []
        for position, cycle in enumerate(cycles):
            following = cycles[position + 1] if position + 1 < len(cycles) else None
            wait = following - cycle - 1 if following is not None else max(0, done - cycle - 2)
            slots = [(lane[j], Op(op.kind, where(op.dst), where(op.a), where(op.b), where(op.c),
                                  op.imm, op.sh, op.neg, op.sat), 0)
                     for j, op in enumerate(ops) if issue[j] == cycle]
            rows.append((slots, wait))
        straight.append(rows)
    return Machine(registers, straight[0], kernel, banks, stages, straight[1])


@dataclass
class Machine:
    registers: RegisterFile
    clear: list
    kernel: list
    banks: list
    stages: int
    solve: list

    @property
    def loop_drain(self):
        return max(MAC_LATENCY, DIV_LATENCY) - 2


# execution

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


class Timed:
    """Cycle by cycle run of the machine: operands read at issue, results land later."""

    def __init__(self, machine, values):
        self.machine = machine
        self.values = values
        self.landing = {}
        self.cycle = 0

    def step(self, slots, valid=None):
        for index, value in self.landing.pop(self.cycle, []):
            self.values[index] = value
        ok = True
        for _, op, stage in slots:
            if valid is not None and not valid >> stage & 1:
                continue
            result = execute(op, self.values)
            if op.kind == EXIT:
                ok = ok and result
            else:
                self.landing.setdefault(self.cycle + latency(op), []).append((op.dst, result))
        self.cycle += 1
        return ok

    def idle(self, count):
        for _ in range(count):
            self.step([])

    def straight(self, rows):
        for slots, wait in rows:
            if not self.step(slots):
                return False
            self.idle(wait)
        self.idle(1)
        return True

    def loop(self, inliers):
        machine = self.machine
        valid = 0
        mask = (1 << machine.stages) - 1
        period = 0
        while True:
            more = period < len(inliers)
            valid = ((valid << 1) | more) & mask
            if not valid:
                break
            base = (period % len(machine.banks)) * INTERVAL
            for slot in range(INTERVAL):
                self.step(machine.kernel[base + slot], valid)
                if slot == 0 and more:
                    match = inliers[period]
                    for index, value in zip(machine.banks[period % len(machine.banks)],
                                            (match.x, match.y, match.z, match.bx, match.by, match.bz)):
                        self.landing.setdefault(self.cycle - 1 + LOAD_LATENCY, []).append((index, value))
            period += 1
        self.idle(1 + machine.loop_drain)


MACHINE = build()


def initial_values(machine, pose, axis):
    values = []
    for register in machine.registers.registers:
        if register.kind == "constant":
            values.append(register.index)
        elif register.kind == "axis":
            values.append(axis[register.index])
        elif register.kind == "pose":
            values.append((pose.c, pose.s, pose.tx, pose.ty, pose.tz)[register.index])
        else:
            values.append(0)
    return values


def refit(pose, axis, inliers, iterations):
    """Bit-exact refit; returns (refined, pose)."""
    inliers = list(inliers)[:BUFFER_DEPTH]
    if iterations == 0 or len(inliers) < 2:
        return False, pose
    machine = MACHINE
    timed = Timed(machine, initial_values(machine, pose, axis))
    names = machine.registers.by_name
    for _ in range(iterations):
        timed.straight(machine.clear)
        timed.loop(inliers)
        if not timed.straight(machine.solve):
            return False, pose
    timed.idle(DIV_LATENCY)
    return True, Hypothesis(*[timed.values[names[name]] for name in POSE])


def refit_sequential(pose, axis, inliers, iterations):
    """The same refit with the programs run one operation after the other, by name."""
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
    for _ in range(iterations):
        for op in clear_program():
            values[op.dst] = execute(op, values)
        for match in inliers:
            values.update(zip(FIELDS, (match.x, match.y, match.z, match.bx, match.by, match.bz)))
            for op in inlier_program():
                values[op.dst] = execute(op, values)
        for op in solve_program():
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


def bits(count):
    return max(1, (count - 1).bit_length())


SELECT_BITS = 6


def port_sources(machine):
    """Registers read by every lane's a, b and c port, in select order."""
    sources = {}
    for rows in (machine.clear, machine.solve):
        for slots, _ in rows:
            for lane, op, _ in slots:
                for port, index in zip("abc", (op.a, op.b, op.c)):
                    sources.setdefault((lane, port), set()).add(index)
    for slots in machine.kernel:
        for lane, op, _ in slots:
            for port, index in zip("abc", (op.a, op.b, op.c)):
                sources.setdefault((lane, port), set()).add(index)
    for lane in range(LANES):
        for port in "abc":
            sources[lane, port] = sorted(sources.get((lane, port), {0}))
            if len(sources[lane, port]) > 1 << SELECT_BITS:
                raise RuntimeError("too many registers on one read port")
    return sources


def word_layout(machine, sources):
    stage_bits = bits(machine.stages)
    fields = []
    for lane in range(LANES):
        fields += [(f"valid{lane}", 1), (f"stage{lane}", stage_bits)]
        if lane == 0:
            fields += [("kind0", 3), ("offset0", 6)]
        fields += [(f"select_a{lane}", SELECT_BITS), (f"select_b{lane}", SELECT_BITS),
                   (f"select_c{lane}", SELECT_BITS),
                   (f"destination{lane}", 7), (f"shift{lane}", 6), (f"negate{lane}", 1),
                   (f"saturation{lane}", 2)]
    fields += [("load", 1), ("bank", 2), ("delay", 5), ("last", 1)]
    return fields


def encode(machine, sources, fields, slots, load=0, bank=0, wait=0, last=0):
    values = {"load": load, "bank": bank, "delay": wait, "last": last}
    for lane, op, stage in slots:
        values[f"valid{lane}"] = 1
        values[f"stage{lane}"] = stage
        if lane == 0:
            values["kind0"] = op.kind
            values["offset0"] = op.imm
        if op.kind != EXIT:
            values[f"destination{lane}"] = op.dst
        for port, index in zip("abc", (op.a, op.b, op.c)):
            values[f"select_{port}{lane}"] = sources[lane, port].index(index)
        values[f"shift{lane}"] = op.sh
        values[f"negate{lane}"] = int(op.neg)
        values[f"saturation{lane}"] = SAT_WIDTHS.index(op.sat)
    word = 0
    low = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < 1 << width, (name, value)
        word |= value << low
        low += width
    return word


def write_program(machine, path):
    sources = port_sources(machine)
    fields = word_layout(machine, sources)
    width = sum(width for _, width in fields)
    rows = []
    starts = {}
    starts["clear"] = len(rows)
    rows += [encode(machine, sources, fields, slots, wait=wait) for slots, wait in machine.clear]
    rows.append(encode(machine, sources, fields, [], last=1))
    starts["kernel"] = len(rows)
    for row, slots in enumerate(machine.kernel):
        first = row % INTERVAL == 0
        rows.append(encode(machine, sources, fields, slots, load=int(first), bank=row // INTERVAL))
    starts["solve"] = len(rows)
    rows += [encode(machine, sources, fields, slots, wait=wait) for slots, wait in machine.solve]
    rows.append(encode(machine, sources, fields, [], last=1))
    address_bits = bits(len(rows))
    lines = [
        "// generated by model/refit.py --rtl, do not edit",
        "module refit_program (",
        f"  input  logic [{address_bits - 1}:0] address,",
    ]
    ports = [f"  output logic [{width - 1}:0] {name}" if width > 1 else f"  output logic        {name}"
             for name, width in fields]
    lines += [port + "," for port in ports[:-1]] + [ports[-1], ");", ""]
    package = [
        "// generated by model/refit.py --rtl, do not edit",
        "package refit_pkg;",
        "",
        f"  localparam int ADDRESS_BITS = {address_bits};",
        f"  localparam int CLEAR_START = {starts['clear']};",
        f"  localparam int KERNEL_START = {starts['kernel']};",
        f"  localparam int KERNEL_END = {starts['solve'] - 1};",
        f"  localparam int SOLVE_START = {starts['solve']};",
        f"  localparam int INTERVAL = {INTERVAL};",
        f"  localparam int STAGES = {machine.stages};",
        f"  localparam int LOOP_DRAIN = {machine.loop_drain};",
        "",
        "endpackage",
        "",
    ]
    with open(os.path.join(os.path.dirname(path), "refit_pkg.sv"), "w") as handle:
        handle.write("\n".join(package))
    lines += [
        f"  logic [{width - 1}:0] word;",
        "",
    ]
    low = 0
    for name, field_width in fields:
        if field_width == 1:
            lines.append(f"  assign {name} = word[{low}];")
        else:
            lines.append(f"  assign {name} = word[{low + field_width - 1}:{low}];")
        low += field_width
    lines += ["", "  always_comb begin", "    case (address)"]
    digits = (width + 3) // 4
    for address, word in enumerate(rows):
        lines.append(f"      {address_bits}'d{address}: word = {width}'h{word:0{digits}x};")
    lines += [f"      default: word = {width}'h0;", "    endcase", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return starts, len(rows), width


def writers(machine):
    """Which lanes, the divider, the inlier load or the pose load write each register."""
    table = {}
    slots = [slot for rows in (machine.clear, machine.solve) for row, _ in rows for slot in row]
    slots += [slot for row in machine.kernel for slot in row]
    for lane, op, _ in slots:
        if op.kind == EXIT:
            continue
        table.setdefault(op.dst, set()).add("divider" if op.kind == DIV else f"lane{lane}")
    for bank, indices in enumerate(machine.banks):
        for field_index, index in enumerate(indices):
            table.setdefault(index, set()).add(f"load{bank}")
    for index, register in enumerate(machine.registers.registers):
        if register.kind == "pose":
            table.setdefault(index, set()).add("pose")
    return table


FIELD_BITS = ((0, 18), (18, 18), (36, 18), (54, 13), (67, 13), (80, 13))
POSE_BITS = ((0, 18), (18, 18), (36, 20), (56, 20), (76, 20))


def write_registers(machine, path):
    registers = machine.registers.registers
    sources = port_sources(machine)
    table = writers(machine)
    lines = [
        "// generated by model/refit.py --rtl, do not edit",
        "module refit_registers (",
        "  input  logic        clk,",
        "  input  logic        rst_n,",
        "  input  logic        scan_en,",
    ]
    for lane in range(LANES):
        for port in "abc":
            lines.append(f"  input  logic [{SELECT_BITS - 1}:0]  select_{port}{lane},")
            lines.append(f"  output logic [47:0] value_{port}{lane},")
    for lane in range(LANES):
        lines += [f"  input  logic        write_next{lane},",
                  f"  input  logic [6:0]  address_next{lane},",
                  f"  input  logic [47:0] data{lane},"]
    lines += [
        "  input  logic        quotient_next,",
        "  input  logic [6:0]  quotient_address_next,",
        "  input  logic [23:0] quotient,",
        "  input  logic        load_next,",
        "  input  logic [1:0]  bank_next,",
        "  input  logic [92:0] inlier,",
        "  input  logic        pose_next,",
        "  input  logic [95:0] pose,",
        "  input  logic [47:0] axis,",
        "  output logic [95:0] pose_value",
        ");",
        "",
    ]
    data_of = {f"lane{lane}": f"data{lane}" for lane in range(LANES)}
    data_of["divider"] = "quotient"
    condition_of = {f"lane{lane}": (f"write_next{lane}", f"address_next{lane}") for lane in range(LANES)}
    condition_of["divider"] = ("quotient_next", "quotient_address_next")

    def signal(index):
        register = registers[index]
        if register.kind == "constant":
            return f"48'sd{register.index}" if register.index >= 0 else f"-48'sd{-register.index}"
        if register.kind == "axis":
            return f"48'($signed(axis[{16 * register.index + 15}:{16 * register.index}]))"
        return f"48'($signed(r{index}))"

    for index, register in enumerate(registers):
        if register.kind in ("constant", "axis") or index not in table:
            continue
        name = f"r{index}"
        width = register.width
        lines.append(f"  // {register.name}")
        lines.append(f"  logic [{width - 1}:0] {name};")
        terms = []
        for writer in sorted(table[index]):
            enable = f"{name}_{writer}"
            lines.append(f"  logic {enable};")
            terms.append((writer, enable))
        lines.append(f"  logic {name}_clock;")
        lines.append("")
        lines.append("  always_ff @(posedge clk) begin")
        lines.append("    if (!rst_n) begin")
        for _, enable in terms:
            lines.append(f"      {enable} <= 1'b0;")
        lines.append("    end else begin")
        for writer, enable in terms:
            if writer in condition_of:
                valid, address = condition_of[writer]
                lines.append(f"      {enable} <= {valid} && ({address} == 7'd{index});")
            elif writer == "pose":
                lines.append(f"      {enable} <= pose_next;")
            else:
                lines.append(f"      {enable} <= load_next && (bank_next == 2'd{int(writer[4:])});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
        lines.append(f"  sawyer_clock_gate u_{name}_gate (")
        lines.append("    .clk          (clk),")
        lines.append(f"    .enable       ({' | '.join(enable for _, enable in terms)}),")
        lines.append("    .reset_active (!rst_n),")
        lines.append("    .test_enable  (scan_en),")
        lines.append(f"    .gclk         ({name}_clock)")
        lines.append("  );")
        lines.append("")
        values = []
        for writer, enable in terms:
            if writer == "divider":
                values.append((enable, f"{width}'($signed(quotient))"))
            elif writer in data_of:
                values.append((enable, f"{data_of[writer]}[{width - 1}:0]"))
            elif writer == "pose":
                low, size = POSE_BITS[register.index]
                values.append((enable, f"pose[{low + size - 1}:{low}]"))
            else:
                low, size = FIELD_BITS[register.index]
                values.append((enable, f"inlier[{low + size - 1}:{low}]"))
        lines.append(f"  always_ff @(posedge {name}_clock) begin")
        if len(values) == 1:
            lines.append(f"    {name} <= {values[0][1]};")
        else:
            joined = "\n        | ".join(f"({{{width}{{{enable}}}}} & {value})" for enable, value in values)
            lines.append(f"    {name} <= {joined};")
        lines.append("  end")
        lines.append("")
    for lane in range(LANES):
        for port in "abc":
            lines.append("  always_comb begin")
            lines.append(f"    case (select_{port}{lane})")
            for position, index in enumerate(sources[lane, port]):
                lines.append(f"      {SELECT_BITS}'d{position}: value_{port}{lane} = {signal(index)};")
            lines.append(f"      default: value_{port}{lane} = 48'sd0;")
            lines.append("    endcase")
            lines.append("  end")
            lines.append("")
    names = machine.registers.by_name
    pose = ", ".join(f"r{names[name]}" for name in reversed(POSE))
    lines += [f"  assign pose_value = {{{pose}}};", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_rtl(folder):
    starts, rows, width = write_program(MACHINE, os.path.join(folder, "refit_program.sv"))
    write_registers(MACHINE, os.path.join(folder, "refit_registers.sv"))
    return starts, rows, width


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

    for trial in range(6):
        truth, axis_int, _, matches = make_scene(rng, int(rng.integers(2, 120)), 1.0)
        start = perturbed_pose(rng, truth, matches, 5000.0)
        if refit(start, axis_int, matches, 3) != refit_sequential(start, axis_int, matches, 3):
            failures.append(f"scheduled machine and program order differ in scene {trial}")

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
