#!/usr/bin/env python3
"""Write the transform unit test's inputs and expected outputs from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.fixed import magnitude_or  # noqa: E402
from model.transform import SIZE, fft, ifft  # noqa: E402

WORDS = SIZE // 4
ODD_BIN = 1 << 10


def pack(re, im):
    words = []
    for w in range(WORDS):
        value = 0
        for lane in range(4):
            value |= (int(re[4 * w + lane]) & 0xFFFF) << (32 * lane)
            value |= (int(im[4 * w + lane]) & 0xFFFF) << (32 * lane + 16)
        words.append(value)
    return words


def write_words(path, words, bits):
    digits = bits // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word) & ((1 << bits) - 1):0{digits}x}\n")


def samples(rng, kind):
    positions = np.arange(SIZE)
    if kind == "full":
        re = rng.integers(-32768, 32768, SIZE)
        im = rng.integers(-32768, 32768, SIZE)
    elif kind == "extreme":
        choices = np.array([-32768, -32768, 32767, -1, 0, 1])
        re = rng.choice(choices, SIZE)
        im = rng.choice(choices, SIZE)
    elif kind == "small":
        re = rng.integers(-1500, 1500, SIZE)
        im = rng.integers(-1500, 1500, SIZE)
    elif kind == "edge":
        # magnitudes just under and at 4096, where the first shift starts
        re = rng.choice(np.array([-4096, 4095, -4095, 0]), SIZE)
        im = rng.choice(np.array([4095, -4095, 1, -1]), SIZE)
    elif kind == "tone":
        angle = 2 * np.pi * 5 * positions / SIZE
        re = np.round(30000 * np.cos(angle)) + rng.integers(-200, 200, SIZE)
        im = np.round(30000 * np.sin(angle)) + rng.integers(-200, 200, SIZE)
    elif kind == "impulse":
        re = np.zeros(SIZE, dtype=np.int64)
        im = np.zeros(SIZE, dtype=np.int64)
        re[17] = -32768
        im[17] = 32767
    elif kind == "zero":
        re = np.zeros(SIZE, dtype=np.int64)
        im = np.zeros(SIZE, dtype=np.int64)
    else:
        raise ValueError(kind)
    return np.clip(re, -32768, 32767).astype(np.int64), np.clip(im, -32768, 32767).astype(np.int64)


def inverse_input(rng, forward, kind):
    # odd bins (position bit 10) are never written by the correlator; their words carry noise here
    # that the first inverse pass must read as zero
    if kind == "spectrum":
        re = forward.re.copy()
        im = forward.im.copy()
    else:
        re, im = samples(rng, kind)
    odd = (np.arange(SIZE) & ODD_BIN) != 0
    re[odd] = 0
    im[odd] = 0
    noise = pack(rng.integers(-32768, 32768, SIZE), rng.integers(-32768, 32768, SIZE))
    words = pack(re, im)
    stored = [noise[w] if (w << 2) & ODD_BIN else words[w] for w in range(WORDS)]
    return re, im, stored


ROUNDS = [
    # antenna 0, antenna 1, inverse input
    ("full", "small", "spectrum"),
    ("tone", "extreme", "extreme"),
    ("edge", "zero", "full"),
    ("impulse", "full", "spectrum"),
]


def write_vectors(folder, seed):
    rng = np.random.default_rng(seed)
    folder.mkdir(parents=True, exist_ok=True)
    for number, (kind0, kind1, inverse_kind) in enumerate(ROUNDS):
        meta = []
        forward = []
        for antenna, kind in enumerate((kind0, kind1)):
            re, im = samples(rng, kind)
            input_or = magnitude_or(re, im)
            result = fft(re, im, input_or)
            forward.append(result)
            write_words(folder / f"round{number}_capture{antenna}.hex", pack(re, im), 128)
            write_words(folder / f"round{number}_fft{antenna}.hex", pack(result.re, result.im), 128)
            meta += [input_or, result.exponent]
        re, im, stored = inverse_input(rng, forward[0], inverse_kind)
        input_or = magnitude_or(re, im)
        result = ifft(re, im, input_or)
        write_words(folder / f"round{number}_scratch.hex", stored, 128)
        write_words(folder / f"round{number}_ifft.hex", pack(result.re, result.im), 128)
        meta += [input_or, result.exponent]
        write_words(folder / f"round{number}_meta.hex", meta, 32)
    return len(ROUNDS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=pathlib.Path, default=ROOT / "build" / "unit_fft" / "vectors")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    print(write_vectors(arguments.folder, arguments.seed))


if __name__ == "__main__":
    main()
