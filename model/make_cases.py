"""Writes the test case folders under tests/cases from the reference model."""

import dataclasses
import math
import sys
from pathlib import Path

import numpy as np

from model import lane, refit, tally
from model.frame import PARTITIONS, Registers, run_frame, run_stream, search
from model.records import (Header, Match, STATUS_FOUND, STATUS_NO_HYPOTHESIS, STATUS_NOT_MET,
                           STATUS_TOO_FEW)
from model.scene import (AXIS_ONE, CENTRE_U, CENTRE_V, FOCAL, POINT_LIMIT, camera_axes,
                         make_scene, pose_error)

STATUS_NAMES = {STATUS_FOUND: "found", STATUS_NOT_MET: "not met",
                STATUS_NO_HYPOTHESIS: "no hypothesis", STATUS_TOO_FEW: "too few"}


@dataclasses.dataclass
class Frame:
    name: str
    beats: list
    registers: Registers
    record: object = None
    info: dict = None


def memory_accesses(beats, registers):
    """Numbers that fix every SRAM access of a frame, as the lines of memories.hex.

    The search's batches, the collect (bit 0) and the rescore (bit 1), the
    buffered inliers, the refit's passes over its buffer, and the inliers
    collected from SRAM 0 and SRAM 1 of partitions 0 to 3.
    """
    collect, refit_run = lane.collect, refit.refit
    banks = []
    passes = 0

    def collected(hypothesis, axis, tau, words, own_count):
        slots = [slot for slot, word in lane.scored(words, own_count)
                 if lane.is_inlier(hypothesis, axis, tau, Match.unpack(word))]
        banks.extend((sum(1 for slot in slots if slot % 2 == 0),
                      sum(1 for slot in slots if slot % 2 == 1)))
        return collect(hypothesis, axis, tau, words, own_count)

    # a zero pivot ends the refit in the iteration whose pass found it
    def refitted(pose, axis, inliers, iterations):
        nonlocal passes
        result = refit_run(pose, axis, inliers, iterations)
        passes = iterations
        if not result[0]:
            passes = next(k for k in range(1, iterations + 1)
                          if not refit_run(pose, axis, inliers, k)[0])
        return result

    lane.collect, refit.refit = collected, refitted
    try:
        _, info = run_frame(beats, registers)
    finally:
        lane.collect, refit.refit = collect, refit_run
    flags = int(bool(banks)) | (int(info["refit"]) << 1)
    return [info["batches"], flags, info["buffered"], passes] + (banks or [0] * 8)


class Case:
    def __init__(self, name):
        self.name = name
        self.frames = []

    def next_frame_number(self):
        return len(self.frames) + 1

    def add(self, name, beats, registers, check=None):
        record, info = run_frame(beats, registers)
        if check is not None and not check(record, info):
            raise SystemExit(f"{self.name}/{name}: model result does not fit the case: "
                             f"{record} {info}")
        self.frames.append(Frame(name, beats, registers, record, info))
        return record, info


def flip_bit(beat, bit):
    first, last, word = beat
    return first, last, word ^ (1 << bit)


def find(case, name, make, check, tries=400):
    """Adds the first variant (by try number) that passes check."""
    for attempt in range(tries):
        beats, registers = make(attempt)
        record, info = run_frame(beats, registers)
        if check(record, info):
            return case.add(name, beats, registers)
    raise SystemExit(f"{case.name}/{name}: no variant in {tries} tries fits the case")


def clustered(scene, share, pixel=(320, 240)):
    """Moves every rank not divisible by `share` to one pixel, so most pairs are screened."""
    matches = [m if rank % share == 0 else dataclasses.replace(m, u=pixel[0], v=pixel[1])
               for rank, m in enumerate(scene.matches)]
    return dataclasses.replace(scene, matches=matches)


# workload

