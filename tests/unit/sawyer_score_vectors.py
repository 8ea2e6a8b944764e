"""Writes the sawyer_score testbench stimulus and expected outputs (generated files).

Expected values come from the lane model; the cycles of the outputs follow
the partition timing (Scoring partition, Latency).
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))

from model import lane  # noqa: E402
from model.records import ZERO_POSE, Hypothesis, Match, put  # noqa: E402
from score_lane_vectors import level_axis, random_match, scene_match, unit_hypothesis  # noqa: E402

SEED = 2
KIND_FRAME, KIND_MATCH, KIND_COUNT, KIND_HYP0, KIND_HYP1 = range(5)

# pin to pin, in cycles
COUNT_LATENCY = 15
STREAM_LATENCY = 17
ERROR_LATENCY = 6
GAP = 4

EVENT_COUNT, EVENT_RECORD, EVENT_DONE = 1, 2, 3


class Partition:
    """Stimulus, one line a cycle, and the outputs that the partition must give."""

    def __init__(self):
        self.now = 0
        self.lines = []
        self.events = []
        self.error_marks = []
        self.memory = [None] * 512
        self.pointer = 0
        self.own_count = 0
        self.length = 0
        self.axis = None
        self.tau = None
        self.hyps = [None, None]
        self.flight = []

    # one cycle of pins
    def cycle(self, rst_n=1, kind=None, data=0, start=0, decide=0, stop=0, collect=0):
        line = put(data, 0, 128)
        if kind is not None:
            line |= put(kind, 128, 3) | (1 << 131)
        line |= (rst_n << 132) | (start << 133) | (decide << 134) | (stop << 135) | (collect << 136)
        self.lines.append(line)

        if not rst_n:
            self.reset()
        else:
            if kind is not None:
                self.load(kind, data)
            if decide and stop:
                self.abort()
            if start:
                self.start()
            elif collect:
                self.collect()
        self.now += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def reset(self):
        for item in self.flight:
            for event in item["events"]:
                if event[0] >= self.now + 2:
                    event[4] = True
            for mark in item["marks"]:
                if mark[0] >= self.now + 2:
                    mark[2] = True
        self.flight = []
        self.error_marks.append([self.now + 2, "clear", False])
        self.pointer = 0
        self.own_count = 0
        self.length = 0
        self.axis = None
        self.tau = None
        self.hyps = [None, None]

    def load(self, kind, data):
        if kind == KIND_FRAME:
            self.axis = tuple(lane_signed(data >> shift, 16) for shift in (0, 16, 32))
            self.tau = (data >> 48) & 0xFFF
            self.pointer = 0
            self.error_marks.append([self.now + 2, "clear", False])
        elif kind == KIND_MATCH:
            if self.pointer < 512:
                self.memory[self.pointer] = data
                self.pointer += 1
        elif kind == KIND_COUNT:
            self.own_count = data & 0x3FF
            self.length = (data >> 16) & 0x3FF
        else:
            self.hyps[kind - KIND_HYP0] = Hypothesis.unpack(data)

    def abort(self):
        for item in self.flight:
            if item["start"] >= self.now:
                continue
            for event in item["events"]:
                if event[0] >= self.now + 2:
                    event[4] = True
            for mark in item["marks"]:
                if mark[0] - 1 > self.now + 1:
                    mark[2] = True

    def start(self):
        assert self.axis is not None and None not in self.hyps
        reads = min(self.own_count, self.length)
        words = self.memory[:self.length]
        counts = lane.batch_counts(self.hyps, self.axis, self.tau, words, self.own_count)
        slots = max(self.length, 1)
        event = [self.now + slots + COUNT_LATENCY, EVENT_COUNT, counts, 0, False]
        marks = [[self.now + ERROR_LATENCY + k, "set", False]
                 for k in range(reads) if not parity(words[k])]
        self.events.append(event)
        self.error_marks += marks
        self.flight.append({"start": self.now, "events": [event], "marks": marks})

    def collect(self):
        assert self.axis is not None and self.hyps[0] is not None
        words = self.memory[:self.own_count]
        inliers = set(slot for slot, word in lane.scored(words, self.own_count)
                      if lane.is_inlier(self.hyps[0], self.axis, self.tau, Match.unpack(word)))
        events = [[self.now + STREAM_LATENCY + k, EVENT_RECORD, None, words[k], False]
                  for k in sorted(inliers)]
        events.append([self.now + max(self.own_count, 1) + STREAM_LATENCY, EVENT_DONE, None, 0, False])
        marks = [[self.now + ERROR_LATENCY + k, "set", False]
                 for k in range(self.own_count) if not parity(words[k])]
        self.events += events
        self.error_marks += marks
        self.flight.append({"start": self.now, "events": events, "marks": marks})

    # load beats
    def frame(self, axis, tau):
        data = put(axis[0], 0, 16) | put(axis[1], 16, 16) | put(axis[2], 32, 16) | put(tau, 48, 12)
        self.cycle(kind=KIND_FRAME, data=data)

    def matches(self, words):
        for word in words:
            self.cycle(kind=KIND_MATCH, data=word)

    def count(self, own_count, length):
        self.cycle(kind=KIND_COUNT, data=own_count | (length << 16))

    def hypotheses(self, first, second):
        self.cycle(kind=KIND_HYP0, data=first.pack())
        self.cycle(kind=KIND_HYP1, data=second.pack())

    def error_at(self, cycle):
        marks = [(time, kind) for time, kind, killed in self.error_marks
                 if not killed and time <= cycle]
        if not marks:
            return 0
        latest = max(time for time, _ in marks)
        kinds = {kind for time, kind in marks if time == latest}
        return 0 if "clear" in kinds else 1

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        events = sorted((e for e in self.events if not e[4]), key=lambda e: (e[0], e[1]))
        last = max([e[0] for e in events] + [self.now])
        while self.now <= last + 4:
            self.cycle()
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            handle.write("".join(f"{line:035x}\n" for line in self.lines))
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            for cycle, kind, counts, data, _ in events:
                word = put(cycle, 160, 32) | put(kind, 156, 4)
                if kind == EVENT_COUNT:
                    word |= put(self.error_at(cycle), 148, 1)
                    word |= put(counts[0], 128, 10) | put(counts[1], 138, 10)
                else:
                    word |= put(data, 0, 128)
                handle.write(f"{word:048x}\n")
        with open(os.path.join(folder, "size.hex"), "w") as handle:
            handle.write(f"{len(self.lines):08x}\n{len(events):08x}\n")
        kinds = [e[1] for e in events]
        print(f"sawyer_score vectors: {len(self.lines)} cycles, {kinds.count(EVENT_COUNT)} counts, "
              f"{kinds.count(EVENT_RECORD)} inlier records, {kinds.count(EVENT_DONE)} stream ends")


def lane_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def parity(word):
    return lane.parity_ok(word)


def corrupt(word, rng):
    return word ^ (1 << rng.randint(0, 127))


def scene(rng, hyps, axis, size, bad=()):
    words = []
    for slot in range(size):
        pick = rng.random()
        if pick < 0.4:
            match = scene_match(rng, hyps[0], axis, 1)
        elif pick < 0.7:
            match = scene_match(rng, hyps[1], axis, 1)
        elif pick < 0.9:
            match = scene_match(rng, hyps[rng.randint(0, 1)], axis, 30)
        else:
            match = random_match(rng)
        word = match.pack()
        words.append(corrupt(word, rng) if slot in bad else word)
    return words


def batches(bench, length, pairs):
    """Back-to-back batches, the next start exactly R + 4 cycles after the last."""
    interval = max(length, 1) + GAP
    for index, (first, second) in enumerate(pairs):
        if index == 0:
            bench.hypotheses(first, second)
        bench.cycle(start=1)
        if index + 1 < len(pairs):
            # the next pair is loaded while this batch runs
            bench.hypotheses(*pairs[index + 1])
            bench.idle(interval - 3)
    bench.idle(max(length, 1) + COUNT_LATENCY + 4)


def main(folder):
    rng = random.Random(SEED)
    bench = Partition()

    for _ in range(16):
        bench.cycle(rst_n=0)
    bench.idle(4)

    # frame A: 40 words, own count 37 of R = 40, parity errors in scored slots
    axis = level_axis(rng)
    tau = 200
    hyps = [unit_hypothesis(rng), unit_hypothesis(rng)]
    words_a = scene(rng, hyps, axis, 40, bad={5, 21, 38})
    bench.frame(axis, tau)
    bench.matches(words_a)
    bench.count(37, 40)
    bench.idle(2)
    pairs = [(hyps[0], hyps[1]), (hyps[1], hyps[0]), (unit_hypothesis(rng), hyps[0]),
             (hyps[0], hyps[0]), (hyps[1], unit_hypothesis(rng))]
    batches(bench, 40, pairs)

    # decide without stop changes nothing; decide with stop aborts the batch in flight
    bench.hypotheses(hyps[0], hyps[1])
    bench.cycle(start=1)
    bench.idle(10)
    bench.cycle(decide=1)
    bench.idle(50)
    bench.cycle(start=1)
    bench.idle(20)
    bench.cycle(decide=1, stop=1)
    bench.idle(60)

    # a stop after the counts of one batch aborts the next, already reading
    bench.hypotheses(hyps[1], hyps[0])
    bench.cycle(start=1)
    bench.hypotheses(hyps[0], hyps[1])
    bench.idle(40 + GAP - 3)
    bench.cycle(start=1)
    bench.idle(40 + COUNT_LATENCY - 44 + 8)
    bench.cycle(decide=1, stop=1)
    bench.idle(60)

    # inlier streams of frame A
    for hyp in (hyps[0], hyps[1], unit_hypothesis(rng)):
        bench.cycle(kind=KIND_HYP0, data=hyp.pack())
        bench.cycle(collect=1)
        bench.idle(37 + STREAM_LATENCY + 4)

    # frame B: fewer words, slots 10 to 12 keep stale words of frame A
    axis_b = level_axis(rng)
    hyps_b = [unit_hypothesis(rng), unit_hypothesis(rng)]
    words_b = scene(rng, hyps_b, axis_b, 10)
    stale = list(words_b)
    for slot in range(10, 13):
        match = scene_match(rng, hyps_b[0], axis_b, 0)
        stale.append(corrupt(match.pack(), rng) if slot == 11 else match.pack())
    bench.frame(axis_b, 400)
    bench.matches(stale)
    bench.frame(axis_b, 400)
    bench.matches(words_b)
    bench.count(10, 13)
    bench.idle(2)
    batches(bench, 13, [(hyps_b[0], hyps_b[1]), (hyps_b[1], hyps_b[0]),
                        (hyps_b[0], hyps_b[0])])
    bench.cycle(kind=KIND_HYP0, data=hyps_b[0].pack())
    bench.cycle(collect=1)
    bench.idle(10 + STREAM_LATENCY + 4)

    # a stop two cycles before cnt_valid discards the counts, one cycle before is too late
    for early in (1, 2):
        bench.hypotheses(hyps_b[0], hyps_b[1])
        bench.cycle(start=1)
        bench.idle(13 + COUNT_LATENCY - early - 1)
        bench.cycle(decide=1, stop=1)
        bench.idle(30)

    # short batches: several in the lanes at once
    for own_count, length in ((1, 1), (0, 1), (2, 2), (3, 3), (2, 3)):
        bench.count(own_count, length)
        bench.idle(1)
        # every other batch scores the pose with no inliers, so mixed counts show
        pairs = [(hyps_b[0], ZERO_POSE) if k % 2 else (ZERO_POSE, hyps_b[1]) for k in range(6)]
        batches(bench, length, pairs)
    bench.count(0, 1)
    bench.idle(1)
    bench.cycle(collect=1)
    bench.idle(STREAM_LATENCY + 6)

    # reset in mid-batch, then a new frame
    bench.count(10, 13)
    bench.idle(1)
    bench.hypotheses(hyps_b[0], hyps_b[1])
    bench.cycle(start=1)
    bench.idle(9)
    for _ in range(16):
        bench.cycle(rst_n=0)
    bench.idle(4)
    bench.frame(axis_b, 400)
    bench.matches(words_b)
    bench.count(10, 13)
    bench.idle(2)
    batches(bench, 13, [(hyps_b[1], hyps_b[0])])

    # full partition: 512 slots, two extra beats that must be ignored
    axis_c = level_axis(rng)
    hyps_c = [unit_hypothesis(rng), unit_hypothesis(rng)]
    words_c = [scene_match(rng, hyps_c[0], axis_c, 0.3).pack() for _ in range(512)]
    words_c[7] = random_match(rng).pack()
    extra = [random_match(rng).pack() for _ in range(2)]
    bench.frame(axis_c, 4095)
    bench.matches(words_c + extra)
    bench.count(512, 512)
    bench.idle(2)
    batches(bench, 512, [(hyps_c[0], hyps_c[1]), (hyps_c[1], hyps_c[0])])
    bench.cycle(kind=KIND_HYP0, data=hyps_c[0].pack())
    bench.cycle(collect=1)
    bench.idle(512 + STREAM_LATENCY + 4)

    bench.write(folder)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/unit/sawyer_score")
