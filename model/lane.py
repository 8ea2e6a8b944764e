"""Scoring arithmetic of one lane, bit-exact with the partition RTL."""

from model.records import Hypothesis, Match, parity_ok

SATURATION = 32767


def camera_point(hyp, match):
    px = ((hyp.c * match.x - hyp.s * match.y) >> 14) + hyp.tx
    py = ((hyp.s * match.x + hyp.c * match.y) >> 14) + hyp.ty
    pz = 4 * match.z + hyp.tz
    return px, py, pz


def depth(axis, point):
    ax, ay, az = axis
    px, py, pz = point
    return (ax * px + ay * py + az * pz) >> 14


def reprojection(hyp, axis, tau, match):
    """Return (d, squared error, squared bound) as the lane compares them."""
    point = camera_point(hyp, match)
    d = depth(axis, point)
    bearing = (match.bx, match.by, match.bz)
    error = 0
    for p, b in zip(point, bearing):
        e = p - ((d * b) >> 11)
        m = min(abs(e), SATURATION)
        error += m * m
    q = min((tau * d) >> 16, SATURATION)
    return d, error, q * q


def is_inlier(hyp, axis, tau, match):
    d, error, bound = reprojection(hyp, axis, tau, match)
    return d > 0 and error <= bound


def scored(words, own_count):
    """Slots that a batch scores: below the own count, with good parity."""
    for slot, word in enumerate(words):
        if slot >= own_count:
            break
        if parity_ok(word):
            yield slot, word


def memory_error(words, own_count):
    return any(not parity_ok(word) for word in words[:own_count])


def batch_counts(hyps, axis, tau, words, own_count):
    counts = [0] * len(hyps)
    for _, word in scored(words, own_count):
        match = Match.unpack(word)
        for lane, hyp in enumerate(hyps):
            if is_inlier(hyp, axis, tau, match):
                counts[lane] += 1
    return counts


def collect(hyp, axis, tau, words, own_count):
    return [word for _, word in scored(words, own_count)
            if is_inlier(hyp, axis, tau, Match.unpack(word))]


def _self_check():
    axis = (16384, 0, 0)
    identity = Hypothesis(c=65536, s=0, tx=0, ty=0, tz=0)
    tau = 4095

    # on the axis at 0.5 m, so d = 2048 and q = tau / 32
    ahead = Match(x=512, y=0, z=0, bx=2048, by=0, bz=0, u=0, v=0, index=0)
    assert reprojection(identity, axis, tau, ahead) == (2048, 0, 127 * 127)
    assert is_inlier(identity, axis, tau, ahead)

    # error of exactly q on the boundary, one more outside
    edge = Match(x=512, y=0, z=0, bx=2048 - 127, by=0, bz=0, u=0, v=0, index=0)
    outside = Match(x=512, y=0, z=0, bx=2048 - 128, by=0, bz=0, u=0, v=0, index=0)
    assert is_inlier(identity, axis, tau, edge)
    assert not is_inlier(identity, axis, tau, outside)

    # behind the camera, and at zero depth with zero error
    behind = Match(x=-512, y=0, z=0, bx=2048, by=0, bz=0, u=0, v=0, index=0)
    assert not is_inlier(identity, axis, tau, behind)
    at_origin = Match(x=0, y=0, z=0, bx=0, by=0, bz=0, u=0, v=0, index=0)
    assert reprojection(identity, axis, tau, at_origin) == (0, 0, 0)
    assert not is_inlier(identity, axis, tau, at_origin)

    # rounding toward minus infinity
    turned = Hypothesis(c=0, s=-1, tx=0, ty=0, tz=0)
    assert camera_point(turned, Match(1, 0, 0, 0, 0, 0, 0, 0, 0)) == (0, -1, 0)

    # far point: q and the error both saturate
    shifted = Hypothesis(c=65536, s=0, tx=524287, ty=0, tz=0)
    far = Match(x=131071, y=0, z=0, bx=0, by=0, bz=0, u=0, v=0, index=0)
    d, error, bound = reprojection(shifted, axis, tau, far)
    assert d == 1048571 and error == SATURATION ** 2 and bound == SATURATION ** 2

    # parity and masking
    bad = ahead.pack() ^ 1
    words = [ahead.pack(), bad, outside.pack(), edge.pack()]
    assert batch_counts([identity, turned], axis, tau, words, 4) == [2, 0]
    assert batch_counts([identity], axis, tau, words, 3) == [1]
    assert collect(identity, axis, tau, words, 4) == [words[0], words[3]]
    assert memory_error(words, 2) and not memory_error(words, 1)


if __name__ == "__main__":
    _self_check()
    print("lane model self-check passed")