def build_workload():
    case = Case("workload")
    long_search = dict(confidence=0xFFFF, batch_limit=16)

    for name, ratio, seed in (("low ratio", 0.1, 101), ("half ratio", 0.5, 102)):
        scene = make_scene(seed, 2048, ratio, frame=case.next_frame_number())
        case.add(name, scene.beats(), Registers(seed=seed * 7919, **long_search),
                 lambda record, info: info["reason"] == "batch limit")

    # clean scene, best in the first batch, so only the search length differs
    for attempt in range(60):
        scene = make_scene(110 + attempt, 2048, 0.45, top_ratio=1.0, noise=0.2,
                           frame=case.next_frame_number())
        registers = Registers(seed=0x5EED0000 + attempt, confidence=0xFFFF, batch_limit=16)
        record, info = run_frame(scene.beats(), registers)
        if info["reason"] == "batch limit" and info["best_batch"] == 1:
            break
    else:
        raise SystemExit("workload: no clean scene keeps its first-batch best")
    short = dataclasses.replace(registers, batch_limit=8)
    short_record, short_info = case.add("clean, 8 batches", scene.beats(), short)
    header = dataclasses.replace(scene.header, frame=case.next_frame_number())
    long_record, long_info = case.add("clean, 16 batches",
                                      scene.beats(header_word=header.pack()), registers)
    same = (short_info["best_batch"] == 1 and long_info["best_batch"] == 1
            and short_info["reason"] == long_info["reason"] == "batch limit"
            and short_info["inliers"] == long_info["inliers"]
            and short_record.pose == long_record.pose
            and short_record.count == long_record.count)
    if not same:
        raise SystemExit("workload: the two clean frames differ beyond the search")

    header = dataclasses.replace(scene.header, frame=case.next_frame_number())
    case.add("clean, 16 batches, 7 iterations", scene.beats(header_word=header.pack()),
             dataclasses.replace(registers, refit_iters=7),
             lambda record, info: info["refit"] and info["buffered"] == 512
             and info["best_batch"] == 1 and info["reason"] == "batch limit")
    return case


# edges

def build_edges():
    case = Case("edges")
    for count in (0, 1, 2, 3, 255, 256, 257, 2047, 2048, 2100):
        scene = make_scene(200 + count, count, 1.0, frame=case.next_frame_number())
        case.add(f"N = {count}", scene.beats(), Registers(seed=count + 1))
    overflow = case.frames[-1].record
    if not overflow.overflow or case.frames[-1].info["matches"] != 2048:
        raise SystemExit("edges: 2100 matches did not overflow")
    return case


# errors

def build_errors():
    case = Case("errors")
    registers = Registers(seed=0x1234)

    scene = make_scene(301, 60, 0.8, frame=case.next_frame_number())
    beats = scene.beats()
    beats[21] = flip_bit(beats[21], 40)
    case.add("match parity", beats, registers,
             lambda record, info: record.parity and info["matches"] == 59)

    scene = make_scene(302, 60, 0.8, frame=case.next_frame_number())
    beats = scene.beats()
    beats[-1] = flip_bit(beats[-1], 90)
    case.add("last beat parity", beats, registers,
             lambda record, info: record.parity and info["matches"] == 59)

    scene = make_scene(303, 40, 0.8, frame=case.next_frame_number())
    beats = scene.beats()
    beats[0] = flip_bit(beats[0], 100)
    case.add("header parity", beats, registers,
             lambda record, info: record.header and record.status == STATUS_NO_HYPOTHESIS)

    scene = make_scene(304, 50, 0.8, frame=case.next_frame_number())
    case.add("cut", scene.beats(cut=True), registers, lambda record, info: record.cut)
    scene = make_scene(305, 0, 1.0, frame=case.next_frame_number())
    case.add("cut header alone", scene.beats(cut=True), registers,
             lambda record, info: record.cut and record.status == STATUS_TOO_FEW)
    scene = make_scene(306, 40, 0.8, frame=case.next_frame_number())
    case.add("after cut", scene.beats(), registers)

    scene = make_scene(307, 40, 1.0, frame=case.next_frame_number())
    same = scene.matches[0]
    matches = [dataclasses.replace(m, bx=same.bx, by=same.by, bz=same.bz, u=same.u, v=same.v)
               for m in scene.matches]
    scene = dataclasses.replace(scene, matches=matches)
    case.add("parallel bearings", scene.beats(),
             Registers(seed=77, batch_limit=4, pair_distance=0),
             lambda record, info: record.status == STATUS_NO_HYPOTHESIS
             and info["rejected"] == 16)

    scene = make_scene(308, 40, 1.0, frame=case.next_frame_number())
    matches = [dataclasses.replace(m, u=320, v=240) for m in scene.matches]
    scene = dataclasses.replace(scene, matches=matches)
    case.add("all screened", scene.beats(), Registers(seed=78, batch_limit=2),
             lambda record, info: record.status == STATUS_NO_HYPOTHESIS
             and info["rejected"] == 8)

    scene = make_scene(309, 120, 0.0, frame=case.next_frame_number())
    case.add("outliers only", scene.beats(), Registers(seed=79, batch_limit=8),
             lambda record, info: record.status == STATUS_NOT_MET)

    scene = make_scene(310, 560, 1.0, frame=case.next_frame_number())
    case.add("truncated", scene.beats(), registers,
             lambda record, info: record.truncated and info["buffered"] == 512)

    scene = make_scene(311, 100, 0.7, frame=case.next_frame_number())
    case.add("zero seed", scene.beats(), Registers(seed=0))

    scene = make_scene(312, 30, 0.8, frame=case.next_frame_number())
    beats = scene.beats()
    beats[0] = flip_bit(beats[0], 20)
    beats[7] = flip_bit(beats[7], 60)
    beats[-1] = flip_bit(beats[-1], 110)
    case.add("header and match parity", beats, registers,
             lambda record, info: record.header and record.parity
             and info["parity_errors"] == 3 and info["pairs_rejected"] == 0)
    return case


