import copy
import os
import sys

import numpy as np

from .capture import STROBE_WINDOW, Stream
from .channel import receive, transmit
from .registers import (CONTROL, DETECT, LOOP, NAMES, PREFIX_BASE, REFERENCE, SEQUENCE, SLOT, TIMING,
                        FREQUENCY, next_slot)
from .tae_model import EVENT_DFE_RESET, EVENT_WRITE, Model, dropped_lines

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
END = 0xFFFFFFFF
LEAD = 64
TAIL = 32

MODE_A_PREFIX = [352] + [288] * 13
MODE_B_PREFIX = [320] + [288] * 6 + [320] + [288] * 6
GAINS = (0.8 * np.exp(0.7j), 0.55 * np.exp(-2.1j))


class Case:
    def __init__(self, name, **settings):
        self.name = name
        self.mode = 0
        self.units = 1
        self.slots = 3
        self.symbols = 3
        self.mask = 0x6
        self.sequence_id = 0x155
        self.slot_preset = 19
        self.slots_per_frame = 20
        self.delay = 37
        self.fraction = 0.3
        self.offset = 0.2
        self.gains = GAINS
        self.snr_db = 10.0
        self.level = 3000.0
        self.strobe_offset = -40
        self.early_paths = []
        self.extra_writes = []
        self.seed = 1
        self.data_seed = None
        self.events = []
        self.clock_time_line = False
        self.reset_start = 0
        self.__dict__.update(settings)

    @property
    def prefix(self):
        return MODE_B_PREFIX if self.mode else MODE_A_PREFIX

    def writes(self):
        writes = []
        if self.mode:
            writes += [(PREFIX_BASE + 0, 320), (PREFIX_BASE + 7, 320)]
        writes += [(REFERENCE, self.mask), (SEQUENCE, self.sequence_id),
                   (SLOT, self.slots_per_frame << 8 | self.slot_preset)]
        writes += self.extra_writes
        writes += [(CONTROL, 1 | self.mode << 1)]
        return writes

    def slot_numbers(self):
        numbers = []
        slot = self.slot_preset
        for _ in range(self.slots):
            slot = next_slot(slot, self.slots_per_frame)
            numbers.append(slot)
        return numbers

    def header(self, samples, lines):
        return [f"mode {'B' if self.mode else 'A'}, butterfly units {self.units}",
                f"slots {self.slots} of {self.symbols} symbols, slot numbers "
                + " ".join(str(n) for n in self.slot_numbers()),
                f"reference mask 0x{self.mask:04X}, sequence id {self.sequence_id}",
                f"delay {self.delay + self.fraction} samples, offset {self.offset} subcarrier, "
                f"snr {self.snr_db} dB, level {self.level}",
                f"strobe {self.strobe_offset:+d} samples from each slot's symbol 0 start",
                *[f"early path {advance} samples ahead, gain {gain}, fraction {fraction}"
                  for advance, gain, fraction in self.early_paths],
                *([] if self.gains == GAINS else
                  ["antenna gains " + ", ".join(f"{abs(g):g} at {np.angle(g):g} rad" for g in self.gains)]),
                f"samples {samples}, lines {lines}, seed {self.seed}",
                "register writes: " + ", ".join(f"{register_name(a)}=0x{d:08X}" for a, d in self.writes())]

    # the same symbols again, earlier by a whole number of samples, with their own fraction and gain
    def early_path(self, symbols, advance, gain, fraction):
        data_rng = np.random.default_rng(self.seed if self.data_seed is None else self.data_seed)
        signal, _ = transmit(symbols, LEAD, TAIL, fraction, data_rng, self.sequence_id)
        return gain * np.concatenate([signal[advance:], np.zeros(advance, dtype=complex)])

    def build(self):
        rng = np.random.default_rng(self.seed)
        data_rng = np.random.default_rng(self.seed if self.data_seed is None else self.data_seed)
        symbols = []
        for slot_number in self.slot_numbers():
            for index in range(self.symbols):
                symbols.append((slot_number, index, self.prefix[index], bool(self.mask >> index & 1)))
        signal, starts = transmit(symbols, LEAD, TAIL, self.fraction, data_rng, self.sequence_id)
        for advance, gain, fraction in self.early_paths:
            signal = signal + self.early_path(symbols, advance, gain, fraction)
        antennas = receive(signal, self.delay, self.offset, self.gains, self.snr_db, self.level, rng)

        samples = len(signal)
        start = np.zeros(samples, dtype=bool)
        start[starts] = True
        slot_starts = starts[::self.symbols]
        strobe_samples = [s + self.strobe_offset for s in slot_starts]

        step = 2 if self.mode else 1
        lines = samples * step
        valid = np.zeros(lines, dtype=bool)
        valid[::step] = True
        flags = np.zeros(lines, dtype=bool)
        flags[::step] = start
        fields = []
        for re, im in antennas:
            for part in (re, im):
                spread = np.zeros(lines, dtype=np.int64)
                spread[::step] = part
                fields.append(spread)
        stream = Stream(valid, flags, *fields)
        strobes = [s * step for s in strobe_samples]
        return stream, strobes, samples


