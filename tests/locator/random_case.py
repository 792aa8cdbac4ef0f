#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gen_cases
import wpc_model as model


# a mix of small and full-scale samples gives cells with two crossings
def draw(rng):
    choice = rng.random()
    if choice < 0.4:
        return rng.randint(-32, 31)
    if choice < 0.75:
        return rng.randint(-3, 3)
    return rng.choice((-32, 31))


def main():
    parser = argparse.ArgumentParser(description="random locator stream with the reference model's crossings")
    parser.add_argument("--subphases", type=int, required=True, choices=range(2, 9))
    parser.add_argument("--words", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    samples = [draw(rng) for _ in range(4 * arguments.words)]
    words = model.words_of(samples)

    # idle cycles with arbitrary samples between some words
    stream = []
    for word in words:
        if rng.random() < 0.1:
            for _ in range(rng.randint(1, 3)):
                stream.append((0, [rng.randint(-32, 31) for _ in range(4)]))
        stream.append((1, word))

    # the sample before word 0 is taken as 0
    rows = model.coefficients(arguments.subphases)
    lines = []
    for index in range(len(words) - 1):
        value = 0
        for lane in range(4):
            k = 4 * index + lane
            window = [samples[k - 1] if k > 0 else 0] + samples[k:k + 3]
            first, last = model.locate(window, rows)
            value |= (gen_cases.pack_crossing(last) << 8 | gen_cases.pack_crossing(first)) << 16 * lane
        lines.append(value)

    arguments.out.mkdir(parents=True, exist_ok=True)
    gen_cases.write_hex(arguments.out / "samples.hex", gen_cases.stream_lines(stream), 7)
    gen_cases.write_hex(arguments.out / "crossings.hex", lines, 16)


if __name__ == "__main__":
    main()