# search

def build_search():
    case = Case("search")

    def clustered_frame(scene_seed, share, count, **settings):
        def make(attempt):
            scene = clustered(make_scene(scene_seed, count, 1.0, frame=case.next_frame_number()),
                              share)
            return scene.beats(), Registers(seed=0xC0DE + attempt, **settings)
        return make

    find(case, "one batch after rejections", clustered_frame(401, 3, 40, batch_limit=1),
         lambda record, info: info["batches"] == 1 and info["reason"] == "batch limit"
         and 1 <= info["rejected"] <= 3)
    find(case, "rejection limit first", clustered_frame(402, 3, 40, batch_limit=1),
         lambda record, info: info["batches"] == 0 and record.status == STATUS_NO_HYPOTHESIS)
    find(case, "rejection limit, best kept", clustered_frame(403, 13, 40, batch_limit=3),
         lambda record, info: info["reason"] == "rejections" and info["batches"] >= 2
         and info["best_batch"] < info["batches"] and record.count > 0)
    find(case, "rejection limit, single batch", clustered_frame(404, 13, 40, batch_limit=3),
         lambda record, info: info["reason"] == "rejections" and info["batches"] >= 1
         and info["hyps_scored"] % 2 == 1)

    def clean_frame(count, **settings):
        def make(attempt):
            scene = make_scene(410 + attempt, count, 1.0, noise=0.5, frame=case.next_frame_number())
            return scene.beats(), Registers(seed=0xF00D + attempt, **settings)
        return make

    find(case, "refined on a tie", clean_frame(60, threshold=1024),
         lambda record, info: record.refined and info["rescore_count"] == info["best_count"])
    find(case, "refined above", clean_frame(120),
         lambda record, info: record.refined and info["rescore_count"] > info["best_count"])
    find(case, "refined below", clean_frame(120),
         lambda record, info: info["refit"] and not record.refined)
    find(case, "refit off", clean_frame(120, refit_iters=0),
         lambda record, info: not info["refit"] and not record.refined)
    find(case, "seven iterations", clean_frame(120, refit_iters=7),
         lambda record, info: record.refined)

    scene = make_scene(420, 200, 0.6, frame=case.next_frame_number())
    case.add("confidence zero", scene.beats(), Registers(seed=5, confidence=0),
             lambda record, info: info["batches"] == 1 and record.status == STATUS_FOUND)
    scene = make_scene(421, 200, 0.6, frame=case.next_frame_number())
    case.add("confidence high", scene.beats(), Registers(seed=6, confidence=0xC000),
             lambda record, info: info["batches"] > 1)
    scene = make_scene(422, 200, 0.3, frame=case.next_frame_number())
    case.add("low ratio", scene.beats(), Registers(seed=7, batch_limit=32))
    return case


# corners

def behind_camera(scene, ranks, distances):
    """Puts the matches of `ranks` behind the camera on its optical axis, with bearing 0."""
    rotation = np.array([[math.cos(scene.yaw), -math.sin(scene.yaw), 0.0],
                         [math.sin(scene.yaw), math.cos(scene.yaw), 0.0], [0.0, 0.0, 1.0]])
    matches = list(scene.matches)
    inlier = list(scene.inlier)
    for rank, distance in zip(ranks, distances):
        point = -distance * scene.axis
        world = np.rint(rotation.T @ (point - scene.translation) * 1000).astype(int)
        matches[rank] = Match(int(world[0]), int(world[1]), int(world[2]), 0, 0, 0,
                              int(CENTRE_U), int(CENTRE_V), rank)
        inlier[rank] = False
    return dataclasses.replace(scene, matches=matches, inlier=inlier)


