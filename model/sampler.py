"""Pair sampler: xorshift32 PRNG, pair draw and image-distance screen."""

from model.records import Match

MASK32 = 0xFFFFFFFF
SEED_ZERO_STATE = 0x9E3779B9
SAMPLE_WORDS = 256


def initial_state(seed):
    seed &= MASK32
    return SEED_ZERO_STATE if seed == 0 else seed


def step(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def draw_pair(x, n_matches):
    """Two PRNG steps; returns the new state and the two record indices."""
    if n_matches < 2:
        raise ValueError("a pair needs at least two matches")
    m = min(n_matches, SAMPLE_WORDS)
    x = step(x)
    i = (x * m) >> 32
    x = step(x)
    j0 = (x * (m - 1)) >> 32
    j = j0 + (1 if j0 >= i else 0)
    return x, i, j


def screened(first, second, pair_distance):
    du = first.u - second.u
    dv = first.v - second.v
    return du * du + dv * dv < pair_distance * pair_distance


class Sampler:
    """Sample memory plus PRNG, drawing pairs of records in order."""

    def __init__(self):
        self.memory = [0] * SAMPLE_WORDS
        self.state = SEED_ZERO_STATE
        self.indices = None

    def write(self, address, word):
        self.memory[address % SAMPLE_WORDS] = word

    def start(self, seed):
        self.state = initial_state(seed)

    def draw(self, n_matches, pair_distance):
        """Returns (first word, second word, screened) of the next pair taken.

        The state advances only for pairs that are taken, because the hardware
        draws a dropped pair again, so the pairs follow the seed alone.
        """
        self.state, i, j = draw_pair(self.state, n_matches)
        self.indices = (i, j)
        first = self.memory[i]
        second = self.memory[j]
        flag = screened(Match.unpack(first), Match.unpack(second), pair_distance)
        return first, second, flag


def _self_check():
    failures = 0

    # published xorshift32 sequence from state 1
    x = 1
    expected = [270369, 67634689, 2647435461, 307599695, 2398689233]
    for value in expected:
        x = step(x)
        if x != value:
            print(f"step: got {x}, expected {value}")
            failures += 1

    if initial_state(0) != SEED_ZERO_STATE or initial_state(5) != 5:
        print("initial_state: zero seed not replaced")
        failures += 1

    for n in (2, 3, 7, 255, 256, 257, 2048):
        m = min(n, SAMPLE_WORDS)
        x = initial_state(n * 977)
        seen = set()
        for _ in range(4000):
            x, i, j = draw_pair(x, n)
            if not (0 <= i < m and 0 <= j < m and i != j):
                print(f"draw_pair: bad pair ({i}, {j}) at N = {n}")
                failures += 1
                break
            seen.add((i, j))
        if m <= 7 and len(seen) != m * (m - 1):
            print(f"draw_pair: {len(seen)} of {m * (m - 1)} ordered pairs at N = {n}")
            failures += 1

    near = Match(0, 0, 0, 0, 0, 0, 100, 100, 0)
    far = Match(0, 0, 0, 0, 0, 0, 103, 100, 1)
    corner = Match(0, 0, 0, 0, 0, 0, 2047, 2047, 2)
    origin = Match(0, 0, 0, 0, 0, 0, 0, 0, 3)
    cases = [
        (near, far, 4, True),
        (near, far, 3, False),
        (near, near, 0, False),
        (near, near, 1, True),
        (corner, origin, 255, False),
    ]
    for first, second, distance, result in cases:
        if screened(first, second, distance) != result:
            print(f"screened: {first.u},{first.v} / {second.u},{second.v} at {distance}")
            failures += 1

    if failures:
        raise SystemExit(f"sampler model: {failures} failures")
    print("sampler model: all checks passed")


if __name__ == "__main__":
    _self_check()
