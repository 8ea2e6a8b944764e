import dataclasses
import math
import unittest
from unittest import mock

import numpy as np

from model import frame as frame_model
from model import lane
from model.make_cases import behind_camera, depth_edge_matches, verdict_at_depth
from model.frame import Registers, run_frame, run_stream
from model.records import (
    Header, Hypothesis, Match, PoseRecord, ZERO_POSE, parity_ok,
    STATUS_NO_HYPOTHESIS, STATUS_NOT_MET, STATUS_TOO_FEW,
)
from model.scene import make_scene


def mean_displacement(hypothesis, scene):
    """Mean distance in metres between the inlier points moved by the pose and by the truth."""
    def place(yaw, translation, point):
        c, s = math.cos(yaw), math.sin(yaw)
        rotated = np.array([c * point[0] - s * point[1], s * point[0] + c * point[1], point[2]])
        return rotated + translation

    yaw = math.atan2(hypothesis.s, hypothesis.c)
    translation = np.array([hypothesis.tx, hypothesis.ty, hypothesis.tz]) / 4000
    total = 0.0
    points = [m for m, good in zip(scene.matches, scene.inlier) if good]
    for m in points:
        point = np.array([m.x, m.y, m.z]) / 1000
        total += np.linalg.norm(place(yaw, translation, point)
                                - place(scene.yaw, scene.translation, point))
    return total / len(points)


def screened_scene(seed, count, unique_every):
    """Most matches share one pixel, so most pairs are screened out."""
    scene = make_scene(seed, count, 1.0)
    matches = [m if rank % unique_every == 0 else dataclasses.replace(m, u=320, v=240)
               for rank, m in enumerate(scene.matches)]
    return dataclasses.replace(scene, matches=matches)


class RecordTest(unittest.TestCase):
    def test_round_trip(self):
        record = PoseRecord(Hypothesis(-65536, 65535, -(1 << 19), (1 << 19) - 1, -3), 2048, 1,
                            refined=True, truncated=False, parity=True, header=False,
                            overflow=True, cut=True, frame=4095)
        self.assertEqual(PoseRecord.unpack(record.pack()), record)
        match = Match(-(1 << 17), (1 << 17) - 1, -1, -4096, 4095, 2048, 2047, 0, 1234)
        word = match.pack()
        self.assertTrue(parity_ok(word))
        self.assertEqual(Match.unpack(word), match)
        header = Header(-16384, 16383, 5, 77)
        self.assertEqual(Header.unpack(header.pack()), header)