def build_corners():
    case = Case("corners")

    # R = 65 with partitions 2 and 3 one short, so a batch waits an odd number
    # of cycles for its start
    scene = make_scene(501, 258, 0.5, frame=case.next_frame_number())
    case.add("odd batch length", scene.beats(), Registers(seed=0x0DD, confidence=0xFFFF,
                                                          batch_limit=6),
             lambda record, info: info["batches"] == 6 and info["hyps_scored"] == 12)

    # a depth read without its sign would give these a saturated bound above their error
    ranks = range(256, 272)
    distances = [0.5 + 0.25 * k for k in range(len(ranks))]
    scene = behind_camera(make_scene(502, 304, 0.7, frame=case.next_frame_number()),
                          ranks, distances)

    registers = Registers(seed=0xBAC, confidence=0xC000)

    def behind_kept_out(record, info):
        good = [hypothesis for hypothesis, count in info["scored"] if 2 * count >= record.count]
        for hypothesis in [record.pose] + good:
            for rank in ranks:
                d, error, _ = lane.reprojection(hypothesis, scene.header.axis, registers.tau,
                                                scene.matches[rank])
                unsigned_bound = min((registers.tau * (d % (1 << 24))) >> 16, lane.SATURATION)
                if d >= 0 or error > unsigned_bound ** 2:
                    return False
        return record.refined and info["batches"] > 1

    case.add("behind the camera", scene.beats(), registers, behind_kept_out)
    return case


# boundary

def verdict_at_depth(hypothesis, axis, tau, match, offset=0):
    """Inlier test of the lane with the depth d taken as d + offset."""
    point = lane.camera_point(hypothesis, match)
    d = lane.depth(axis, point) + offset
    error = 0
    for p, b in zip(point, (match.bx, match.by, match.bz)):
        error += min(abs(p - ((d * b) >> 11)), lane.SATURATION) ** 2
    bound = min((tau * d) >> 16, lane.SATURATION)
    return d > 0 and error <= bound * bound


def on_depth_edge(hypothesis, axis, tau, match):
    return (verdict_at_depth(hypothesis, axis, tau, match)
            and not verdict_at_depth(hypothesis, axis, tau, match, -1)
            and not verdict_at_depth(hypothesis, axis, tau, match, 1))


def depth_edge_matches(scene, hypothesis, tau, count, seed, first_rank):
    """Matches that are inliers of `hypothesis` at their depth d and outliers at d - 1 and d + 1.

    Each point lies 0.5 m to 4 m in front of the hypothesis's camera, and its
    bearing is the exact one moved by up to 12 LSB in each component.
    """
    rng = np.random.default_rng(seed)
    axis = scene.header.axis
    yaw = math.atan2(hypothesis.s, hypothesis.c)
    rotation = np.array([[math.cos(yaw), -math.sin(yaw), 0.0],
                         [math.sin(yaw), math.cos(yaw), 0.0], [0.0, 0.0, 1.0]])
    translation = np.array([hypothesis.tx, hypothesis.ty, hypothesis.tz]) / 4000
    right, down, forward = camera_axes(scene.axis, 0.0)
    matches = []
    while len(matches) < count:
        pixel = rng.uniform([40.0, 40.0], [600.0, 440.0])
        ray = (((pixel[0] - CENTRE_U) / FOCAL) * right + ((pixel[1] - CENTRE_V) / FOCAL) * down
               + forward)
        point = rng.uniform(0.5, 4.0) * ray / np.linalg.norm(ray)
        world = np.rint(rotation.T @ (point - translation) * 1000).astype(int)
        rank = first_rank + len(matches)
        match = Match(int(world[0]), int(world[1]), int(world[2]), 0, 0, 0,
                      int(pixel[0]), int(pixel[1]), rank % 2048)
        camera = lane.camera_point(hypothesis, match)
        d = lane.depth(axis, camera)
        exact = [round(value * 2048 / d) for value in camera]
        for _ in range(200):
            bearing = [value + int(step) for value, step in zip(exact, rng.integers(-12, 13, 3))]
            moved = dataclasses.replace(match, bx=bearing[0], by=bearing[1], bz=bearing[2])
            if on_depth_edge(hypothesis, axis, tau, moved):
                matches.append(moved)
                break
    return matches