# A stream laid out symbol by symbol, each symbol as (slot number, index, prefix, reference, lines a
# sample), with the slot strobes and the case's events placed by (symbol, samples from its start).
class PlannedCase(Case):
    def __init__(self, name, layout, strobes, events, control, reset_symbol=None, **settings):
        super().__init__(name, **settings)
        self.layout = layout
        self.strobe_marks = strobes
        self.event_marks = events
        self.control = control
        self.reset_symbol = reset_symbol
        self.clock_time_line = True

    def writes(self):
        return [(REFERENCE, self.mask), (SEQUENCE, self.sequence_id),
                (SLOT, self.slots_per_frame << 8 | self.slot_preset), *self.extra_writes, (CONTROL, self.control)]

    def build(self):
        rng = np.random.default_rng(self.seed)
        data_rng = np.random.default_rng(self.seed if self.data_seed is None else self.data_seed)
        symbols = [(slot, index, prefix, reference) for slot, index, prefix, reference, _ in self.layout]
        signal, starts = transmit(symbols, LEAD, TAIL, self.fraction, data_rng, self.sequence_id)
        antennas = receive(signal, self.delay, self.offset, self.gains, self.snr_db, self.level, rng)

        # lines a sample, the lead and tail at their neighbours' rates
        samples = len(signal)
        steps = np.full(samples, self.layout[0][4], dtype=np.int64)
        for start, symbol in zip(starts, self.layout):
            steps[start:] = symbol[4]
        line_of = np.concatenate([[0], np.cumsum(steps)[:-1]])
        lines = int(line_of[-1] + steps[-1])

        valid = np.zeros(lines, dtype=bool)
        valid[line_of] = True
        flags = np.zeros(lines, dtype=bool)
        flags[line_of[starts]] = True
        fields = []
        for re, im in antennas:
            for part in (re, im):
                spread = np.zeros(lines, dtype=np.int64)
                spread[line_of] = part
                fields.append(spread)
        stream = Stream(valid, flags, *fields)

        def line(mark):
            symbol, offset = mark
            if not 0 <= starts[symbol] + offset < samples:
                raise ValueError(f"{self.name}: mark {mark} lies outside the stream")
            return int(line_of[starts[symbol] + offset])

        strobes = [line(mark) for mark in self.strobe_marks]
        self.events = sorted((line(mark), kind, address, data) for mark, kind, address, data in self.event_marks)
        if self.reset_symbol is not None:
            self.reset_start = line((self.reset_symbol, 0))
        self.check_windows(strobes, line_of[starts], valid)
        return stream, strobes, samples

    # A symbol start lies outside the two samples of a strobe's window edge that the ports leave open,
    # and where a dfe reset drops samples between them, at least four samples from the edge both with
    # the lines that the RTL drops and with the wider set that the interface allows.
    def check_windows(self, strobes, start_lines, valid):
        exact = np.zeros(len(valid), dtype=bool)
        bound = np.zeros(len(valid), dtype=bool)
        for line, kind, _, data in self.events:
            if kind == EVENT_DFE_RESET:
                exact[list(dropped_lines(line, data))] = True
                bound[line + 1:line + data + 9] = True
        for strobe in strobes:
            for start in start_lines:
                first, last = min(strobe, start), max(strobe, start)
                if last - first > 400:
                    continue
                for dropped in (exact, bound):
                    counted = int(np.count_nonzero(valid[first:last] & ~dropped[first:last]))
                    near = (140, 148) if dropped[first:last].any() else (143, 146)
                    if near[0] < counted < near[1]:
                        raise ValueError(f"{self.name}: start at line {start} is {counted} samples from the "
                                         f"strobe at line {strobe}")

    def header(self, samples, lines):
        text = [f"butterfly units {self.units}, sequence id {self.sequence_id}",
                f"delay {self.delay + self.fraction} samples, offset {self.offset} subcarrier, "
                f"snr {self.snr_db} dB, level {self.level}",
                f"samples {samples}, lines {lines}, seed {self.seed}",
                "register writes: " + ", ".join(f"{register_name(a)}=0x{d:08X}" for a, d in self.writes()),
                "time line on the core clock in use, 12 cycles a line on clk_hi and 6 on clk_lo",
                "",
                "symbols (slot.index prefix, * for a reference, / for mode B lines):"]
        text.append(" ".join(f"{slot}.{index}{'*' if reference else ''}{'/' if step == 2 else ''}:{prefix}"
                             for slot, index, prefix, reference, step in self.layout))
        text.append("strobes at symbol, samples: "
                    + ", ".join(f"{symbol} {offset:+d}" for symbol, offset in self.strobe_marks))
        text.append("")
        text.append("events:")
        for line, kind, address, data in self.events:
            if kind == EVENT_WRITE:
                text.append(f"line {line}: write {register_name(address)}=0x{data:08X}")
            else:
                drops = dropped_lines(line, data)
                text.append(f"line {line}: dfe reset of {data} cycles, lines {drops[0]} to {drops[-1]} dropped")
        return text