class FrameTest(unittest.TestCase):
    def test_too_few(self):
        scene = make_scene(1, 1, 1.0, frame=9)
        record, info = run_frame(scene.beats(), Registers())
        self.assertEqual(record.status, STATUS_TOO_FEW)
        self.assertEqual((record.pose, record.count, record.frame), (ZERO_POSE, 0, 9))
        self.assertEqual(info["hyps_scored"], 0)

    def test_header_parity(self):
        scene = make_scene(2, 30, 1.0, frame=12)
        beats = scene.beats()
        beats[0] = (1, 0, beats[0][2] ^ (1 << 3))
        record, info = run_frame(beats, Registers())
        self.assertEqual(record.status, STATUS_NO_HYPOTHESIS)
        self.assertTrue(record.header and record.parity)
        self.assertEqual((record.pose, record.count), (ZERO_POSE, 0))
        self.assertEqual(info["hyps_scored"], 0)

    def test_cut_frame(self):
        cut_scene = make_scene(3, 40, 0.8, frame=1)
        next_scene = make_scene(4, 40, 0.8, frame=2)
        beats = cut_scene.beats(cut=True) + next_scene.beats()
        registers = [Registers(seed=11), Registers(seed=12)]
        (cut_record, _), (next_record, _) = run_stream(beats, registers)
        self.assertTrue(cut_record.cut)
        self.assertFalse(next_record.cut)
        self.assertEqual(cut_record.frame, 1)
        self.assertEqual(next_record.frame, 2)
        whole, _ = run_frame(cut_scene.beats(), registers[0])
        self.assertEqual(cut_record, dataclasses.replace(whole, cut=True))
        self.assertEqual(next_record, run_frame(next_scene.beats(), registers[1])[0])

    def test_refined_tie(self):
        refined_error = []
        unrefined_error = []
        for seed in range(12):
            scene = make_scene(500 + seed, 60, 1.0, noise=0.3)
            registers = Registers(seed=seed + 1, threshold=1024)
            record, info = run_frame(scene.beats(), registers)
            if info["rescore_count"] != info["best_count"]:
                continue
            unrefined, _ = run_frame(scene.beats(), dataclasses.replace(registers, refit_iters=0))
            self.assertTrue(record.refined)
            self.assertFalse(unrefined.refined)
            self.assertEqual(record.count, unrefined.count)
            self.assertNotEqual(record.pose, unrefined.pose)
            refined_error.append(mean_displacement(record.pose, scene))
            unrefined_error.append(mean_displacement(unrefined.pose, scene))
        self.assertGreaterEqual(len(refined_error), 5)
        self.assertLess(np.mean(refined_error), np.mean(unrefined_error))

    def test_rejection_limit_keeps_best(self):
        for seed in range(400):
            scene = screened_scene(600, 40, 13)
            registers = Registers(seed=seed + 1, batch_limit=3, refit_iters=0)
            record, info = run_frame(scene.beats(), registers)
            if info["reason"] == "rejections" and info["best_batch"] < info["batches"]:
                break
        else:
            self.fail("no frame that ends on the rejection limit after a better batch")
        scored = info["scored"]
        best_count = max(count for _, count in scored)
        best = next(hypothesis for hypothesis, count in scored if count == best_count)
        self.assertEqual(record.status, STATUS_NOT_MET)
        self.assertEqual((record.pose, record.count), (best, best_count))
        self.assertLess(scored[-1][1], best_count)

    def test_samples_count_pairs(self):
        pose = Hypothesis(65536, 0, 0, 0, 4000)
        yields = iter([1, 2, 1, 2] * 10)
        samples = []

        def fake_solve(first, second, axis):
            return [pose] * next(yields)

        def fake_threshold(confidence, n_matches, count):
            samples.append(count)
            return 4095

        scene = make_scene(7, 30, 1.0)
        with mock.patch.object(frame_model.solver, "solve", fake_solve), \
                mock.patch.object(frame_model.tally, "stop_threshold", fake_threshold):
            _, info = run_frame(scene.beats(), Registers(batch_limit=3, pair_distance=0))
        self.assertEqual(samples, [1, 3, 4])
        self.assertEqual(info["hyps_scored"], 6)