def build_boundary():
    case = Case("boundary")
    edge_count = 64

    # one batch, refit off: the record gives the winning lane's own count
    for best_lane, axis_index, name in ((1, 1, "lane 1 best, axis near y"),
                                        (0, 0, "lane 0 best, axis near x")):
        for attempt in range(200):
            scene = make_scene(700 + 50 * best_lane + attempt, 256, 0.7,
                               frame=case.next_frame_number())
            if abs(scene.header.axis[axis_index]) < 0.9 * AXIS_ONE:
                continue
            registers = Registers(seed=0xED6E + attempt, confidence=0, refit_iters=0)
            _, info = run_frame(scene.beats(), registers)
            if len(info["scored"]) < 2:
                continue
            counts = [count for _, count in info["scored"]]
            if counts[best_lane] >= counts[1 - best_lane] + edge_count:
                break
        else:
            raise SystemExit(f"boundary/{name}: no scene with a clear best in lane {best_lane}")
        best = info["scored"][best_lane][0]
        edges = depth_edge_matches(scene, best, registers.tau, edge_count, attempt, 256)
        scene = dataclasses.replace(scene, matches=scene.matches + edges,
                                    inlier=scene.inlier + [True] * edge_count)

        def on_edge(record, info, best=best, base=counts[best_lane]):
            return (record.pose == best and record.count == base + edge_count
                    and info["batches"] == 1 and info["hyps_scored"] == 2
                    and not record.refined)

        case.add(name, scene.beats(), registers, on_edge)
    return case


# screen

def square_class(value):
    """Odd, 2 mod 4 or 0 mod 4: bit 2 of the square is set only for 2 mod 4."""
    if value % 2:
        return "odd"
    return "2 mod 4" if value % 4 == 2 else "0 mod 4"


def edge_offsets(offset, axis, kinds, first_distance):
    """(du, dv, PAIR_DISTANCE) with du^2 + dv^2 = PAIR_DISTANCE^2 + offset.

    The difference on `axis` (0 column, 1 row) is of the first class in `kinds`
    that has one, the other is nonzero and neither is 256 or more.  None when no
    class in `kinds` can reach the offset.
    """
    for kind in kinds:
        for distance in range(first_distance, 256):
            target = distance * distance + offset
            for near in range(1, 256):
                rest = target - near * near
                if rest <= 0:
                    break
                far = math.isqrt(rest)
                if far * far != rest or far > 255 or far == near or square_class(near) != kind:
                    continue
                return (near, far, distance) if axis == 0 else (far, near, distance)
    return None


def on_screen_edge(record, info, beats, registers, offset):
    """Below P^2 the pair is screened and would give a pose without the screen; from P^2
    on it gives a pose, so a screen off by a few units changes the record either way."""
    if offset >= 0:
        return record.status != STATUS_NO_HYPOTHESIS and info["batches"] == 1
    if record.status != STATUS_NO_HYPOTHESIS or info["batches"] or info["rejected"] != 4:
        return False
    open_record, _ = run_frame(beats, dataclasses.replace(registers, pair_distance=0))
    return open_record.status != STATUS_NO_HYPOTHESIS


def build_screen():
    case = Case("screen")
    first_distance = 12
    for axis, axis_name in ((0, "column"), (1, "row")):
        # bit 2 of the square is clear for odd and 0 mod 4 and set for 2 mod 4.  No odd
        # difference reaches P^2 - 1 and no 2 mod 4 one P^2 - 2, so the first takes 0 mod 4
        # and the second is left out
        for kinds in (("odd", "0 mod 4"), ("2 mod 4",)):
            for offset in (-4, -3, -2, -1, 0, 1):
                found = edge_offsets(offset, axis, kinds, first_distance)
                if found is None:
                    continue
                du, dv, distance = found
                first_distance = distance % 200 + 5
                sign = -1 if case.next_frame_number() % 2 else 1
                kind = square_class((du, dv)[axis])
                name = f"{axis_name} {kind}, P^2 {offset:+d}"

                def make(attempt, du=du, dv=dv, distance=distance, sign=sign):
                    scene = make_scene(900 + 7 * case.next_frame_number() + attempt, 2, 1.0,
                                       frame=case.next_frame_number())
                    first, second = scene.matches
                    u = min(max(first.u, 300), 1700)
                    v = min(max(first.v, 300), 1700)
                    matches = [dataclasses.replace(first, u=u, v=v),
                               dataclasses.replace(second, u=u + sign * du, v=v - sign * dv)]
                    scene = dataclasses.replace(scene, matches=matches)
                    return scene.beats(), Registers(seed=0x5C4EE000 + attempt, batch_limit=1,
                                                    pair_distance=distance)

                for attempt in range(100):
                    beats, registers = make(attempt)
                    record, info = run_frame(beats, registers)
                    if on_screen_edge(record, info, beats, registers, offset):
                        break
                else:
                    raise SystemExit(f"screen/{name}: no pair that solves")
                case.add(name, beats, registers,
                         lambda record, info, beats=beats, registers=registers, offset=offset:
                         on_screen_edge(record, info, beats, registers, offset))
    return case


