#!/usr/bin/env python3
"""Unit test of tae_sequencer with stub engine units: a scenario of capture events, strobes,
ring writes and receiver stalls, with the expected commands, words and status from the
reference model's rules; then the testbench in the project's simulator and in Verilator."""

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

from model.detector import Detection, angle, frequency_error  # noqa: E402
from model.fixed import saturate, to_unsigned, wrap  # noqa: E402
from model.registers import next_slot  # noqa: E402
from model.tae_model import (DECISION_ORDER, HYPOTHESES, SCORE_LIMIT, EstimateStore,  # noqa: E402
                             SlotAccumulator, timing_word)

# event kinds of the testbench
STROBE = 1
DECIDE = 2
READY = 3
WRITE_SLOT = 4
WRITE_TIMING = 5
WRITE_FREQUENCY = 6
CLOCK_SELECT = 7
TIMING_READY = 8
WRITE_TIMING_AT_RELEASE = 9
END = 15

SLOTS_PER_FRAME = 20
TIMING_GAIN = 2
FREQUENCY_GAIN = 3
PREFIX = [352] + [288 + 8 * index for index in range(1, 14)]
# every strobe of the scenario but the one in the clock switch gap
ACCEPTED_STROBES = 15
FINAL_SLOT = 5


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
        ("verilator", [[verilator, "--binary", "--timing", "--assert", "-j", "4", "-Wno-LATCH", "--top-module", top,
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


class Symbol:
    """One captured symbol and the values that the stub units give for it."""

    def __init__(self, rng, half, slot, index, last, kind="random", first=False):
        self.first = first
        self.half = half
        self.slot = slot
        self.index = index
        self.last = last
        self.input_ors = [int(rng.integers(0, 1 << 17)) for _ in range(2)]
        self.forward_exponents = [int(rng.integers(0, 25)) for _ in range(2)]
        self.output_or = {}
        self.exponent = {}
        self.detection = {}
        for antenna in range(2):
            for shift in HYPOTHESES:
                self.output_or[antenna, shift] = int(rng.integers(0, 1 << 17))
                self.exponent[antenna, shift] = int(rng.integers(0, 25))
                power = int(rng.integers(0, 1 << 32))
                self.detection[antenna, shift] = Detection(power, int(rng.integers(0, 2048)),
                                                           int(rng.integers(0, 2048)), int(rng.integers(-32, 33)))
        if kind == "equal":
            # six equal scores: shift 0 wins and antenna 0 gives the delay
            for key in self.detection:
                self.detection[key].peak_power = 0x12345678
                self.exponent[key] = 7
            self.forward_exponents = [3, 3]
        elif kind == "sides":
            # -1 and +1 tie above 0: -1 wins
            for antenna in range(2):
                self.exponent[antenna, -1] = self.exponent[antenna, 1] = 10
                self.detection[antenna, 1].peak_power = self.detection[antenna, -1].peak_power = 0x40000000
                self.detection[antenna, 0].peak_power = 0x100
        elif kind == "saturated":
            # scores at the limit for 0 and +1 on both antennas: 0 wins, antenna 1 never larger
            for antenna in range(2):
                for shift in (0, 1):
                    self.exponent[antenna, shift] = 31 - 3 * antenna
                    self.detection[antenna, shift].peak_power = 0xFFFFFF00
        elif kind == "forward":
            # antenna 1 favours 0 at its own scale, but antenna 0's larger forward exponent makes +1 win
            self.forward_exponents = [9, 2]
            for antenna in range(2):
                for shift in HYPOTHESES:
                    self.exponent[antenna, shift] = 8
                    self.detection[antenna, shift].peak_power = 0x100
            self.detection[0, 1].peak_power = 0x40000000
            self.detection[0, 0].peak_power = 0x38000000
            self.detection[1, 1].peak_power = 0x10000000
            self.detection[1, 0].peak_power = 0xF0000000
        self.phase_sums = [(int(rng.integers(-(1 << 40), 1 << 40)), int(rng.integers(-(1 << 40), 1 << 40)))
                           for _ in range(2)]


def score_of(symbol, antenna, shift):
    exponent = symbol.forward_exponents[antenna] + symbol.exponent[antenna, shift]
    return min((symbol.detection[antenna, shift].peak_power >> 8) << (2 * exponent), SCORE_LIMIT)


class Expected:
    """The sequencer's results, from the model's rules, in the order of the scenario."""

    def __init__(self):
        self.store = EstimateStore()
        self.slot = SlotAccumulator()
        self.timing = 0
        self.frequency = 0
        self.last_delay = 0
        self.last_error = 0
        self.processed = 0
        self.commands = []
        self.angle_inputs = []
        self.angle_values = []
        self.releases = []
        self.words = []

    def process(self, symbol):
        scores = {key: score_of(symbol, *key) for key in symbol.detection}
        for antenna in range(2):
            self.commands.append(1 << 60 | symbol.half << 2 | antenna << 1 | symbol.input_ors[antenna] << 3)
        for antenna in range(2):
            for shift in HYPOTHESES:
                self.commands.append(self.correlator(symbol, 0, antenna, shift, 0))
                self.commands.append(1 << 60 | 1 | symbol.half << 2 | antenna << 1
                                     | symbol.output_or[antenna, shift] << 3)
                self.commands.append(3 << 60)

        # decision
        sums = {shift: scores[0, shift] + scores[1, shift] for shift in HYPOTHESES}
        winner = DECISION_ORDER[0]
        for shift in DECISION_ORDER[1:]:
            if sums[shift] > sums[winner]:
                winner = shift
        delay_antenna = 1 if scores[1, winner] > scores[0, winner] else 0
        delay = symbol.detection[delay_antenna, winner].delay

        # phase passes
        follows = self.store.follows(symbol.slot, symbol.index, SLOTS_PER_FRAME)
        total_re = 0
        total_im = 0
        paired = False
        for antenna in range(2):
            accumulate = self.store.valid[antenna] and follows
            self.commands.append(self.correlator(symbol, 1, antenna, winner, int(accumulate)))
            if accumulate:
                total_re += symbol.phase_sums[antenna][0]
                total_im += symbol.phase_sums[antenna][1]
                paired = True
            self.store.valid[antenna] = True
        self.store.slot = symbol.slot
        self.store.index = symbol.index
        phase = angle(total_re, total_im)
        if paired:
            self.commands.append(4 << 60)
            self.angle_inputs.append((total_re, total_im))
            self.angle_values.append(phase)
        error = frequency_error(winner, phase, PREFIX[symbol.index], paired)

        # release and slot measurement
        self.releases.append(symbol.half)
        self.processed += 1
        self.last_delay = saturate(delay, 24)
        self.last_error = saturate(error, 24)
        result = type("Result", (), {})()
        result.delay = delay
        result.hypothesis = winner
        result.paired = paired
        result.error = error
        # the first entry of a slot starts its accumulation
        if symbol.first:
            self.slot = SlotAccumulator()
        self.slot.add(result, None)

    @staticmethod
    def correlator(symbol, phase_pass, antenna, shift, accumulate):
        return (2 << 60 | phase_pass | antenna << 1 | symbol.half << 2 | (shift & 3) << 3 | accumulate << 5
                | symbol.slot << 6 | symbol.index << 14)

    def word(self, slot_number, clock, timing_override=None, first=False):
        if first:
            self.slot = SlotAccumulator()
        slot = self.slot
        if slot.processed:
            self.timing = saturate(self.timing + (slot.delay >> TIMING_GAIN), 24)
            self.frequency = saturate(self.frequency + (slot.error >> FREQUENCY_GAIN), 24)
        if timing_override is not None:
            self.timing = timing_override
        word = timing_word(self.timing, self.frequency, next_slot(slot_number, SLOTS_PER_FRAME),
                           slot.hypothesis if slot.processed else 0, slot.processed, slot.paired, clock)
        self.slot = SlotAccumulator()
        self.words.append(word)
        return len(self.words) - 1


def scenario(rng):
    events = []
    symbols = []
    expected = Expected()

    def event(cycle, kind, value=0):
        events.append(cycle << 72 | kind << 64 | value)

    def ready(cycle, symbol):
        symbols.append(symbol)
        event(cycle, READY, symbol.half | symbol.slot << 1 | symbol.index << 9 | symbol.input_ors[0] << 13
              | symbol.input_ors[1] << 30 | int(symbol.first) << 47)

    def decide(cycle, kept, last, slot, index, first=0):
        event(cycle, DECIDE, kept | last << 1 | slot << 2 | index << 10 | first << 14)

    event(10, TIMING_READY, 1)
    event(50, STROBE)

    # slot 1: two symbols queued, the second one symbol after the first
    a = Symbol(rng, 0, 1, 2, False, "equal", first=True)
    b = Symbol(rng, 1, 1, 3, True, "forward")
    decide(100, 1, 0, 1, 2, 1)
    ready(200, a)
    decide(300, 1, 1, 1, 3)
    ready(400, b)
    expected.process(a)
    expected.process(b)
    expected.word(1, 0)

    # slot 2: the last symbol skipped behind a kept one
    event(2000, STROBE)
    c = Symbol(rng, 0, 2, 2, False, "sides", first=True)
    decide(2100, 1, 0, 2, 2, 1)
    ready(2200, c)
    decide(2300, 0, 1, 2, 3)
    expected.process(c)
    expected.word(2, 0)

    # slot 3: nothing processed, then ring writes of both loop states
    event(3500, STROBE)
    decide(3600, 0, 1, 3, 3, 1)
    expected.word(3, 0, first=True)
    event(3800, WRITE_TIMING, 0x7FFF00)
    event(3800, WRITE_FREQUENCY, 0x800010)
    expected.timing = wrap(0x7FFF00, 24)
    expected.frequency = wrap(0x800010, 24)

    # slots 4 to 6: the receiver stalls, so the third word replaces the queued one
    event(4000, STROBE)
    event(4050, TIMING_READY, 0)
    decide(4100, 0, 1, 4, 3, 1)
    expected.word(4, 0, first=True)
    event(4200, STROBE)
    decide(4300, 0, 1, 5, 3, 1)
    replaced = expected.word(5, 0, first=True)
    event(4400, STROBE)
    decide(4500, 0, 1, 6, 3, 1)
    expected.word(6, 0, first=True)
    event(4600, TIMING_READY, 1)

    # slot 6 index 13, then slot 7 indexes 0 and 1: pairs across the slot boundary
    d = Symbol(rng, 1, 6, 13, True, "saturated")
    decide(4700, 1, 1, 6, 13)
    ready(4800, d)
    expected.process(d)
    expected.word(6, 0)
    event(6000, STROBE)
    e = Symbol(rng, 0, 7, 0, False, first=True)
    f = Symbol(rng, 1, 7, 1, True)
    decide(6100, 1, 0, 7, 0, 1)
    ready(6200, e)
    decide(6300, 1, 1, 7, 1)
    ready(6400, f)
    expected.process(e)
    expected.process(f)
    # a ring write of TIMING in the cycle of the loop update after the sixth release wins
    event(6500, WRITE_TIMING_AT_RELEASE, 0x123456 | 6 << 24)
    expected.word(7, 0, timing_override=0x123456)

    # clock switch at a strobe while a word waits; a strobe in the gap is ignored
    event(8000, TIMING_READY, 0)
    decide(8050, 0, 1, 8, 3, 1)
    expected.word(8, 0, first=True)
    event(8100, CLOCK_SELECT, 1)
    event(8200, STROBE)
    expected.store.clear()
    event(8206, STROBE)
    event(8400, TIMING_READY, 1)

    # the switch cleared the estimates: no pair for index 2, then a pair for index 3
    g = Symbol(rng, 0, 7, 2, False, first=True)
    h = Symbol(rng, 1, 7, 3, True)
    decide(8500, 1, 0, 7, 2, 1)
    ready(8600, g)
    decide(8700, 1, 1, 7, 3)
    ready(8800, h)
    expected.process(g)
    expected.process(h)
    expected.word(7, 1)

    # a ring write of the slot number in the cycle of an accepted strobe wins, then the frame wraps
    event(10500, STROBE)
    event(10501, WRITE_SLOT, 19)
    event(10600, STROBE)

    # slot 0: one symbol in work, one queued, and the last skipped behind both
    p = Symbol(rng, 0, 0, 2, False, first=True)
    q = Symbol(rng, 1, 0, 3, False)
    decide(10700, 1, 0, 0, 2, 1)
    ready(10800, p)
    decide(10900, 1, 0, 0, 3)
    ready(11000, q)
    decide(11100, 0, 1, 0, 4)
    expected.process(p)
    expected.process(q)
    expected.word(0, 1)

    # slot 1: one unpaired symbol, whose error must not come from the slot before
    event(12500, STROBE)
    r = Symbol(rng, 0, 1, 3, True, first=True)
    decide(12600, 1, 1, 1, 3, 1)
    ready(12700, r)
    expected.process(r)
    expected.word(1, 1)

    # slot 2: a paired symbol and no word, as the slot's last symbol is never decided; slot 3: one
    # unpaired symbol, whose word carries its own error and no pair
    event(14000, STROBE)
    s = Symbol(rng, 0, 2, 2, False, first=True)
    t = Symbol(rng, 1, 2, 3, False)
    decide(14100, 1, 0, 2, 2, 1)
    ready(14200, s)
    decide(14300, 1, 0, 2, 3)
    ready(14400, t)
    expected.process(s)
    expected.process(t)
    event(16000, STROBE)
    u = Symbol(rng, 0, 3, 4, True, first=True)
    decide(16100, 1, 1, 3, 4, 1)
    ready(16200, u)
    expected.process(u)
    expected.word(3, 1)

    # slot 4: one processed symbol and no word; slot 5: its last symbol skipped, so its word carries
    # nothing processed and leaves both loops
    event(17500, STROBE)
    v = Symbol(rng, 1, 4, 2, False, first=True)
    decide(17600, 1, 0, 4, 2, 1)
    ready(17700, v)
    expected.process(v)
    event(19000, STROBE)
    decide(19100, 0, 1, 5, 3, 1)
    expected.word(5, 1, first=True)
    event(20000, END)

    transferred = [word for number, word in enumerate(expected.words) if number != replaced]
    return events, symbols, expected, transferred


def write_vectors(folder, seed):
    rng = np.random.default_rng(seed)
    events, symbols, expected, transferred = scenario(rng)

    stub = []
    for symbol in symbols:
        for antenna in range(2):
            for shift in HYPOTHESES:
                detection = symbol.detection[antenna, shift]
                forward = symbol.forward_exponents[antenna] if shift == HYPOTHESES[0] else 0
                stub.append(symbol.output_or[antenna, shift] | symbol.exponent[antenna, shift] << 17
                            | detection.peak_power << 22 | detection.first_path << 54
                            | (detection.fraction & 0x7F) << 65 | forward << 72)
        for antenna in range(2):
            stub.append((symbol.phase_sums[antenna][0] & (1 << 48) - 1)
                        | (symbol.phase_sums[antenna][1] & (1 << 48) - 1) << 48)
    angles = [(value_re & (1 << 49) - 1) | (value_im & (1 << 49) - 1) << 49 | (phase & 0xFFFF) << 98
              for (value_re, value_im), phase in zip(expected.angle_inputs, expected.angle_values)]
    status = [
        SLOTS_PER_FRAME << 8 | FINAL_SLOT,
        to_unsigned(expected.timing, 24),
        to_unsigned(expected.frequency, 24),
        to_unsigned(expected.last_delay, 24),
        to_unsigned(expected.last_error, 24),
        expected.processed,
        1,
        len(transferred),
        len(expected.commands),
        len(angles),
        len(expected.releases),
        ACCEPTED_STROBES,
    ]
    prefixes = 0
    for index, length in enumerate(PREFIX):
        prefixes |= length << (9 * index)

    folder.mkdir(parents=True, exist_ok=True)
    write_words(folder / "events.hex", events, 104)
    write_words(folder / "stub.hex", stub, 96)
    write_words(folder / "commands.hex", expected.commands, 64)
    write_words(folder / "angles.hex", angles, 116)
    write_words(folder / "words.hex", transferred, 64)
    write_words(folder / "releases.hex", expected.releases, 4)
    write_words(folder / "status.hex", status, 32)
    write_words(folder / "config.hex", [SLOTS_PER_FRAME | TIMING_GAIN << 8 | FREQUENCY_GAIN << 12, prefixes], 128)
    return len(events)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default=str(ROOT / "build" / "unit_tests" / "sequencer"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    write_vectors(folder, arguments.seed)
    sources = [ROOT / "rtl" / "tae_sync.sv", ROOT / "rtl" / "tae_clock_gate.sv", ROOT / "rtl" / "tae_ready_gate.sv",
               ROOT / "tests" / "unit" / "icg_model.v", ROOT / "tests" / "unit" / "ready_gate_models.v",
               ROOT / "rtl" / "tae_sequencer.sv", ROOT / "tests" / "unit" / "sequencer_tb.sv"]
    return run_bench("sequencer_tb", sources, folder, [])


if __name__ == "__main__":
    sys.exit(main())
