import os

from . import schedule
from .capture import Capture, Stream
from .correlator import estimates, hypothesis_pass, phase_sum
from .detector import angle, detect, frequency_error
from .fixed import saturate, to_unsigned
from .registers import (FREQUENCY, LAST_DELAY, LAST_ERROR, SLOT, STATUS, TIMING, Registers,
                        next_slot)
from .sequence import reference_signs
from .transform import fft, ifft

HYPOTHESES = (-1, 0, 1)
DECISION_ORDER = (0, -1, 1)
SCORE_LIMIT = (1 << 64) - 1
CAPTURE_LATENCY = 8
SWITCH_GAP = 16
CYCLES_PER_LINE = (12, 6)
STATUS_REGISTERS = (STATUS, TIMING, FREQUENCY, LAST_DELAY, LAST_ERROR, SLOT)

# kinds of event, each started at the dfe_clk edge that takes its line
EVENT_WRITE = 1
EVENT_DFE_RESET = 2

# A ring write is performed a few lines after it is started, and the model applies it before the
# sample of this line. The cases keep every write well clear of the samples that it affects.
WRITE_LINES = 4


# The RTL drops from the second dfe_clk edge after the fall to the fourth after the rise, which lies
# inside the interface's bound of the fall to the eighth edge after the rise.
def dropped_lines(line, cycles):
    return range(line + 2, line + cycles + 5)


class SymbolResult:
    pass


class EstimateStore:
    def __init__(self):
        self.valid = [False, False]
        self.values = [None, None]
        self.slot = 0
        self.index = 0

    def clear(self):
        self.valid = [False, False]

    def follows(self, slot, index, slots_per_frame):
        if index == 0:
            return self.index == 13 and next_slot(self.slot, slots_per_frame) == slot
        return self.index == index - 1 and self.slot == slot


def process_symbol(symbol, registers, store):
    result = SymbolResult()
    signs = reference_signs(symbol.slot, symbol.index, registers.sequence_id)

    # forward transforms
    spectra = []
    for antenna in range(2):
        samples = symbol.samples[2 * antenna:2 * antenna + 2]
        spectra.append(fft(samples[0], samples[1], symbol.input_ors[antenna]))
    result.fft_exponents = [s.exponent for s in spectra]

    # hypothesis passes
    result.detections = {}
    result.scores = {}
    result.ifft_exponents = {}
    for antenna in range(2):
        for shift in HYPOTHESES:
            scratch_re, scratch_im, output_or = hypothesis_pass(spectra[antenna].re, spectra[antenna].im,
                                                                shift, signs)
            profile = ifft(scratch_re, scratch_im, output_or)
            detection = detect(profile.re, profile.im, registers.threshold, registers.window)
            exponent = spectra[antenna].exponent + profile.exponent
            score = min((detection.peak_power >> 8) << (2 * exponent), SCORE_LIMIT)
            result.detections[antenna, shift] = detection
            result.scores[antenna, shift] = score
            result.ifft_exponents[antenna, shift] = profile.exponent

    # decision
    sums = {shift: result.scores[0, shift] + result.scores[1, shift] for shift in HYPOTHESES}
    winner = DECISION_ORDER[0]
    for shift in DECISION_ORDER[1:]:
        if sums[shift] > sums[winner]:
            winner = shift
    delay_antenna = 1 if result.scores[1, winner] > result.scores[0, winner] else 0
    result.hypothesis = winner
    result.delay_antenna = delay_antenna
    result.delay = result.detections[delay_antenna, winner].delay

    # phase passes
    follows = store.follows(symbol.slot, symbol.index, registers.slots_per_frame)
    total_re = 0
    total_im = 0
    paired = []
    for antenna in range(2):
        current = estimates(spectra[antenna].re, spectra[antenna].im, winner, signs)
        accumulate = store.valid[antenna] and follows
        if accumulate:
            sum_re, sum_im = phase_sum(current, store.values[antenna])
            total_re += sum_re
            total_im += sum_im
        paired.append(accumulate)
        if not symbol.stale:
            store.values[antenna] = current
            store.valid[antenna] = True
    if not symbol.stale:
        store.slot = symbol.slot
        store.index = symbol.index
    result.paired = paired[0] or paired[1]
    result.phase_sum = (total_re, total_im)
    result.phase = angle(total_re, total_im)
    result.error = frequency_error(winner, result.phase, symbol.prefix, result.paired)
    return result


class SlotAccumulator:
    # the measurements of one slot's processed symbols; a symbol of another slot starts it again
    def __init__(self, slot_count=None):
        self.slot_count = slot_count
        self.processed = False
        self.paired = False
        self.delay = 0
        self.error = 0
        self.hypothesis = 0

    def add(self, result, slot_count):
        if slot_count != self.slot_count:
            self.__init__(slot_count)
        self.processed = True
        self.delay = result.delay
        self.hypothesis = result.hypothesis
        if result.paired or not self.paired:
            self.error = result.error
        self.paired = self.paired or result.paired