# stop

def stop_decisions(beats, registers):
    """(s, best count, T(s)) of every decision of the search, in order."""
    matches = [word for _, _, word in beats[1:]]
    axis = Header.unpack(beats[0][2]).axis
    partitions = [matches[p::PARTITIONS] for p in range(PARTITIONS)]
    info = {"hyps_scored": 0, "batches": 0, "samples": 0, "threshold": None, "reason": None,
            "best_batch": 0, "pairs": 0, "rejected": 0, "pairs_rejected": 0, "scored": []}
    decisions = []
    threshold_of = tally.stop_threshold

    def recorded(confidence, n_matches, samples):
        threshold = threshold_of(confidence, n_matches, samples)
        best = max(count for _, count in info["scored"])
        decisions.append((samples, best, threshold))
        return threshold

    tally.stop_threshold = recorded
    try:
        search(matches, axis, registers, partitions, info)
    finally:
        tally.stop_threshold = threshold_of
    return decisions


def late_stops(beats, registers):
    """Batches of entry 1 (even batches) with s < 256 whose best count meets T(s + 256) but
    not T(s)."""
    confidence = registers.confidence & 0xFFFF
    count = len(beats) - 1
    return [batch for batch, (samples, best, threshold)
            in enumerate(stop_decisions(beats, registers), start=1)
            if batch % 2 == 0 and samples < 256 and best < threshold
            and best >= tally.stop_threshold(confidence, count, samples + 256)]


def build_stop():
    case = Case("stop")

    # the queue is full at the start of the search, so the first batches come R + 4 cycles
    # apart, sooner than the look-ahead, and batch 2 or 4 has its T(s) computed from its own s
    def runs_past(record, info, beats, registers):
        late = late_stops(beats, registers)
        return (info["reason"] == "confidence" and record.status == STATUS_FOUND
                and 2 in late and 4 in late and len(late) >= 6)

    for count in (300, 320, 340):
        for attempt in range(200):
            scene = make_scene(950 + 13 * count + attempt, count, 0.5, top_ratio=0.8,
                               frame=case.next_frame_number())
            beats = scene.beats()
            registers = Registers(seed=0x57090000 + attempt, confidence=0xFFFF, batch_limit=0x400)
            record, info = run_frame(beats, registers)
            if runs_past(record, info, beats, registers):
                break
        else:
            raise SystemExit(f"stop/N = {count}: no frame runs past T(s + 256)")
        case.add(f"N = {count}", beats, registers,
                 lambda record, info, beats=beats, registers=registers:
                 runs_past(record, info, beats, registers))
    return case


# limits

TRANSLATION_EDGE = (1 << 19) - 1


def far_camera(scene, component, beyond):
    """Moves the map so that the true translation lies `beyond` LSB past the 20-bit edge.

    The component (0 for tx, 1 for ty) grows on the side its optical axis faces,
    so the view stays inside the 18-bit map, and the other horizontal component is
    the one that keeps the points furthest from the map edge.  None when no
    shift fits.
    """
    c, s = math.cos(scene.yaw), math.sin(scene.yaw)
    rotation = np.array([[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]])
    sign = 1.0 if scene.axis[component] > 0 else -1.0
    world = np.array([(m.x, m.y, m.z) for m in scene.matches], float)
    centre = -rotation.T @ scene.translation * 1000
    margin, shift = -1.0, None
    for free in np.arange(-185000.0, 185001.0, 500.0):
        target = scene.translation * 1000
        target[component] = sign * (TRANSLATION_EDGE + beyond) / 4
        target[1 - component] = free
        moved = np.rint(-rotation.T @ target - centre)
        room = POINT_LIMIT - np.max(np.abs(world + moved))
        if room > margin:
            margin, shift = room, moved
    if margin < 1000:
        return None

    # whole millimetres, so the rounded points keep their bearings and only t changes
    matches = [dataclasses.replace(m, x=m.x + int(shift[0]), y=m.y + int(shift[1]),
                                   z=m.z + int(shift[2])) for m in scene.matches]
    return dataclasses.replace(scene, matches=matches,
                               translation=scene.translation - rotation @ shift / 1000)