def slot_symbols(slot, count, references, prefix=MODE_A_PREFIX, step=1):
    return [(slot, index, prefix[index], index in references, step) for index in range(count)]


def write(mark, address, data):
    return (mark, EVENT_WRITE, address, data)


def dfe_reset(mark, cycles):
    return (mark, EVENT_DFE_RESET, 0, cycles)


# dfe resets against the strobe window, with REFERENCE 0x0006 in slots of three symbols. A minimum reset
# comes 10 samples after strobe 0, which is 40 samples ahead of symbol 0. Another falls at sample 20 of
# symbol 0, which strobe 1 follows 100 samples after its start. One of 8 cycles drops 11 samples between
# strobe 2 and a start 150 samples after it, 139 counted. The reset 2,000 samples after strobe 1 lies in a
# symbol that is no reference, and the one after it in the prefix of reference symbol 1 of slot 2. In
# slot 3 symbol 1 is processed and symbol 2 is cut in its prefix after its settle point, so the slot gives
# no word. Slot 4 processes nothing: symbol 1 is cut in its prefix and symbol 2's fill is abandoned, and
# its word must leave both loops as they were.
def dfe_reset_case():
    layout = [symbol for slot in range(5) for symbol in slot_symbols(slot, 3, (1, 2))]
    strobes = [(0, -40), (3, 100), (6, -150), (9, -40), (12, -40)]
    events = [dfe_reset((0, -30), 3), dfe_reset((3, 20), 3), dfe_reset((3, 2100), 3), dfe_reset((6, -90), 8),
              dfe_reset((7, 100), 3), dfe_reset((11, 200), 3), dfe_reset((13, 200), 3), dfe_reset((14, 800), 3)]
    return PlannedCase("dfe_reset", layout, strobes, events, 1, mask=0x0006, sequence_id=0x2C5, seed=21,
                       delay=33, fraction=0.4)


