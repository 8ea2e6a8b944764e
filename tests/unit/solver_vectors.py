import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.records import Match
from model.solver import random_scene, solve


def random_match(generator):
    def draw(width):
        return generator.randrange(-(1 << (width - 1)), 1 << (width - 1))
    return Match(draw(18), draw(18), draw(18), draw(13), draw(13), draw(13),
                 generator.randrange(2048), generator.randrange(2048), generator.randrange(2048))


def edge_pairs(generator):
    base = Match(1000, 2000, 300, 2048, 100, -200, 10, 20, 1)
    pairs = [
        (base, base),
        (base, Match(1000, 2000, 5000, 1900, 150, -100, 0, 0, 2)),
        (base, Match(-3000, 2500, 300, 2048, 101, -200, 0, 0, 3)),
        (base, Match(-3000, 2500, 300, 2047, 100, -200, 0, 0, 4)),
        (base, Match(-3000, 2500, 300, 2148, 100, -200, 0, 0, 5)),
        (base, Match(4000, -2000, 300, 2048, 300, -200, 0, 0, 6)),
        (base, Match(1001, 2000, 120000, 2048, 300, 800, 0, 0, 7)),
        (Match(-131072, -131072, -131072, -4096, -4096, -4096, 0, 0, 8),
         Match(131071, 131071, 131071, 4095, 4095, 4095, 0, 0, 9)),
        (Match(131071, -131072, 0, 4095, -4096, 2048, 0, 0, 10),
         Match(-131072, 131071, 1, -4096, 4095, 2049, 0, 0, 11)),
        (Match(0, 0, 0, 2048, 0, 0, 0, 0, 12), Match(100000, 0, 0, 2048, 1, 0, 0, 0, 13)),
        (Match(5000, 0, 0, 2048, 0, 0, 0, 0, 14), Match(5000, 10, 0, 2048, 0, 1, 0, 0, 15)),
    ]
    for _ in range(40):
        first = random_match(generator)
        second = Match(first.x + generator.randint(-3, 3), generator.randrange(-131072, 131072),
                       first.z, first.bx, first.by + generator.randint(-2, 2), first.bz,
                       0, 0, 16)
        second = Match(max(-131072, min(131071, second.x)), second.y, second.z,
                       second.bx, max(-4096, min(4095, second.by)), second.bz, 0, 0, 16)
        pairs.append((first, second))
    return pairs


def main():
    folder = sys.argv[1]
    generator = random.Random(11)
    pairs = []
    for _ in range(400):
        (first, second), _ = random_scene(generator)
        pairs.append((first, second, generator.random() < 0.05))
    for first, second in edge_pairs(generator):
        pairs.append((first, second, False))
    for _ in range(150):
        pairs.append((random_match(generator), random_match(generator),
                      generator.random() < 0.1))
    generator.shuffle(pairs)

    solved = 0
    with open(os.path.join(folder, "pairs.hex"), "w") as pair_file, \
            open(os.path.join(folder, "counts.hex"), "w") as count_file, \
            open(os.path.join(folder, "expect.hex"), "w") as expect_file:
        results = 0
        for first, second, screened in pairs:
            hypotheses = [] if screened else solve(first, second)
            word = (int(screened) << 256) | (first.pack() << 128) | second.pack()
            pair_file.write(f"{word:065x}\n")
            count_file.write(f"{max(1, len(hypotheses)):x}\n")
            if hypotheses:
                solved += 1
                for index, hypothesis in enumerate(hypotheses):
                    last = int(index == len(hypotheses) - 1)
                    expect_file.write(f"{(1 << 97) | (last << 96) | hypothesis.pack():025x}\n")
                    results += 1
            else:
                expect_file.write(f"{1 << 96:025x}\n")
                results += 1
    with open(os.path.join(folder, "sizes.hex"), "w") as size_file:
        size_file.write(f"{len(pairs):08x}\n{results:08x}\n")
    print(f"solver vectors: {len(pairs)} pairs, {solved} solved, {results} results")


if __name__ == "__main__":
    main()
