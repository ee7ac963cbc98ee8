#!/usr/bin/env python3
"""Unit test of tae_correlator: vectors from the reference model, then the testbench in the
project's simulator and in Verilator."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.correlator import estimate_word, estimates, hypothesis_pass, phase_sum  # noqa: E402
from model.sequence import reference_signs  # noqa: E402
from model.transform import SIZE, digit_reverse5  # noqa: E402

WORDS = SIZE // 4
ELEMENTS = SIZE // 2


def write_words(path, words, bits):
    digits = bits // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word) & ((1 << bits) - 1):0{digits}x}\n")


def simulator_command(source_list, top, seed):
    # the simulate function of the tool include names the simulator and its options
    command = ["make", "--no-print-directory", "-s", "-f", str(ROOT / "tools" / "tools.mk"), "--eval",
               "unit-simulate: ; @echo $(call simulate,$(LIST),$(TOP),$(SEED))", "unit-simulate",
               f"LIST={source_list}", f"TOP={top}", f"SEED={seed}"]
    if os.environ.get("SIM"):
        command.append(f"SIM={os.environ['SIM']}")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        raise RuntimeError(f"no simulate command from tools/tools.mk: {result.stderr.strip()}")
    return shlex.split(result.stdout.strip())


def run_bench(top, sources, folder, plusargs, seed=1):
    sources = [str(path) for path in sources]
    plusargs = [f"+vectors={folder}"] + plusargs
    source_list = folder / "sources.f"
    source_list.write_text("\n".join(sources + plusargs) + "\n")
    verilator = os.environ.get("VERILATOR", "verilator")
    build = folder / "verilator"
    runs = [
        ("simulator", [simulator_command(source_list, top, seed)]),
        ("verilator", [[verilator, "--binary", "--timing", "--assert", "-j", "4", "--top-module", top,
                        "-Mdir", str(build), "-o", top] + sources,
                       [str(build / top)] + plusargs]),
    ]
    failed = 0
    for name, commands in runs:
        log = folder / f"{name}.log"
        with open(log, "w") as handle:
            status = 0
            for command in commands:
                handle.write(" ".join(command) + "\n")
                handle.flush()
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
                if status:
                    break
        text = log.read_text()
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.MULTILINE)
        passed = status == 0 and len(counts) == 1 and int(counts[0][1]) == 0 and int(counts[0][0]) > 0
        summary = f"{counts[0][0]} passed, {counts[0][1]} failed" if counts else "no result line"
        print(f"{top} in {name}: {'pass' if passed else 'FAIL'} ({summary}, exit {status}, log {log})")
        failed += not passed
    return 1 if failed else 0


def pack(re, im):
    words = []
    for w in range(len(re) // 4):
        value = 0
        for lane in range(4):
            value |= (int(re[4 * w + lane]) & 0xFFFF) << (32 * lane)
            value |= (int(im[4 * w + lane]) & 0xFFFF) << (32 * lane + 16)
        words.append(value)
    return words


def spectrum(rng, extreme):
    if extreme:
        # many -32768 pairs, which saturate the halved sum
        choices = np.array([-32768, -32768, 32767, -1, 0, 1], dtype=np.int64)
        re = rng.choice(choices, SIZE)
        im = rng.choice(choices, SIZE)
    else:
        re = rng.integers(-32768, 32768, SIZE)
        im = rng.integers(-32768, 32768, SIZE)
    return re.astype(np.int64), im.astype(np.int64)


def scratch_preload(case):
    return [(0x5A5A0000 + case) << 96 | w << 64 | (~w & 0xFFFF) << 32 | case for w in range(WORDS)]


def estimate_layout(antenna, h_re, h_im, words):
    for element in range(ELEMENTS):
        word, lane = estimate_word(antenna, element)
        mask = 0xFFFFFFFF << (32 * lane)
        value = (int(h_re[element]) & 0xFFFF) | (int(h_im[element]) & 0xFFFF) << 16
        words[word] = (words[word] & ~mask) | value << (32 * lane)
    return words


def write_vectors(folder, seed):
    rng = np.random.default_rng(seed)
    cases = [
        # slot, symbol, sequence id, shift, half, antenna, accumulate, extreme values
        (0, 0, 0, 0, 0, 0, 1, False),
        (0, 0, 0, -1, 1, 1, 1, False),
        (19, 13, 1023, 1, 0, 1, 0, False),
        (19, 13, 1023, -1, 1, 0, 1, True),
        (255, 13, 1023, 0, 1, 1, 1, True),
        (7, 3, 517, 1, 0, 0, 1, False),
        (7, 3, 518, -1, 0, 0, 0, False),
        (160, 9, 77, 0, 1, 0, 1, False),
    ]
    parameters = []
    capture = []
    scratch_initial = []
    scratch_expected = []
    estimate_initial = []
    estimate_expected = []
    results = []
    for number, (slot, symbol, sequence_id, shift, half, antenna, accumulate, extreme) in enumerate(cases):
        signs = reference_signs(slot, symbol, sequence_id)
        fft_re, fft_im = spectrum(rng, extreme)
        capture += pack(fft_re, fft_im)

        # hypothesis pass: words with odd k0 keep what was there
        scratch_re, scratch_im, output_or = hypothesis_pass(fft_re, fft_im, shift, signs)
        preload = scratch_preload(number)
        written = pack(scratch_re, scratch_im)
        odd = [int(digit_reverse5(w)) & 1 for w in range(WORDS)]
        scratch_initial += preload
        scratch_expected += [preload[w] if odd[w] else written[w] for w in range(WORDS)]

        # phase pass over the antenna's half of the estimate buffer
        previous_re = rng.integers(-32768, 32768, ELEMENTS)
        previous_im = rng.integers(-32768, 32768, ELEMENTS)
        other_re = rng.integers(-32768, 32768, ELEMENTS)
        other_im = rng.integers(-32768, 32768, ELEMENTS)
        initial = [0] * WORDS
        initial = estimate_layout(antenna, previous_re, previous_im, initial)
        initial = estimate_layout(1 - antenna, other_re, other_im, initial)
        current = estimates(fft_re, fft_im, shift, signs)
        expected = estimate_layout(antenna, current[0], current[1], list(initial))
        estimate_initial += initial
        estimate_expected += expected
        sum_re, sum_im = phase_sum(current, (previous_re, previous_im)) if accumulate else (0, 0)

        parameters.append(slot | symbol << 8 | sequence_id << 12 | (shift & 3) << 22 | half << 24
                          | antenna << 25 | accumulate << 26)
        results.append(output_or | (sum_re & (1 << 48) - 1) << 32 | (sum_im & (1 << 48) - 1) << 80)

    folder.mkdir(parents=True, exist_ok=True)
    write_words(folder / "parameters.hex", parameters, 32)
    write_words(folder / "capture.hex", capture, 128)
    write_words(folder / "scratch_initial.hex", scratch_initial, 128)
    write_words(folder / "scratch_expected.hex", scratch_expected, 128)
    write_words(folder / "estimate_initial.hex", estimate_initial, 128)
    write_words(folder / "estimate_expected.hex", estimate_expected, 128)
    write_words(folder / "results.hex", results, 128)
    return len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default=str(ROOT / "build" / "unit_tests" / "correlator"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    count = write_vectors(folder, arguments.seed)
    sources = [ROOT / "rtl" / "tae_correlator.sv", ROOT / "tests" / "unit" / "correlator_tb.sv"]
    return run_bench("correlator_tb", sources, folder, [f"+cases={count}"])


if __name__ == "__main__":
    sys.exit(main())
