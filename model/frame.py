"""Frame-level reference model: one pose record for every frame of matches."""

from collections import deque
from dataclasses import dataclass

from model import lane, refit, sampler, solver, tally
from model.records import (
    Header, Match, PoseRecord, ZERO_POSE, parity_ok,
    STATUS_FOUND, STATUS_NOT_MET, STATUS_NO_HYPOTHESIS, STATUS_TOO_FEW,
)

MAX_MATCHES = 2048
PARTITIONS = 4
REFIT_WORDS = 512


@dataclass(frozen=True)
class Registers:
    threshold: int = 0x000000C8
    confidence: int = 0x000049AF
    seed: int = 0
    batch_limit: int = 0x00000040
    refit_iters: int = 3
    pair_distance: int = 4

    def words(self):
        """Register values in address order, THRESHOLD to PAIR_DISTANCE."""
        return [self.threshold, self.confidence, self.seed, self.batch_limit,
                self.refit_iters, self.pair_distance]

    @property
    def tau(self):
        return self.threshold & 0xFFF

    @property
    def limit(self):
        return (self.batch_limit & 0xFFFF) or 1


def as_registers(registers):
    if isinstance(registers, Registers):
        return registers
    if isinstance(registers, dict):
        return Registers(**registers)
    return Registers(*registers)


def hypothesis_stream(sample, n_matches, axis, registers, info):
    """Solver results in pair order as (hypothesis, last of pair).

    The stream ends when the sampler stops on a run of rejected pairs.  The
    rejected pairs ahead of the first hypothesis are counted in
    info["pairs_rejected"], which is complete once that hypothesis is taken.
    """
    x = sampler.initial_state(registers.seed)
    run_limit = 4 * registers.limit
    run = 0
    pairs = 0
    found = False
    while True:
        x, i, j = sampler.draw_pair(x, n_matches)
        pairs += 1
        info["pairs"] = pairs
        first, second = sample[i], sample[j]
        results = []
        if not sampler.screened(first, second, registers.pair_distance & 0xFF):
            results = solver.solve(first, second, axis)
        if not results:
            run += 1
            info["rejected"] += 1
            if not found:
                info["pairs_rejected"] += 1
            if run >= run_limit:
                return
            continue
        run = 0
        found = True
        for k, hypothesis in enumerate(results):
            yield hypothesis, k == len(results) - 1


def score(hypotheses, axis, tau, partitions):
    counts = [0] * len(hypotheses)
    for words in partitions:
        lane_counts = lane.batch_counts(hypotheses, axis, tau, words, len(words))
        for k in range(len(hypotheses)):
            counts[k] += lane_counts[k]
    return counts


def search(matches, axis, registers, partitions, info):
    """Batches of the tally; returns (best, best count, status)."""
    tau = registers.tau
    confidence = registers.confidence & 0xFFFF
    n_matches = len(matches)
    sample = [Match.unpack(word) for word in matches[:sampler.SAMPLE_WORDS]]
    stream = hypothesis_stream(sample, n_matches, axis, registers, info)
    queue = deque()
    stopped = False

    def fill(depth):
        nonlocal stopped
        while len(queue) < depth and not stopped:
            entry = next(stream, None)
            if entry is None:
                stopped = True
            else:
                queue.append(entry)

    best = None
    best_count = 0
    samples = 0
    batch = 0
    while True:
        fill(2)
        if not queue:
            info["reason"] = "rejections"
            break
        entries = [queue.popleft()]
        if queue:
            entries.append(queue.popleft())
        counts = score([entry[0] for entry in entries], axis, tau, partitions)

        # tally
        batch += 1
        info["hyps_scored"] += len(entries)
        info["scored"] += [(entry[0], count) for entry, count in zip(entries, counts)]
        samples += sum(1 for entry in entries if entry[1])
        lane_pick = 1 if len(entries) == 2 and counts[1] > counts[0] else 0
        if batch == 1 or counts[lane_pick] > best_count:
            best = entries[lane_pick][0]
            best_count = counts[lane_pick]
            info["best_batch"] = batch
        threshold = tally.stop_threshold(confidence, n_matches, samples)
        info["batches"] = batch
        info["samples"] = samples
        info["threshold"] = threshold
        if best_count >= threshold:
            info["reason"] = "confidence"
            break
        if batch == registers.limit:
            info["reason"] = "batch limit"
            break
        fill(1)
        if not queue:
            info["reason"] = "rejections"
            break

    if best is None:
        return None, 0, STATUS_NO_HYPOTHESIS
    status = STATUS_FOUND if info["reason"] == "confidence" else STATUS_NOT_MET
    return best, best_count, status