def translation_updates(beats, registers, wrapped=False):
    """Record and the refit's updates of tx and ty, one {name: (sum, result)} an iteration.

    The sum is the update before its 20-bit saturation.  With wrapped, the
    update keeps the low 20 bits of the sum instead, as a pose update without
    saturation would.
    """
    execute = refit.execute
    iterations = []

    def watched(op, values):
        if op.dst not in ("tx", "ty") or op.sat != 20:
            return execute(op, values)
        total = execute(dataclasses.replace(op, sat=48), values)
        if wrapped:
            result = (total + (1 << 19)) % (1 << 20) - (1 << 19)
        else:
            result = refit.saturate(total, 20)
        if op.dst == "tx":
            iterations.append({})
        iterations[-1][op.dst] = (total, result)
        return result

    refit.execute = watched
    try:
        record, _ = run_frame(beats, registers)
    finally:
        refit.execute = execute
    return record, iterations


def build_limits():
    case = Case("limits")

    # the solver rejects |t| >= 2^19, so only the refit can reach the edge, and it must
    # clip there in every iteration; a plain pose update gives another record
    def clips_at_edge(record, info, beats, registers, component, edge):
        if record.status != STATUS_FOUND or not record.refined or not info["refit"]:
            return False
        name = ("tx", "ty")[component]
        clipped, iterations = translation_updates(beats, registers)
        wrapped, _ = translation_updates(beats, registers, wrapped=True)
        beyond = [(total < edge if edge < 0 else total > edge) and result == edge
                  for total, result in (updates[name] for updates in iterations)]
        return (clipped == record and len(beyond) == registers.refit_iters & 7 and all(beyond)
                and (record.pose.tx, record.pose.ty)[component] == edge and wrapped != record)

    for component, side, name in ((0, -1, "tx below -2^19"), (1, 1, "ty above 2^19 - 1")):
        edge = TRANSLATION_EDGE if side > 0 else -TRANSLATION_EDGE - 1
        for attempt in range(200):
            scene = make_scene(1300 + attempt, 48, 0.9, noise=0.3, frame=case.next_frame_number(),
                               near=3.0, far=60.0)
            if abs(scene.axis[component]) < abs(scene.axis[1 - component]):
                continue
            if side * scene.axis[component] <= 0:
                continue
            scene = far_camera(scene, component, 12)
            if scene is None:
                continue
            beats = scene.beats()
            registers = Registers(seed=0x7A110000 + attempt, refit_iters=3)
            record, info = run_frame(beats, registers)
            if clips_at_edge(record, info, beats, registers, component, edge):
                break
        else:
            raise SystemExit(f"limits/{name}: no frame whose refit clips at the edge in every "
                             f"iteration")
        case.add(name, beats, registers,
                 lambda record, info, beats=beats, registers=registers, component=component,
                 edge=edge: clips_at_edge(record, info, beats, registers, component, edge))
    return case


# far

def moved_away(scene, distance, turn):
    """Moves the map so that the camera centre lies `distance` metres from its origin.

    The centre is placed in a horizontal direction `turn` radians off the one
    that faces the optical axis back to the origin, so the view stays inside
    the 18-bit map.  The shift is in whole millimetres, so the points keep
    their bearings and pixels.  None when a point leaves the map.
    """
    c, s = math.cos(scene.yaw), math.sin(scene.yaw)
    rotation = np.array([[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]])
    forward = rotation.T @ scene.axis
    heading = math.atan2(-forward[1], -forward[0]) + turn
    centre = -rotation.T @ scene.translation * 1000
    target = np.array([distance * 1000 * math.cos(heading), distance * 1000 * math.sin(heading),
                       centre[2]])
    shift = np.rint(target - centre).astype(int)
    matches = [dataclasses.replace(m, x=m.x + int(shift[0]), y=m.y + int(shift[1]),
                                   z=m.z + int(shift[2])) for m in scene.matches]
    if max(max(abs(m.x), abs(m.y), abs(m.z)) for m in matches) > POINT_LIMIT:
        return None
    return dataclasses.replace(scene, matches=matches,
                               translation=scene.translation - rotation @ shift / 1000)


