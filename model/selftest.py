import argparse
import filecmp
import math
import os
import sys
import tempfile
import traceback

import numpy as np

from . import correlator, detector, make_cases, schedule, sequence, transform
from .tae_model import read_hex, run_case

CASES_ROOT = make_cases.ROOT

# c(0) in bit 0, from the bit-serial loop below for c_init 0x1234567
GOLD_KNOWN_INIT = 0x1234567
GOLD_KNOWN_BITS = 0xE509AF5A2961CA60

FFT_MAX_ERROR = 16
FFT_RMS_ERROR = 2
ROUND_TRIP_MAX_ERROR = 160
ROUND_TRIP_RMS_ERROR = 8
ANGLE_ERROR = 4
SPECIFIED_SYMBOL_CYCLES = {2: 34200, 3: 32200, 1: 58900}
SYMBOL_CYCLE_TOLERANCE = 1000

FFT_INPUTS = [(1, 32767), (2, 12000), (3, 3000), (4, 2048)]


def random_input(seed, amplitude):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude + 1, 4096), rng.integers(-amplitude, amplitude + 1, 4096)


def check_twiddles():
    e = np.arange(4096)
    cosine, sine = transform.twiddle(e)
    expected_cosine = np.floor(16384 * np.cos(2 * np.pi * e / 4096) + 0.5).astype(np.int64)
    expected_sine = np.floor(16384 * np.sin(2 * np.pi * e / 4096) + 0.5).astype(np.int64)
    bad = np.flatnonzero((cosine != expected_cosine) | (sine != expected_sine))
    anchors = {0: (16384, 0), 512: (11585, 11585), 1024: (0, 16384), 2048: (-16384, 0), 3072: (0, -16384)}
    for point, value in anchors.items():
        if (int(cosine[point]), int(sine[point])) != value:
            return False, f"W({point}) is {int(cosine[point])}, {int(sine[point])}, expected {value}"
    if bad.size:
        return False, f"{bad.size} exponents differ from the rounded circle, first {int(bad[0])}"
    return True, "4096 exponents match the rounded circle, anchors at 0, 512, 1024, 2048, 3072"


def check_fft():
    # a twiddle exponent off by one in any pass doubles the rms error
    order = transform.digit_reverse(np.arange(4096))
    worst = 0.0
    worst_rms = 0.0
    for seed, amplitude in FFT_INPUTS:
        re, im = random_input(seed, amplitude)
        result = transform.fft(re, im)
        scale = 2.0 ** result.exponent
        natural = (result.re + 1j * result.im)[order] * scale
        error = np.abs(natural - np.fft.fft(re + 1j * im)) / scale
        peak = float(np.max(error))
        rms = float(np.sqrt(np.mean(error ** 2)))
        worst = max(worst, peak)
        worst_rms = max(worst_rms, rms)
        if peak > FFT_MAX_ERROR or rms > FFT_RMS_ERROR:
            return False, f"input {seed} (amplitude {amplitude}): error {peak:.2f} LSB, rms {rms:.2f} LSB"
    return True, (f"{len(FFT_INPUTS)} random inputs, worst {worst:.2f} LSB of 2^E (limit {FFT_MAX_ERROR}), "
                  f"rms {worst_rms:.2f} LSB (limit {FFT_RMS_ERROR})")


def check_round_trip():
    worst = 0.0
    worst_rms = 0.0
    for seed, amplitude in FFT_INPUTS:
        re, im = random_input(seed, amplitude)
        forward = transform.fft(re, im)
        inverse = transform.ifft(forward.re, forward.im)
        scale = 2.0 ** (forward.exponent + inverse.exponent)
        error = np.abs((inverse.re + 1j * inverse.im) * scale - 4096 * (re + 1j * im)) / scale
        peak = float(np.max(error))
        rms = float(np.sqrt(np.mean(error ** 2)))
        worst = max(worst, peak)
        worst_rms = max(worst_rms, rms)
        if peak > ROUND_TRIP_MAX_ERROR or rms > ROUND_TRIP_RMS_ERROR:
            return False, f"input {seed}: error {peak:.1f} LSB, rms {rms:.2f} LSB"
    return True, (f"{len(FFT_INPUTS)} inputs, worst {worst:.1f} LSB (limit {ROUND_TRIP_MAX_ERROR}), "
                  f"rms {worst_rms:.2f} LSB (limit {ROUND_TRIP_RMS_ERROR})")


