import numpy as np

from .fixed import magnitude_or

STROBE_WINDOW = 144
BODY = 4096
LAST_INDEX = 13


class Stream:
    def __init__(self, valid, start, ant0_re, ant0_im, ant1_re, ant1_im):
        self.valid = np.asarray(valid, dtype=bool)
        self.start = np.asarray(start, dtype=bool)
        self.samples = np.stack([np.asarray(v, dtype=np.int64) for v in (ant0_re, ant0_im, ant1_re, ant1_im)])

    def __len__(self):
        return len(self.valid)

    def lines(self):
        fields = (self.samples & 0xFFFF).astype(np.uint64)
        data = fields[0] | fields[1] << np.uint64(16) | fields[2] << np.uint64(32) | fields[3] << np.uint64(48)
        flags = self.start.astype(np.uint64) << np.uint64(1) | self.valid.astype(np.uint64)
        return [f"{int(f):04X}{int(d):016X}" for f, d in zip(flags, data)]

    @classmethod
    def from_lines(cls, lines):
        values = [int(line, 16) for line in lines]
        valid = [(v >> 64) & 1 for v in values]
        start = [(v >> 65) & 1 for v in values]
        fields = np.array([[(v >> (16 * k)) & 0xFFFF for k in range(4)] for v in values], dtype=np.int64)
        fields = np.where(fields >= 32768, fields - 65536, fields)
        return cls(valid, start, fields[:, 0], fields[:, 1], fields[:, 2], fields[:, 3])


class Symbol:
    def __init__(self, start_sample, index):
        self.start_sample = start_sample
        self.index = index
        self.slot = None
        self.slot_count = None
        self.kept = None
        self.last = False
        self.half = None
        self.decision_time = None
        self.fill_time = None
        self.samples = None
        self.input_ors = None
        self.start_time = None
        self.phase_time = None
        self.end_time = None
        self.result = None
        self.prefix = None
        self.damaged = False
        self.stale = False


class Capture:
    def __init__(self):
        self.index = LAST_INDEX
        self.symbol = None
        self.symbol_sample = 0
        self.strobe_age = None
        self.filling = None
        self.fill_position = 0
        self.buffer = None
        self.history = []
        # accepted strobes so far; a symbol's slot is told apart by it, since slot numbers repeat
        self.slot_count = 0

    def strobe(self, slot_number):
        self.slot_count += 1
        # a symbol that began up to 144 samples before the strobe is symbol 0
        if self.symbol is not None and self.symbol_sample <= STROBE_WINDOW:
            self.symbol.index = 0
            self.symbol.slot = slot_number
            self.symbol.slot_count = self.slot_count
            self.index = 0
            self.strobe_age = None
        else:
            self.strobe_age = 0

    def sample(self, start, values, registers, sample_number):
        events = []
        if start:
            if self.filling is not None:
                raise ValueError(f"symbol start at sample {sample_number} inside a captured symbol")
            if self.strobe_age is not None and self.strobe_age < STROBE_WINDOW:
                self.index = 0
                self.strobe_age = None
            else:
                self.index = min(self.index + 1, LAST_INDEX)
            self.symbol = Symbol(sample_number, self.index)
            self.symbol.slot = registers.slot_number
            self.symbol.slot_count = self.slot_count
            self.history.append(self.symbol)
            self.symbol_sample = 0

        if self.strobe_age is not None:
            self.strobe_age += 1
            if self.strobe_age >= STROBE_WINDOW:
                self.strobe_age = None

        if self.symbol is None:
            return events

        # The index is settled once the count has passed the strobe window. The symbol then latches
        # the PREFIX value of its index, and its one prefix end is where the count equals that value.
        symbol = self.symbol
        if self.symbol_sample == STROBE_WINDOW:
            symbol.prefix = registers.prefix[symbol.index]
        if symbol.prefix is not None and self.symbol_sample == symbol.prefix:
            reference = registers.enable and (registers.reference_mask >> symbol.index) & 1
            if reference and not symbol.damaged:
                events.append(("decide", symbol))
        if self.filling is symbol:
            self.buffer[:, self.fill_position] = values
            self.fill_position += 1
            if self.fill_position == BODY:
                symbol.samples = self.buffer
                symbol.input_ors = (magnitude_or(self.buffer[0], self.buffer[1]),
                                    magnitude_or(self.buffer[2], self.buffer[3]))
                self.filling = None
                events.append(("filled", symbol))
        self.symbol_sample += 1
        return events

    # A dfe reset drops the line. A symbol that loses a sample before its prefix ends is never
    # decided, and a fill in progress is abandoned.
    def drop(self):
        symbol = self.symbol
        if symbol is not None and (symbol.prefix is None or self.symbol_sample <= symbol.prefix):
            symbol.damaged = True
        if self.filling is None:
            return None
        symbol = self.filling
        self.filling = None
        return symbol

    def keep(self, symbol, values):
        self.filling = symbol
        self.buffer = np.zeros((4, BODY), dtype=np.int64)
        self.buffer[:, 0] = values
        self.fill_position = 1


def pack_words(re, im):
    # word w holds positions 4w to 4w+3, lane m in bits 32m+31:32m with I low
    words = []
    for w in range(BODY // 4):
        value = 0
        for lane in range(4):
            p = 4 * w + lane
            value |= ((int(im[p]) & 0xFFFF) << 16 | (int(re[p]) & 0xFFFF)) << (32 * lane)
        words.append(value)
    return words