# Three switches of the core clock in 14-symbol slots with REFERENCE 0x2001, at strobes 143 samples
# ahead of symbol 0, on its start and 143 samples after it. Each switch meets a symbol 13 that was kept
# before it and is processed after it. The first is the index-13 symbol ahead of the first strobe. The
# samples stay at the mode A rate throughout, so a symbol on clk_lo takes twice the samples.
def clock_switch_case():
    layout = [(8, 13, 288, True, 1)]
    layout += slot_symbols(9, 14, (0, 13)) + slot_symbols(0, 14, (0, 13)) + slot_symbols(1, 2, (0,))
    strobes = [(1, -143), (15, 0), (29, 143)]
    events = [write((1, 4000), CONTROL, 1), write((15, 4000), CONTROL, 3), write((28, 1000), REFERENCE, 0x0001)]
    return PlannedCase("clock_switch", layout, strobes, events, 3, mask=0x2001, sequence_id=0x0B9, slot_preset=8,
                       slots_per_frame=10, seed=22, delay=21, fraction=0.6)


# Writes during traffic. The testbench resets the core at the start of slot 1's symbol 0, so the symbols
# after it keep index 13 until strobe 1, and REFERENCE 0x2000 makes each of them the last reference
# symbol of its slot. PREFIX_13 is lengthened before I1 settles and shortened between I2's settle point
# and its prefix end, below the count reached. The third index-13 symbol finds both halves held. In slot
# 2 PREFIX_0 is shortened before J0 settles and lengthened again after J0's frequency error. After J0's
# decision REFERENCE 0x0006 makes symbols 1 and 2 a second measurement, and enable is cleared before
# symbol 2's prefix end, so symbol 1 is processed with a phase pair and forms no word. Symbol 1 carries
# data, so its measurement is noise that no word may show. REFERENCE 0x0001 and enable are written back
# before slot 3, and strobe 2 renumbers the next symbol to 0 after its start. Its word carries that
# symbol alone, without a pair. In slot 3, PREFIX_1 is shortened and PREFIX_4 lengthened between each
# symbol's decision and its frequency error, REFERENCE bit 2 is set after symbol 2's prefix end and
# enable after symbol 5's. The mode B writes follow symbol 7's settle point: PREFIX_7 before its prefix
# end, PREFIX_0 after slot 3's symbol 0 is done. Symbol 0 of slot 4 comes at the mode B rate, renumbered
# by strobe 3 after its start.
def register_writes_case():
    index_13 = 1 << 13
    layout = [(1, 0, 352, False, 1), (1, 13, 320, True, 1), (1, 13, 352, True, 1), (1, 13, 288, True, 1)]
    layout += [(2, 0, 320, True, 1), (2, 1, 320, False, 1), (2, 2, 288, False, 1)]
    layout += [(3, 0, 352, True, 1), (3, 1, 320, True, 1)]
    layout += [(3, index, 288, index in (3, 4, 7), 1) for index in range(2, 8)]
    layout += [(4, 0, 320, True, 2)]
    strobes = [(0, -40), (4, -40), (7, 100), (15, 100)]
    events = [write((0, 420), REFERENCE, index_13),
              write((1, 60), PREFIX_BASE + 13, 320), write((2, 300), PREFIX_BASE + 13, 288),
              write((3, 1000), REFERENCE, 0x0001),
              write((4, 60), PREFIX_BASE + 0, 320), write((4, 1500), REFERENCE, 0x0006),
              write((5, 2500), CONTROL, 0), write((6, 1000), REFERENCE, 0x0001),
              write((6, 1500), PREFIX_BASE + 0, 352), write((6, 2000), CONTROL, 1),
              write((7, 2500), REFERENCE, 0x0002), write((8, 1500), PREFIX_BASE + 1, 288),
              write((9, 1000), REFERENCE, 0x0006), write((9, 2500), REFERENCE, 0x0018),
              write((11, 1500), PREFIX_BASE + 4, 320), write((11, 2500), CONTROL, 0),
              write((11, 3000), REFERENCE, 0x0020), write((12, 1000), CONTROL, 1),
              write((12, 2500), REFERENCE, 0x0080),
              write((14, 220), PREFIX_BASE + 7, 320), write((14, 1000), PREFIX_BASE + 0, 320),
              write((14, 1500), REFERENCE, 0x0001), write((14, 2000), CONTROL, 3)]
    return PlannedCase("register_writes", layout, strobes, events, 1, reset_symbol=0, mask=index_13,
                       sequence_id=0x1D3, slot_preset=0, seed=23, delay=45, fraction=0.25, offset=1.15,
                       extra_writes=[(PREFIX_BASE + 1, 320)])