class CounterTest(unittest.TestCase):
    def run_with_yields(self, yields, **settings):
        pose = Hypothesis(65536, 0, 0, 0, 4000)
        results = iter(yields)

        def fake_solve(first, second, axis):
            return [pose] * next(results, 0)

        scene = make_scene(8, 30, 1.0)
        with mock.patch.object(frame_model.solver, "solve", fake_solve):
            return run_frame(scene.beats(), Registers(pair_distance=0, **settings))[1]

    def test_rejections_after_the_first_hypothesis_do_not_count(self):
        info = self.run_with_yields([0, 0, 0, 1, 0, 2, 0, 0, 1] + [0] * 40, batch_limit=4,
                                    confidence=0xFFFF)
        self.assertEqual(info["pairs_rejected"], 3)
        self.assertGreater(info["rejected"], info["pairs_rejected"])

    def test_draw_without_hypothesis_counts_to_the_run_limit(self):
        info = self.run_with_yields([], batch_limit=5)
        self.assertEqual(info["reason"], "rejections")
        self.assertEqual((info["pairs_rejected"], info["pairs"]), (20, 20))

    def test_frames_without_search_reject_nothing(self):
        scene = make_scene(9, 1, 1.0)
        _, info = run_frame(scene.beats(), Registers())
        self.assertEqual((info["pairs_rejected"], info["parity_errors"]), (0, 0))

        scene = make_scene(10, 40, 0.0)
        beats = scene.beats()
        beats[0] = (1, 0, beats[0][2] ^ (1 << 5))
        _, info = run_frame(beats, Registers(batch_limit=2))
        self.assertEqual((info["pairs_rejected"], info["parity_errors"]), (0, 1))

    def test_parity_errors_of_a_bad_header_frame(self):
        scene = make_scene(11, 20, 1.0)
        beats = scene.beats()
        for k in (0, 4, 9, len(beats) - 1):
            first, last, word = beats[k]
            beats[k] = (first, last, word ^ (1 << (k + 1)))
        record, info = run_frame(beats, Registers())
        self.assertTrue(record.header and record.parity)
        self.assertEqual(info["parity_errors"], 4)

        beats[0] = scene.beats()[0]
        record, info = run_frame(beats, Registers())
        self.assertFalse(record.header)
        self.assertEqual((info["parity_errors"], info["matches"]), (3, 17))

    def test_pairs_rejected_follows_the_draw(self):
        scene = screened_scene(600, 40, 13)
        for seed in range(1, 400):
            registers = Registers(seed=0xC0DE0000 + seed, batch_limit=3, refit_iters=0)
            _, info = run_frame(scene.beats(), registers)
            if info["pairs_rejected"] > 0 and info["rejected"] > info["pairs_rejected"]:
                break
        else:
            self.fail("no draw with rejections on both sides of the first hypothesis")
        for limit in (1, 2, 8):
            _, other = run_frame(scene.beats(), dataclasses.replace(registers, batch_limit=limit))
            if other["hyps_scored"]:
                self.assertEqual(other["pairs_rejected"], info["pairs_rejected"])
            else:
                self.assertEqual(other["pairs_rejected"], 4 * limit)


class CornersTest(unittest.TestCase):
    def test_behind_camera_rejected_by_depth_sign(self):
        ranks = range(256, 264)
        scene = behind_camera(make_scene(41, 300, 0.8), ranks, [0.5 * (k + 1) for k in range(8)])
        registers = Registers(seed=3)
        record, _ = run_frame(scene.beats(), registers)
        behind = [scene.matches[rank] for rank in ranks]
        for match in behind:
            d, error, _ = lane.reprojection(record.pose, scene.header.axis, registers.tau, match)
            unsigned_bound = min((registers.tau * (d % (1 << 24))) >> 16, lane.SATURATION) ** 2
            self.assertLess(d, 0)
            self.assertLessEqual(error, unsigned_bound)
            self.assertFalse(lane.is_inlier(record.pose, scene.header.axis, registers.tau, match))
        words = [match.pack() for match in behind]
        inliers = lane.collect(record.pose, scene.header.axis, registers.tau, words, len(words))
        self.assertEqual(inliers, [])


class BoundaryTest(unittest.TestCase):
    def test_verdict_at_depth_is_the_lane_test(self):
        scene = make_scene(43, 200, 0.6)
        axis = scene.header.axis
        verdicts = [verdict_at_depth(scene.pose, axis, 200, match) for match in scene.matches]
        self.assertEqual(verdicts,
                         [lane.is_inlier(scene.pose, axis, 200, match) for match in scene.matches])
        self.assertIn(True, verdicts)
        self.assertIn(False, verdicts)

    def test_depth_edge_matches(self):
        scene = make_scene(44, 256, 0.7)
        axis = scene.header.axis
        tau = Registers().tau
        edges = depth_edge_matches(scene, scene.pose, tau, 16, 1, 256)
        self.assertEqual([match.index for match in edges], list(range(256, 272)))
        for match in edges:
            self.assertTrue(lane.is_inlier(scene.pose, axis, tau, match))
            self.assertFalse(verdict_at_depth(scene.pose, axis, tau, match, -1))
            self.assertFalse(verdict_at_depth(scene.pose, axis, tau, match, 1))
        words = [match.pack() for match in scene.matches]
        edge_words = [match.pack() for match in edges]
        before = lane.batch_counts([scene.pose], axis, tau, words, len(words))[0]
        after = lane.batch_counts([scene.pose], axis, tau, words + edge_words,
                                  len(words) + len(edge_words))[0]
        self.assertEqual(after, before + 16)


if __name__ == "__main__":
    unittest.main()
