"""Stop threshold T(s) of the tally."""

import decimal
import math

THRESHOLD_NEVER = 4095
FRACTION = 32
SCALE_FRACTION = 16
LOG_STEPS = 32
RANGE_STEPS = 5

# from step 16 on the table entries are powers of two, so the steps read the bits of the
# residual and are taken four at a time, each from the power before its group
SERIAL_STEPS = 15
GROUP_STEPS = 4

LN2 = math.floor(math.log(2) * 2**FRACTION)


def _log_entry(i):
    with decimal.localcontext() as context:
        context.prec = 60
        exact = (1 + decimal.Decimal(2) ** -i).ln() * 2**FRACTION
        return int(exact.to_integral_value(rounding=decimal.ROUND_CEILING))


LOG_TABLE = [_log_entry(i) for i in range(1, LOG_STEPS + 1)]


def isqrt_ceil(value):
    root = math.isqrt(value)
    return root + (root * root != value)


def stop_threshold(confidence, n_matches, samples, trace=None):
    """T(s) for K = confidence * 2^-12, N = n_matches and s = samples."""
    confidence &= 0xFFFF
    n_matches &= 0xFFF
    samples &= 0x1FFFF

    # q = K / s with 32 fraction bits, rounded up
    quotient = ((confidence << 20) + samples - 1) // samples if samples else 0

    # N^2 e^-q with 16 fraction bits, from q = k ln2 + r and e^-r = e^(ln2 - r) / 2
    square = n_matches * n_matches
    power = square << (SCALE_FRACTION - 1)
    remainder = quotient
    for j in reversed(range(RANGE_STEPS)):
        if remainder >= LN2 << j:
            remainder -= LN2 << j
            power >>= 1 << j
    exponent = LN2 - remainder
    for i in range(1, SERIAL_STEPS + 1):
        if exponent >= LOG_TABLE[i - 1]:
            exponent -= LOG_TABLE[i - 1]
            power += power >> i
    for first in range(SERIAL_STEPS + 1, LOG_STEPS + 1, GROUP_STEPS):
        base = power
        for i in range(first, min(first + GROUP_STEPS, LOG_STEPS + 1)):
            if exponent >= LOG_TABLE[i - 1]:
                exponent -= LOG_TABLE[i - 1]
                power += base >> i

    # T = ceil(sqrt(N^2 (1 - e^-q)))
    radicand = square - (power >> SCALE_FRACTION)
    root = isqrt_ceil(radicand)

    if trace is not None:
        trace.update(quotient=quotient, residual=exponent, power=power, radicand=radicand)
    if samples == 0:
        return THRESHOLD_NEVER
    if confidence == 0:
        return 0
    return root


def reference(confidence, n_matches, samples):
    """Float T(s) = N sqrt(1 - exp(-K / s)) before rounding."""
    if samples == 0:
        return math.inf
    q = confidence / 4096 / samples
    return n_matches * math.sqrt(-math.expm1(-q))


def confidence_for(probability):
    """CONFIDENCE for p, rounded up so that the register never weakens p."""
    return math.ceil(-math.log1p(-probability) * 4096)


PROBABILITIES = (0.5, 0.9, 0.99, 0.999, 0.99999)
MATCH_COUNTS = (2, 100, 2048)


def accuracy(sample_limit=100000):
    """Worst errors over s = 1..sample_limit for each (p, N) of the report."""
    rows = []
    for probability in PROBABILITIES:
        confidence = confidence_for(probability)
        for n_matches in MATCH_COUNTS:
            worst_relative = 0.0
            worst_ceiling = 0.0
            worst_square = 0.0
            worst_excess = 0
            excess_count = 0
            below = 0
            for samples in range(1, sample_limit + 1):
                exact = reference(confidence, n_matches, samples)
                trace = {}
                value = stop_threshold(confidence, n_matches, samples, trace)
                square = n_matches * n_matches
                fixed = square - trace["power"] / 2**SCALE_FRACTION
                worst_square = max(worst_square, abs(fixed - (exact * exact)))
                if fixed < exact * exact * (1 - 1e-12):
                    below += 1
                ideal = math.ceil(exact - 1e-9 * max(exact, 1.0))
                if value < exact:
                    below += 1
                worst_relative = max(worst_relative, (value - exact) / exact)
                worst_ceiling = max(worst_ceiling, (value - ideal) / ideal)
                worst_excess = max(worst_excess, value - ideal)
                excess_count += value > ideal
            rows.append((probability, confidence, n_matches, worst_relative,
                         worst_ceiling, worst_square, worst_excess, excess_count, below))
    return rows


def _self_check():
    failures = 0

    # fixed points of the definition
    for n_matches in (0, 1, 2, 2048, 4095):
        if stop_threshold(0x49AF, n_matches, 0) != THRESHOLD_NEVER:
            failures += 1
            print(f"s = 0 at N = {n_matches} does not give 4095")
        if stop_threshold(0, n_matches, 17) != 0:
            failures += 1
            print(f"K = 0 at N = {n_matches} does not give 0")

    # never below the float formula, never more than one count above its ceiling
    import random
    generator = random.Random(7)
    worst_residual = 0
    for _ in range(200000):
        confidence = generator.randrange(1, 1 << 16)
        n_matches = generator.randrange(0, 1 << 12)
        samples = generator.choice((generator.randrange(1, 64), generator.randrange(1, 1 << 17)))
        trace = {}
        value = stop_threshold(confidence, n_matches, samples, trace)
        exact = reference(confidence, n_matches, samples)
        worst_residual = max(worst_residual, trace["residual"])
        if value < exact or value > math.ceil(exact) + 1 or value > max(n_matches, 0):
            failures += 1
            if failures < 10:
                print(f"K={confidence} N={n_matches} s={samples}: {value} vs {exact:.6f}")
    if worst_residual > 0:
        failures += 1
        print(f"log decomposition left {worst_residual} units")

    # table entries are upper bounds within one unit
    for i, entry in enumerate(LOG_TABLE, start=1):
        exact = math.log1p(2.0**-i) * 2**FRACTION
        if not (exact <= entry <= exact + 1.01):
            failures += 1
            print(f"table entry {i} = {entry}, exact {exact}")

    # grouped steps read the residual's bits: their entries are powers of two, and since no
    # entry exceeds the later ones by more than a unit, the residual stays below 2^17
    for i in range(SERIAL_STEPS + 1, LOG_STEPS + 1):
        if LOG_TABLE[i - 1] != 1 << (FRACTION - i):
            failures += 1
            print(f"table entry {i} is not a power of two")
    for i in range(1, LOG_STEPS):
        if LOG_TABLE[i - 1] > sum(LOG_TABLE[i:]) + 1:
            failures += 1
            print(f"table entry {i} exceeds the later entries")
    if LN2 > sum(LOG_TABLE):
        failures += 1
        print("the table does not cover LN2")

    if failures:
        raise SystemExit(f"stop threshold model: {failures} failures")
    print(f"stop threshold model: all checks passed (worst residual {worst_residual} units)")


if __name__ == "__main__":
    import sys
    _self_check()
    if "--accuracy" in sys.argv:
        print("p        K       N     vs formula  vs ceiling  N^2(1-e^-q)  excess  "
              "s with excess  s below")
        for row in accuracy():
            probability, confidence, n_matches, relative, ceiling, square, excess, count, below = row
            print(f"{probability:<8} {confidence:<7} {n_matches:<5} {relative:10.4f}  "
                  f"{ceiling:10.4f}  {square:11.5f}  {excess:6d}  {count:13d}  {below:7d}")