# Every PREFIX write against the symbols of its index: the region of each symbol's life that it lands
# in, in counted samples from the symbol's start. A write must keep PREFIX_MARGIN counted samples from
# a settle point and a prefix end, and PREFIX_PHASE_MARGIN core cycles from a kept symbol's frequency
# error, since the ring's latency moves it by a few samples and the model's engine times are estimates.
PREFIX_MARGIN = 12
PREFIX_PHASE_MARGIN = 4000


def prefix_regions(case, model):
    symbols = model.capture.history
    text = []
    for line, time, sample, address, data in model.write_log:
        if not PREFIX_BASE <= address < PREFIX_BASE + 14:
            continue
        index = address - PREFIX_BASE
        for symbol in symbols:
            if symbol.index != index or symbol.prefix is None:
                continue
            count = sample - symbol.start_sample
            if count < 0:
                continue
            if count < STROBE_WINDOW:
                region = "A"
            elif count <= symbol.prefix:
                region = "B"
            elif symbol.kept and symbol.phase_time is not None and time < symbol.phase_time:
                region = "C"
            elif symbol.kept and symbol.phase_time is not None:
                region = "D"
            else:
                continue
            near = min(abs(count - STROBE_WINDOW), abs(count - symbol.prefix))
            if region in "AB" and near < PREFIX_MARGIN:
                raise ValueError(f"{case.name}: PREFIX_{index} write at line {line} is {near} samples from a "
                                 f"settle point or prefix end")
            if region in "CD" and abs(time - symbol.phase_time) < PREFIX_PHASE_MARGIN:
                raise ValueError(f"{case.name}: PREFIX_{index} write at line {line} is near a frequency error")
            if region in "CD" and symbol.end_time is not None and abs(time - symbol.end_time) < PREFIX_PHASE_MARGIN:
                raise ValueError(f"{case.name}: PREFIX_{index} write at line {line} is near a symbol's end")
            text.append(f"line {line}: PREFIX_{index}={data} in region {region} of slot {symbol.slot} symbol "
                        f"{index} (count {count}, settle {STROBE_WINDOW}, prefix end {symbol.prefix})")
    return ["", "prefix writes against the symbols of their index:", *text] if text else []


def config_words(case, lines, words, strobes, writes, events):
    config = [0] * 64
    config[0] = case.mode
    config[1] = lines
    config[2] = words
    config[3] = strobes
    config[4] = case.units
    config[5] = len(events)
    config[6] = int(case.clock_time_line)
    config[7] = case.reset_start
    position = 16
    for address, data in writes:
        config[position] = address
        config[position + 1] = data
        position += 2
    config[position] = END
    return config


CASES = [
    Case("mode_a", seed=11),
    Case("mode_b", mode=1, seed=12, delay=21, fraction=0.6, level=15000.0, slot_preset=8,
         slots_per_frame=10, extra_writes=[(DETECT, 0x2030)]),
    Case("offset_bin", seed=13, delay=45, fraction=0.25, offset=1.15, sequence_id=0x2A7,
         extra_writes=[(LOOP, 0x0301)]),
    Case("symbol0", seed=14, mask=0x3, delay=30, fraction=0.5, slot_preset=4, sequence_id=0x0C3,
         extra_writes=[(TIMING, 0x00FFFC18), (FREQUENCY, 0x00001000)]),
    Case("strobe_late", seed=11, strobe_offset=100),
    Case("burst_1unit", seed=16, slots=2, symbols=4, mask=0xF, delay=12, fraction=0.1,
         offset=-0.1, sequence_id=0x3FF),
    Case("no_reference", seed=17, slots=2, mask=0x0, delay=25, extra_writes=[(TIMING, 0x00000500)]),
    # the gain of the path 48 samples ahead puts its power 0.1% under the threshold in the detection that
    # gives the word's delay
    Case("early_path", seed=18, slots=1, symbols=2, mask=0x3, delay=100, fraction=0.2,
         early_paths=[(48, 0.454, 0.0), (36, 0.7, 0.0)], level=2.0, sequence_id=0x1A5,
         extra_writes=[(DETECT, 0x3040)]),
    # antenna 1 is 21 dB below antenna 0, so its FFT shifts 3 or 4 times less. In the second symbol it favours
    # hypothesis 0 and antenna 0 favours +1, nearer the offset, which wins only once the FFT exponents put the
    # two antennas' scores on one scale
    Case("unequal_gain", seed=308, slots=1, symbols=2, mask=0x3, offset=0.54, snr_db=-9.0,
         gains=(0.9 * np.exp(0.4j), 0.08 * np.exp(-1.3j))),
    dfe_reset_case(),
    clock_switch_case(),
    register_writes_case(),
]