def run_frame(beats, registers):
    """Pose record and run details of one frame.

    beats are (first, last, data) from the header on.  A frame that the next
    header cut short ends without match_last.
    """
    registers = as_registers(registers)
    header_word = beats[0][2]
    header = Header.unpack(header_word)
    cut = not beats[-1][1]
    info = {"matches": 0, "hyps_scored": 0, "batches": 0, "samples": 0, "threshold": None,
            "reason": None, "best_batch": 0, "pairs": 0, "rejected": 0, "inliers": 0,
            "buffered": 0, "refit": False, "best_count": 0, "rescore_count": None,
            "scored": [], "pairs_rejected": 0, "parity_errors": 0}

    # load
    header_good = parity_ok(header_word)
    parity = not header_good
    info["parity_errors"] = int(not header_good)
    overflow = False
    matches = []
    for _, _, word in beats[1:]:
        if not parity_ok(word):
            parity = True
            info["parity_errors"] += 1
        elif not header_good:
            continue
        elif len(matches) == MAX_MATCHES:
            overflow = True
        else:
            matches.append(word)
    info["matches"] = len(matches)

    def record(pose, count, status, **flags):
        return PoseRecord(pose, count, status, parity=parity, header=not header_good,
                          overflow=overflow, cut=cut, frame=header.frame, **flags)

    if not header_good:
        info["reason"] = "header parity"
        return record(ZERO_POSE, 0, STATUS_NO_HYPOTHESIS), info
    if len(matches) < 2:
        info["reason"] = "too few"
        return record(ZERO_POSE, 0, STATUS_TOO_FEW), info

    # search
    axis = header.axis
    tau = registers.tau
    partitions = [matches[p::PARTITIONS] for p in range(PARTITIONS)]
    best, best_count, status = search(matches, axis, registers, partitions, info)
    info["best_count"] = best_count
    if best is None:
        return record(ZERO_POSE, 0, status), info

    # collect
    inliers = []
    for words in partitions:
        inliers += lane.collect(best, axis, tau, words, len(words))
    buffered = inliers[:REFIT_WORDS]
    truncated = len(inliers) > REFIT_WORDS
    info["inliers"] = len(inliers)
    info["buffered"] = len(buffered)

    # refit and rescore
    iterations = registers.refit_iters & 7
    pose = best
    count = best_count
    refined = False
    if iterations and len(buffered) >= 2:
        ran, refit_pose = refit.refit(best, axis, [Match.unpack(word) for word in buffered],
                                      iterations)
        info["refit"] = bool(ran)
        if ran:
            rescore_count = score([refit_pose], axis, tau, partitions)[0]
            info["rescore_count"] = rescore_count
            if rescore_count >= best_count:
                pose = refit_pose
                count = rescore_count
                refined = True

    return record(pose, count, status, refined=refined, truncated=truncated), info


def split_stream(beats):
    """Frames of a beat stream as beat lists; a cut frame lacks match_last."""
    frames = []
    current = None
    for beat in beats:
        first, last, _ = beat
        if first:
            if current is not None:
                frames.append(current)
            current = [beat]
        elif current is not None:
            current.append(beat)
        else:
            continue
        if last:
            frames.append(current)
            current = None
    return frames


def run_stream(beats, frames_of_registers):
    """(record, info) for every frame that ends in the stream, in order.

    Beats outside a frame are dropped, and a header that arrives while a frame
    is open ends that frame.  A frame still open at the end gives no record.
    """
    frames = split_stream(beats)
    return [run_frame(frame, registers)
            for frame, registers in zip(frames, frames_of_registers)]
