"""Writes single operations of the refit multipliers and adder with their results from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import refit as model  # noqa: E402

MULTIPLIER_0, MULTIPLIER_1, ADDER = range(3)
SATURATIONS = model.SAT_WIDTHS


def signed_value(rng, width):
    width = int(rng.integers(1, width + 1))
    return int(rng.integers(-(1 << (width - 1)), 1 << (width - 1)))


def mac_result(a, b, c, shift, negate, saturation):
    op = model.mac("r", "a", "b", shift, c="c", neg=negate, sat=saturation)
    return model.execute(op, {"a": a, "b": b, "c": c})


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(7)
    rows = []

    # unit kind a b c shift offset negate saturation left result
    widths, sums = model.multiplier_widths(model.MACHINE)
    for unit, lane in ((MULTIPLIER_0, "m0"), (MULTIPLIER_1, "m1")):
        for index in range(1500):
            a = signed_value(rng, widths[lane])
            b = signed_value(rng, 48) if index % 3 else signed_value(rng, 25)
            shift = int(rng.integers(0, 34))
            c = signed_value(rng, min(48, sums[lane] - 2 - shift))
            if index % 4 == 0 and 0 < shift < widths[lane]:
                # a tie in the rounding
                b = 1
                a = (a >> shift << shift) | (1 << (shift - 1))
            negate = bool(rng.integers(0, 2))
            saturation = SATURATIONS[int(rng.integers(0, 4))]
            rows.append((unit, model.MAC, a, b, c, shift, 0, negate, saturation, 0,
                         mac_result(a, b, c, shift, negate, saturation)))
    for index in range(600):
        a = signed_value(rng, 48)
        amount = int(rng.integers(-70, 40))
        offset = int(rng.choice([9, 20, 27, 48, 60]))
        negate = bool(rng.integers(0, 2))
        op = model.shf("r", "a", "c", offset, neg=negate)
        rows.append((MULTIPLIER_0, model.SHF, a, 0, amount, 0, offset, negate, 48, 0,
                     model.execute(op, {"a": a, "c": amount, "#4194304": 1 << 22})))
    for index in range(200):
        a = signed_value(rng, 48)
        rows.append((MULTIPLIER_0, model.EXP, a, 0, 0, 0, 0, False, 48, 0, abs(a).bit_length()))
    for index in range(2000):
        a = signed_value(rng, 48)
        c = signed_value(rng, 48)
        left, shift = (int(rng.choice([0, 1, 2, 4, 9])), 0) if index % 2 else (0, int(rng.choice([0, 1, 3, 8])))
        if index % 4 == 0 and shift:
            a = (a >> shift << shift) | (1 << (shift - 1))
        negate = bool(rng.integers(0, 2))
        saturation = SATURATIONS[int(rng.integers(0, 4))]
        rows.append((ADDER, model.MAC, a, 0, c, shift, 0, negate, saturation, left,
                     mac_result(a, 1 << left, c, shift, negate, saturation)))

    def word(value, width=48):
        return f"{value & ((1 << width) - 1):0{width // 4}x}"

    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        handle.write(f"{len(rows)}\n")
        for unit, kind, a, b, c, shift, offset, negate, saturation, left, result in rows:
            handle.write(f"{unit} {kind} {word(a)} {word(b)} {word(c)} {shift} {offset} {int(negate)} "
                         f"{SATURATIONS.index(saturation)} {left} {word(result)}\n")
    print(f"{len(rows)} operations")


if __name__ == "__main__":
    main(sys.argv[1])