# The two-unit set keeps every case's stimuli and events, with the expectations at 2 units. The events
# need no change there: each PREFIX write of register_writes stays in its region of every symbol, a word
# still waits across clock_switch's third switch, and dfe_reset still abandons slot 1's symbol 2.
TWO_UNIT_FOLDER = "u2"


def two_units(case):
    twin = copy.copy(case)
    twin.units = 2
    twin.name = case.name.replace("_1unit", "_2unit")
    return twin


TWO_UNIT_CASES = [two_units(case) for case in CASES]

# case sets as (folder below tests/cases, cases)
SETS = [("", CASES), (TWO_UNIT_FOLDER, TWO_UNIT_CASES)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def register_name(address):
    return NAMES.get(address, f"PREFIX_{address - PREFIX_BASE}")


def describe(case, model, samples, lines):
    text = [f"generated by python3 -m model.make_cases, do not edit",
            f"case {case.name}",
            *case.header(samples, lines),
            "",
            "slot index kept half hypothesis delay error paired fft_exponents decision end"]
    for symbol in model.symbols:
        if symbol.kept:
            r = symbol.result
            text.append(f"{symbol.slot} {symbol.index} 1 {symbol.half} {r.hypothesis:+d} {r.delay} {r.error} "
                        f"{int(r.paired)} {r.fft_exponents[0]},{r.fft_exponents[1]} "
                        f"{symbol.decision_time} {symbol.end_time}")
        else:
            text.append(f"{symbol.slot} {symbol.index} 0 - - - - - - {symbol.decision_time} -")
    text.append("")
    text.append("word time")
    for time, word in model.words:
        text.append(f"{word:016X} {time}")
    return text


def make(case, root=ROOT):
    stream, strobes, samples = case.build()
    writes = case.writes()
    events = case.events
    model = Model(case.mode, case.units, writes, case_events=events,
                  clock_time_line=case.clock_time_line, reset_start=case.reset_start).run(stream, strobes)
    regions = prefix_regions(case, model)
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    lines = stream.lines()
    write_lines(os.path.join(directory, "samples.hex"), lines)
    write_lines(os.path.join(directory, "strobes.hex"), [f"{s:08X}" for s in strobes])
    if events:
        write_lines(os.path.join(directory, "events.hex"),
                    [f"{line:08X}{kind:02X}{address:02X}{data:08X}" for line, kind, address, data in events])
    config = config_words(case, len(lines), len(model.words), len(strobes), writes, events)
    write_lines(os.path.join(directory, "config.hex"), [f"{v:08X}" for v in config])
    write_lines(os.path.join(directory, "expected.hex"), [f"{w:016X}" for _, w in model.words])
    status = [f"{a:08X}\n{v:08X}" for a, v in model.status()] + [f"{END:08X}"]
    write_lines(os.path.join(directory, "status.hex"), status)
    write_lines(os.path.join(directory, "parameters.txt"), describe(case, model, samples, len(lines)) + regions)
    return model, samples, len(lines)


def main(argv):
    status = 0
    for folder, cases in SETS:
        results = {}
        for case in cases:
            if argv and case.name not in argv:
                continue
            model, samples, lines = make(case, os.path.join(ROOT, folder))
            results[case.name] = model
            print(f"{os.path.join(folder, case.name)}: {samples} samples, {lines} lines, {len(model.words)} words, "
                  f"status {model.registers.read(7):08X}")
        if "mode_a" in results and "strobe_late" in results:
            if [w for _, w in results["mode_a"].words] != [w for _, w in results["strobe_late"].words]:
                print(f"{os.path.join(folder, 'strobe_late')} words differ from mode_a")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