def build_far():
    case = Case("far")

    # the refit must improve on the search's best in yaw and in translation
    def refined_closer(record, info, scene):
        if record.status != STATUS_FOUND or not record.refined:
            return False
        best = max(info["scored"], key=lambda entry: entry[1])[0]
        yaw_best, translation_best = pose_error(best, scene)
        yaw_refined, translation_refined = pose_error(record.pose, scene)
        return yaw_refined < yaw_best and translation_refined < translation_best

    for distance, count, iterations in ((20, 160, 3), (40, 200, 3), (40, 200, 7), (80, 240, 7),
                                        (120, 200, 3), (120, 240, 7)):
        name = f"{distance} m, {iterations} iterations"
        for attempt in range(200):
            seed = 1500 + 10 * distance + iterations + 1000 * attempt
            scene = make_scene(seed, count, 0.7, noise=0.3, frame=case.next_frame_number(),
                               offset=0.0)
            turn = np.random.default_rng(seed).uniform(-0.5, 0.5)
            scene = moved_away(scene, distance, turn)
            if scene is None:
                continue
            beats = scene.beats()
            registers = Registers(seed=0xFA400000 + seed, refit_iters=iterations)
            record, info = run_frame(beats, registers)
            if refined_closer(record, info, scene):
                break
        else:
            raise SystemExit(f"far/{name}: no frame whose refit improves the pose")
        case.add(name, beats, registers,
                 lambda record, info, scene=scene: refined_closer(record, info, scene))
    return case


BUILDERS = {"workload": build_workload, "edges": build_edges, "errors": build_errors,
            "search": build_search, "corners": build_corners,
            "boundary": build_boundary, "screen": build_screen, "stop": build_stop,
            "limits": build_limits, "far": build_far}


def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    frames = [f"{len(case.frames):08x}"]
    beats = []
    registers = []
    expect = []
    counters = []
    memories = []
    for frame in case.frames:
        frames.append(f"{len(beats):04x}{len(frame.beats):04x}")
        for first, last, word in frame.beats:
            beats.append(f"{(first << 129) | (last << 128) | word:033x}")
        registers += [f"{value & 0xFFFFFFFF:08x}" for value in frame.registers.words()]
        expect.append(f"{frame.record.pack():032x}")
        counters += [f"{frame.info[key]:08x}"
                     for key in ("hyps_scored", "pairs_rejected", "parity_errors")]
        memories += [f"{value:08x}" for value in memory_accesses(frame.beats, frame.registers)]
    for name, lines in (("frames", frames), ("beats", beats), ("regs", registers),
                        ("expect", expect), ("counters", counters), ("memories", memories)):
        (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")
    return len(beats)


def check_stream(case):
    """The folder's frames sent back to back give the same records."""
    beats = [beat for frame in case.frames for beat in frame.beats]
    results = run_stream(beats, [frame.registers for frame in case.frames])
    records = [record for record, _ in results]
    if records != [frame.record for frame in case.frames]:
        raise SystemExit(f"{case.name}: records differ when the frames are streamed")


def main(argv):
    root = Path(argv[1] if len(argv) > 1 else "tests/cases")
    for name in argv[2:] or BUILDERS:
        case = BUILDERS[name]()
        check_stream(case)
        beat_count = write_case(case, root)
        print(f"{case.name}: {len(case.frames)} frames, {beat_count} beats")
        for frame in case.frames:
            record, info = frame.record, frame.info
            print(f"  {frame.name:32s} N {info['matches']:4d}  {STATUS_NAMES[record.status]:13s}"
                  f" count {record.count:4d}  batches {info['batches']:3d}"
                  f"  hyps {info['hyps_scored']:3d}  rejected {info['pairs_rejected']:3d}"
                  f" of {info['rejected']:3d}  parity {info['parity_errors']}"
                  f"  refined {int(record.refined)}  {info['reason']}")


if __name__ == "__main__":
    main(sys.argv)