class EngineItem:
    def __init__(self, kind, symbol, ready):
        self.kind = kind
        self.symbol = symbol
        self.ready = ready


def timing_word(timing_state, frequency_state, slot_number, hypothesis, processed, paired, clock):
    word = to_unsigned(timing_state, 24)
    word |= to_unsigned(frequency_state, 24) << 24
    word |= (slot_number & 0xFF) << 48
    word |= to_unsigned(hypothesis, 2) << 56
    word |= int(processed) << 58
    word |= int(paired) << 59
    word |= int(clock) << 60
    return word


class Model:
    def __init__(self, mode, units, writes, ready_low=(), case_events=(), clock_time_line=False, reset_start=0):
        self.mode = mode
        self.reset_start = reset_start
        self.units = units
        self.cycles_per_line = 12 if mode == 0 else 6
        self.clock_time_line = clock_time_line
        self.timed_writes = {}
        self.dropped = set()
        for line, kind, address, data in case_events:
            if kind == EVENT_WRITE:
                self.timed_writes.setdefault(line + WRITE_LINES, []).append((address, data))
            elif kind == EVENT_DFE_RESET:
                self.dropped.update(dropped_lines(line, data))
            else:
                raise ValueError(f"event kind {kind} at line {line}")
        self.registers = Registers()
        for address, data in writes:
            self.registers.write(address, data)
        self.capture = Capture()
        self.store = EstimateStore()
        self.slot = SlotAccumulator()
        self.mux_select = 0
        self.gap_until = -1
        self.half_busy_until = [-1, -1]
        self.engine_free = 0
        self.events = []
        self.symbols = []
        self.words = []
        self.presented = None
        self.queued = None
        self.ready_low = list(ready_low)
        self.write_log = []

    # sequencer events in time order
    def schedule_event(self, time, kind, item):
        self.events.append((time, len(self.events), kind, item))

    def run_events(self, until):
        while True:
            due = [event for event in self.events if event[0] <= until]
            if not due:
                return
            event = min(due)
            self.events.remove(event)
            time, _, kind, item = event
            self.handle_event(time, kind, item)

    def handle_event(self, time, kind, item):
        registers = self.registers
        if kind == "phase":
            item.symbol.result = process_symbol(item.symbol, registers, self.store)
        elif kind == "done":
            result = item.symbol.result
            registers.processed = (registers.processed + 1) & 0xFF
            registers.last_delay = saturate(result.delay, 24)
            registers.last_error = saturate(result.error, 24)
            self.slot.add(result, item.symbol.slot_count)
            if item.symbol.last:
                self.issue_word(time, item.symbol)
        elif kind == "word":
            self.issue_word(time, item.symbol)

    # the word of the symbol's slot; a slot whose symbols were none of them processed updates nothing
    def issue_word(self, time, symbol):
        registers = self.registers
        slot_number = symbol.slot
        slot = self.slot
        if slot.slot_count != symbol.slot_count:
            slot = SlotAccumulator(symbol.slot_count)
        if slot.processed:
            registers.timing_state = saturate(registers.timing_state + (slot.delay >> registers.timing_gain), 24)
            registers.frequency_state = saturate(
                registers.frequency_state + (slot.error >> registers.frequency_gain), 24)
        word = timing_word(registers.timing_state, registers.frequency_state,
                           next_slot(slot_number, registers.slots_per_frame),
                           slot.hypothesis if slot.processed else 0, slot.processed, slot.paired,
                           self.mux_select)
        self.slot = SlotAccumulator()
        self.deliver(time, word)

    # presented word and a one-deep queue behind it
    def deliver(self, time, word):
        self.settle_output(time)
        entry = [time, word]
        if self.presented is None:
            self.presented = entry
        elif self.queued is None:
            self.queued = entry
        else:
            self.registers.replaced = (self.registers.replaced + 1) & 0xFF
            self.words.remove(self.queued)
            self.queued = entry
        self.words.append(entry)

    def settle_output(self, time):
        while self.presented is not None:
            taken = self.take_time(self.presented[0])
            if taken > time:
                return
            self.presented = self.queued
            self.queued = None
            if self.presented is not None:
                self.presented[0] = max(self.presented[0], taken + 1)

    def take_time(self, time):
        for low_start, low_end in self.ready_low:
            if low_start <= time < low_end:
                return low_end
        return time

    # engine queue in decision order
    def enqueue(self, item):
        start = max(item.ready, self.engine_free)
        if item.kind == "symbol":
            symbol = item.symbol
            window = self.registers.window
            symbol.start_time = start
            symbol.phase_time = start + schedule.phase_pass_offset(self.units, window)
            symbol.end_time = start + schedule.symbol_cycles(self.units, window)
            self.half_busy_until[symbol.half] = symbol.end_time
            self.engine_free = symbol.end_time
            self.schedule_event(symbol.phase_time, "phase", item)
            self.schedule_event(symbol.end_time, "done", item)
        else:
            end = start + schedule.WORD_CYCLES
            self.engine_free = end
            self.schedule_event(end, "word", item)

    def strobe(self, time):
        if time < self.gap_until:
            return
        registers = self.registers
        registers.slot_number = next_slot(registers.slot_number, registers.slots_per_frame)
        # a symbol kept before a switching strobe sets no estimate, whenever it is processed
        if registers.clock_select != self.mux_select:
            self.mux_select = registers.clock_select
            self.store.clear()
            self.gap_until = time + SWITCH_GAP
            for symbol in self.symbols:
                if symbol.kept and symbol.result is None:
                    symbol.stale = True
        self.capture.strobe(registers.slot_number)

    def decide(self, symbol, time, values):
        registers = self.registers
        symbol.decision_time = time
        symbol.last = symbol.index == registers.last_reference_index()
        free = [half for half in (0, 1) if self.half_busy_until[half] <= time]
        self.symbols.append(symbol)
        if not free:
            symbol.kept = False
            registers.skipped = (registers.skipped + 1) & 0xFFFF
            if symbol.last:
                self.enqueue(EngineItem("word", symbol, time))
            return
        symbol.kept = True
        symbol.half = free[0]
        self.half_busy_until[symbol.half] = float("inf")
        self.capture.keep(symbol, values)

    # an abandoned fill counts as skipped, frees its half, and ends its slot as a skipped symbol would
    def drop(self, time):
        symbol = self.capture.drop()
        if symbol is None:
            return
        registers = self.registers
        symbol.kept = False
        registers.skipped = (registers.skipped + 1) & 0xFFFF
        self.half_busy_until[symbol.half] = time
        if symbol.last:
            self.enqueue(EngineItem("word", symbol, time))

    def run(self, stream, strobe_lines):
        strobe_lines = sorted(strobe_lines)
        strobe_position = 0
        sample_number = 0
        time = 0
        for line in range(len(stream)):
            if not self.clock_time_line:
                time = line * self.cycles_per_line
            while strobe_position < len(strobe_lines) and strobe_lines[strobe_position] == line:
                self.run_events(time)
                self.strobe(time)
                strobe_position += 1
            for address, data in self.timed_writes.get(line, ()):
                self.run_events(time)
                self.registers.write(address, data)
                self.write_log.append((line - WRITE_LINES, time, sample_number, address, data))
            if stream.valid[line] and line in self.dropped:
                self.run_events(time)
                self.drop(time)
            elif stream.valid[line]:
                self.take(stream, line, time, sample_number)
                sample_number += 1
            time += CYCLES_PER_LINE[self.mux_select]
        self.run_events(float("inf"))
        return self

    # The testbench resets the core at the start of line reset_start, which the reset drops, so the
    # index stays 13. The case's configuration is written again after the reset.
    def take(self, stream, line, time, sample_number):
        values = stream.samples[:, line]
        start = bool(stream.start[line]) and line != self.reset_start
        events = self.capture.sample(start, values, self.registers, sample_number)
        for kind, symbol in events:
            self.run_events(time)
            if kind == "decide":
                self.decide(symbol, time, values)
            elif kind == "filled":
                self.enqueue(EngineItem("symbol", symbol, time + CAPTURE_LATENCY))

    def status(self):
        return [(address, self.registers.read(address)) for address in STATUS_REGISTERS]


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def event_fields(value):
    return value >> 48, (value >> 40) & 0xFF, (value >> 32) & 0xFF, value & 0xFFFFFFFF


def load_case(directory):
    config = [int(v, 16) for v in read_hex(os.path.join(directory, "config.hex"))]
    stream = Stream.from_lines(read_hex(os.path.join(directory, "samples.hex")))
    strobes = [int(v, 16) for v in read_hex(os.path.join(directory, "strobes.hex"))]
    writes = []
    for k in range(16, 48, 2):
        if config[k] == 0xFFFFFFFF:
            break
        writes.append((config[k], config[k + 1]))
    events = []
    if config[5]:
        events = [event_fields(int(v, 16)) for v in read_hex(os.path.join(directory, "events.hex"))]
        if len(events) != config[5]:
            raise ValueError(f"{directory}: {len(events)} events, config says {config[5]}")
    return config, stream, strobes, writes, events


def run_case(directory):
    config, stream, strobes, writes, events = load_case(directory)
    model = Model(config[0], config[4], writes, case_events=events, clock_time_line=bool(config[6] & 1),
                  reset_start=config[7])
    return model.run(stream, strobes)