def gold_bit_serial(init, count):
    x1 = 1
    x2 = init
    bits = []
    for n in range(sequence.NC + count):
        if n >= sequence.NC:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def check_gold():
    known = sequence.gold(GOLD_KNOWN_INIT, 64)
    packed = sum(int(bit) << n for n, bit in enumerate(known))
    if packed != GOLD_KNOWN_BITS:
        return False, f"c_init 0x{GOLD_KNOWN_INIT:X} gives 0x{packed:016X}, expected 0x{GOLD_KNOWN_BITS:016X}"
    inits = [0, 1, 162, (1 << 31) - 1, sequence.c_init(0, 1, 0x155), sequence.c_init(19, 13, 1023)]
    for init in inits:
        fast = sequence.gold(init)
        serial = np.array(gold_bit_serial(init, len(fast)), dtype=np.uint8)
        if not np.array_equal(fast, serial):
            first = int(np.flatnonzero(fast != serial)[0])
            return False, f"c_init 0x{init:X} differs from the bit-serial loop at bit {first}"
    return True, f"first 64 bits for c_init 0x{GOLD_KNOWN_INIT:X}, 4096 bits for {len(inits)} c_init values"


def check_banks():
    blocks_checked = 0
    for name, digits in (("FFT", range(5, -1, -1)), ("IFFT", range(6))):
        for s, q in enumerate(digits):
            blocks = transform.pass_blocks(q)
            if sorted(blocks.ravel().tolist()) != list(range(1024)):
                return False, f"{name} pass {s}: blocks do not cover every word once"
            banks = transform.word_bank(blocks)
            for block, bank in zip(blocks, banks):
                if len(set(bank.tolist())) != 4:
                    return False, f"{name} pass {s}: words {block.tolist()} in banks {bank.tolist()}"
                positions = (4 * block[:, None] + np.arange(4)[None, :]).ravel()
                base = positions & ~(3 << (2 * q))
                for group in np.unique(base):
                    members = positions[base == group]
                    if len(members) != 4:
                        return False, f"{name} pass {s}: butterfly at {int(group)} split across blocks"
                blocks_checked += 1
            addresses = transform.word_address(blocks)
            for bank in range(4):
                used = addresses[banks == bank]
                if len(np.unique(used)) != used.size:
                    return False, f"{name} pass {s}: bank {bank} address used twice"
    return True, f"{blocks_checked} blocks in 12 passes, four banks each, butterflies whole"


def check_hypothesis_words():
    rng = np.random.default_rng(5)
    spectrum_re = rng.integers(-32768, 32768, 4096)
    spectrum_im = rng.integers(-32768, 32768, 4096)
    signs = sequence.reference_signs(3, 2, 77)
    bin_position = transform.digit_reverse(np.arange(4096))
    for shift in (-1, 0, 1):
        written = 0
        for word in range(1024):
            k0 = int(transform.digit_reverse5(word))
            if k0 & 1:
                if word >> 8 & 1 == 0:
                    return False, f"word {word} holds odd bins but has address bit 8 clear"
                continue
            if word >> 8 & 1:
                return False, f"word {word} holds even bins but has address bit 8 set"
            written += 1
            source, carry = correlator.hypothesis_input_word(word, shift)
            for lane in range(4):
                wanted = (k0 + 1024 * lane + shift) % 4096
                position = int(bin_position[wanted])
                if (position >> 2, position & 3) != (source, (lane + carry) % 4):
                    return False, f"shift {shift:+d} word {word} lane {lane}: bin {wanted} not in word {source}"
        if written != 512:
            return False, f"shift {shift:+d}: {written} words written"
        by_words = correlator.hypothesis_pass_by_words(spectrum_re, spectrum_im, shift, signs)
        direct = correlator.hypothesis_pass(spectrum_re, spectrum_im, shift, signs)
        if not (np.array_equal(by_words[0], direct[0]) and np.array_equal(by_words[1], direct[1])):
            return False, f"shift {shift:+d}: word-level pass differs from the bin-level pass"
    return True, "512 input words for each shift, lane rotation on carry, word-level pass equal to bin-level"


def check_angle():
    # the angle does not scale small sums up, so vectors start at 2^19
    rng = np.random.default_rng(9)
    worst = 0
    for _ in range(2000):
        magnitude = 2.0 ** rng.uniform(19, 48)
        theta = rng.uniform(-math.pi, math.pi)
        re = int(round(magnitude * math.cos(theta)))
        im = int(round(magnitude * math.sin(theta)))
        expected = math.atan2(im, re) * 65536 / (2 * math.pi)
        error = abs((detector.angle(re, im) - expected + 32768) % 65536 - 32768)
        worst = max(worst, error)
        if error > ANGLE_ERROR:
            return False, f"angle of ({re}, {im}) off by {error:.1f}"
    return True, f"2000 vectors, worst error {worst:.2f} of 1/65536 turn, limit {ANGLE_ERROR}"


def profile(real_parts, imaginary_parts=()):
    re = np.zeros(4096, dtype=np.int64)
    im = np.zeros(4096, dtype=np.int64)
    for position, value in real_parts:
        re[position] = value
    for position, value in imaginary_parts:
        im[position] = value
    return re, im


