"""Synthetic scenes: map points, a gravity-levelled camera and its matches."""

import math
from dataclasses import dataclass, field as dataclass_field

import numpy as np

from model.records import Header, Hypothesis, Match

FOCAL = 320.0
WIDTH = 640
HEIGHT = 480
CENTRE_U = WIDTH / 2
CENTRE_V = HEIGHT / 2

AXIS_ONE = 1 << 14
BEARING_ONE = 1 << 11
BEARING_LIMIT = (1 << 12) - 1
POINT_LIMIT = (1 << 17) - 1
PIXEL_LIMIT = (1 << 11) - 1
TOP_RANKS = 256


@dataclass
class Scene:
    header: Header
    matches: list
    inlier: list
    yaw: float
    translation: np.ndarray
    axis: np.ndarray
    extra: dict = dataclass_field(default_factory=dict)

    @property
    def pose(self):
        """True pose in the record's fixed-point format."""
        tx, ty, tz = (int(round(value * 4000)) for value in self.translation)
        return Hypothesis(int(round(math.cos(self.yaw) * 65536)),
                          int(round(math.sin(self.yaw) * 65536)), tx, ty, tz)

    def beats(self, cut=False, header_word=None):
        """(first, last, data) beats of the frame; a cut frame has no match_last."""
        words = [m.pack() if isinstance(m, Match) else m for m in self.matches]
        head = self.header.pack() if header_word is None else header_word
        result = [(1, int(not words and not cut), head)]
        for k, word in enumerate(words):
            result.append((0, int(k == len(words) - 1 and not cut), word))
        return result


def pose_error(hypothesis, scene):
    """Yaw error in radians and translation error in metres against the truth."""
    yaw = math.atan2(hypothesis.s, hypothesis.c)
    yaw_error = abs((yaw - scene.yaw + math.pi) % (2 * math.pi) - math.pi)
    translation = np.array([hypothesis.tx, hypothesis.ty, hypothesis.tz]) / 4000
    return yaw_error, float(np.linalg.norm(translation - scene.translation))


def camera_axes(axis, roll):
    """Image right, image down and optical axis in the gravity frame."""
    forward = axis / np.linalg.norm(axis)
    right = np.cross(forward, [0.0, 0.0, 1.0])
    right /= np.linalg.norm(right)
    down = np.cross(forward, right)
    c, s = math.cos(roll), math.sin(roll)
    return c * right + s * down, -s * right + c * down, forward


def quantize_bearing(direction, axis_quantized):
    scaled = direction / float(axis_quantized @ direction)
    raw = np.rint(scaled * BEARING_ONE).astype(int)
    return np.clip(raw, -BEARING_LIMIT - 1, BEARING_LIMIT)


def make_scene(seed, count, inlier_ratio=1.0, top_ratio=None, noise=0.3,
               frame=0, near=0.5, far=100.0, offset=3.0, pitch=0.35, roll=0.35):
    """A frame of `count` matches, best-ranked first, deterministic from `seed`.

    inlier_ratio applies to ranks from 256 on and top_ratio (default the same)
    to the first 256.  noise is the pixel noise sigma of the inliers.
    """
    rng = np.random.default_rng(seed)
    if top_ratio is None:
        top_ratio = inlier_ratio

    # camera
    yaw = rng.uniform(-math.pi, math.pi)
    centre = np.array([rng.uniform(-offset, offset), rng.uniform(-offset, offset),
                       rng.uniform(-offset / 3, offset / 3)])
    c, s = math.cos(yaw), math.sin(yaw)
    rotation = np.array([[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]])
    translation = -rotation @ centre
    heading = rng.uniform(-math.pi, math.pi)
    elevation = rng.uniform(-pitch, pitch)
    axis_float = np.array([math.cos(elevation) * math.cos(heading),
                           math.cos(elevation) * math.sin(heading), math.sin(elevation)])
    axis_fixed = [int(v) for v in np.rint(axis_float * AXIS_ONE)]
    axis = np.array(axis_fixed, float) / AXIS_ONE
    right, down, forward = camera_axes(axis, rng.uniform(-roll, roll))

    # inlier positions by rank
    top = min(count, TOP_RANKS)
    inlier = np.zeros(count, bool)
    top_inliers = int(round(top_ratio * top))
    rest_inliers = int(round(inlier_ratio * (count - top)))
    inlier[rng.permutation(top)[:top_inliers]] = True
    inlier[top + rng.permutation(count - top)[:rest_inliers]] = True

    matches = []
    for rank in range(count):
        # map point along a random ray in the view
        pixel = np.array([rng.uniform(0, WIDTH), rng.uniform(0, HEIGHT)])
        distance = math.exp(rng.uniform(math.log(near), math.log(far)))
        ray = (((pixel[0] - CENTRE_U) / FOCAL) * right + ((pixel[1] - CENTRE_V) / FOCAL) * down
               + forward)
        camera_point = distance * ray / np.linalg.norm(ray)
        world = np.rint(rotation.T @ (camera_point - translation) * 1000).astype(int)
        world = np.clip(world, -POINT_LIMIT - 1, POINT_LIMIT)

        # observation of the rounded point, or a random one for an outlier
        if inlier[rank]:
            point = rotation @ (world / 1000.0) + translation
            depth = point @ forward
            observed = np.array([FOCAL * (point @ right) / depth + CENTRE_U,
                                 FOCAL * (point @ down) / depth + CENTRE_V])
            observed += rng.normal(0.0, noise, 2)
        else:
            observed = np.array([rng.uniform(0, WIDTH), rng.uniform(0, HEIGHT)])
        direction = (((observed[0] - CENTRE_U) / FOCAL) * right
                     + ((observed[1] - CENTRE_V) / FOCAL) * down + forward)
        bearing = quantize_bearing(direction, axis)
        u, v = (int(min(max(round(value), 0), PIXEL_LIMIT)) for value in observed)
        matches.append(Match(int(world[0]), int(world[1]), int(world[2]),
                             int(bearing[0]), int(bearing[1]), int(bearing[2]),
                             u, v, rank % 2048))

    header = Header(axis_fixed[0], axis_fixed[1], axis_fixed[2], frame & 0xFFF)
    return Scene(header, matches, list(inlier), yaw, translation, axis)