def check_detector():
    base = [(0, 1000), (1, 600), (2046, 300), (2047, 100)]
    cases = [
        # 256 P >= 64 P(peak) only at the peak; r = 65536 * 360000 / 1000000 = 23592 reaches B_0 to B_23
        ("peak at delay 0", profile(base), (0, 0, 24, 24)),
        # a path inside the window, ahead of the peak across the wrap
        ("early path", profile(base, [(1990, 700)]), (0, 1990, 0, -3712)),
        # the first path at 2045 climbs to 2046; toward 2045, r = 65536 * 360000 / 640000 = 36864
        # reaches B_0 to B_26
        ("climb", profile(base[:2] + [(2045, 600), (2046, 800), (2047, 100)]), (0, 2046, -27, -155)),
    ]
    for label, (re, im), wanted in cases:
        found = detector.detect(re, im, 64, 64)
        got = (found.peak_index, found.first_path, found.fraction, found.delay)
        if got != wanted:
            return False, f"{label}: peak, first path, fraction, delay {got}, expected {wanted}"
    return True, "peak at 0, early path across the wrap, climb and fraction"


def check_cycles():
    figures = []
    for units, specified in SPECIFIED_SYMBOL_CYCLES.items():
        estimate = schedule.symbol_cycles(units)
        figures.append(f"{units} units {estimate}")
        if abs(estimate - specified) > SYMBOL_CYCLE_TOLERANCE:
            return False, f"{units} units: {estimate} cycles against {specified}"
    return True, ", ".join(figures)


def check_cases():
    counts = []
    for folder, cases in make_cases.SETS:
        root = os.path.join(CASES_ROOT, folder)
        names = sorted(d for d in os.listdir(root) if os.path.isdir(os.path.join(root, d)))
        expected_names = [case.name for case in cases]
        if not folder:
            expected_names += [inner for inner, _ in make_cases.SETS if inner]
        if names != sorted(expected_names):
            return False, f"case folders of {root}: {names}, expected {sorted(expected_names)}"
        for case in cases:
            name = os.path.join(folder, case.name)
            directory = os.path.join(CASES_ROOT, name)
            model = run_case(directory)
            words = [f"{w:016X}" for _, w in model.words]
            if words != read_hex(os.path.join(directory, "expected.hex")):
                return False, f"{name}: words differ from {name}/expected.hex"
            status = []
            for address, value in model.status():
                status += [f"{address:08X}", f"{value:08X}"]
            status.append("FFFFFFFF")
            if status != read_hex(os.path.join(directory, "status.hex")):
                return False, f"{name}: registers differ from {name}/status.hex"
        counts.append(f"{len(cases)} at {cases[0].units} unit{'s' if cases[0].units > 1 else ''}")
    return True, f"{' and '.join(counts)} rerun from their files"


def check_regeneration():
    count = 0
    with tempfile.TemporaryDirectory() as root:
        for folder, cases in make_cases.SETS:
            for case in cases:
                make_cases.make(case, os.path.join(root, folder))
                name = os.path.join(folder, case.name)
                fresh_files = sorted(os.listdir(os.path.join(root, name)))
                kept_folder = os.path.join(CASES_ROOT, name)
                kept_files = sorted(os.listdir(kept_folder)) if os.path.isdir(kept_folder) else []
                if kept_files != fresh_files:
                    return False, f"{name} holds {kept_files}, a fresh generation {fresh_files}"
                for file_name in fresh_files:
                    if not filecmp.cmp(os.path.join(root, name, file_name), os.path.join(kept_folder, file_name),
                                       shallow=False):
                        return False, f"{name}/{file_name} differs from a fresh generation"
                count += 1
    return True, f"{count} cases in {len(make_cases.SETS)} sets regenerated byte for byte"


CHECKS = [
    ("twiddles", check_twiddles),
    ("fft", check_fft),
    ("round_trip", check_round_trip),
    ("gold", check_gold),
    ("banks", check_banks),
    ("hypothesis_words", check_hypothesis_words),
    ("angle", check_angle),
    ("detector", check_detector),
    ("cycles", check_cycles),
    ("cases", check_cases),
    ("regeneration", check_regeneration),
]


def main(argv):
    global CASES_ROOT
    parser = argparse.ArgumentParser(prog="python3 -m model.selftest")
    parser.add_argument("checks", nargs="*", help="checks to run, all by default")
    parser.add_argument("--cases", default=make_cases.ROOT, help="case folder in place of tests/cases")
    arguments = parser.parse_args(argv)
    CASES_ROOT = os.path.abspath(arguments.cases)
    selected = [c for c in CHECKS if not arguments.checks or c[0] in arguments.checks]
    passed = 0
    failed = 0
    for name, check in selected:
        try:
            ok, detail = check()
        except Exception:
            ok = False
            detail = traceback.format_exc().strip().splitlines()[-1]
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not selected else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
