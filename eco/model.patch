--- a/model/README.rst
+++ b/model/README.rst
@@ -3,10 +3,10 @@
 
 The reference model computes, bit for bit, the timing words and the final
 register values that ``astoria_tae`` gives for a sample stream, a list of slot
-strobes and a set of register writes. It follows the Arithmetic, Processing
-schedule and Capture sections of the specification, and the testbench compares
-the RTL against the files that it writes into ``tests/cases``. It needs
-Python 3 and numpy.
+strobes, a set of register writes and a list of events during the stream. It
+follows the Arithmetic, Processing schedule and Capture sections of the
+specification, and the testbench compares the RTL against the files that it
+writes into ``tests/cases``. It needs Python 3 and numpy.
 
 Running it
 ----------
@@ -55,16 +55,17 @@
        vectoring angle and the frequency error
    * - ``capture``
      - sample stream and its file format, symbol numbering around the slot
-       strobe, prefix removal, reference gating, magnitude ORs, and packing
-       of four samples to a 128-bit word
+       strobe, prefix end and reference gating, samples dropped in a ``dfe``
+       reset, magnitude ORs, and packing of four samples to a 128-bit word
    * - ``registers``
      - register map, reset values, reads and writes, slot number advance
    * - ``schedule``
      - cycle estimate of the engine for each step of a reference symbol
    * - ``tae_model``
-     - processing of one kept symbol, the stored estimates, the sequencer's
-       slot logic, loop filters, timing word and word queue, and the time line
-       that ties capture, engine and sequencer together
+     - processing of one kept symbol, the stored estimates and the symbols
+       kept before a clock switch, the sequencer's slot logic, loop filters,
+       timing word and word queue, the case's events, and the time line that
+       ties capture, engine and sequencer together
    * - ``channel``, ``make_cases``
      - stimulus and the case files
    * - ``selftest``
@@ -83,6 +84,34 @@
 reference symbols are skipped and in what order words and clock switches
 meet, and the cases keep every such event far from its neighbours.
 
+A case with events counts 12 cycles a line while the core runs on ``clk_hi``
+and 6 on ``clk_lo``, whatever the case's mode, so that a symbol processed on
+``clk_lo`` takes twice the lines of one on ``clk_hi``.
+
+Events
+------
+
+A case may give register writes and ``dfe`` resets at lines of
+``samples.hex`` (file ``events.hex``). The model performs a write before the
+sample four lines after the one given, since the ring takes a few lines to
+deliver it, and the cases keep every write well clear of the samples that it
+affects. A ``dfe`` reset given at line ``i`` for ``n`` cycles drops lines
+``i + 2`` to ``i + n + 4``, which is what the RTL drops, from the second
+``dfe_clk`` edge after the fall to the fourth after the rise. The interface
+promises only the bound up to the eighth edge after the rise, and ``make_cases``
+refuses a case in which a symbol start lies within four counted samples of a
+strobe window's edge under either count.
+
+Capture counts only the samples that it sees. A symbol that loses a sample
+before its prefix ends is never decided, a fill that loses one is abandoned
+and counted as skipped, and a dropped symbol start does not advance the
+index. The prefix ends at most once a symbol, at the sample whose count
+equals the ``PREFIX`` value held then, so a write that shortens the prefix
+below the count leaves the symbol undecided. A symbol kept before a strobe that
+switches the core clock sets no channel estimate, and the switch clears the
+stored ones. The frequency error reads ``PREFIX`` when the phase passes
+run.
+
 Cycle estimate
 --------------
 
@@ -164,11 +193,10 @@
 What is not modeled
 -------------------
 
-The model has no clock-domain crossing, ring, scan or reset behaviour, and
-no read or write lanes. It does not model a ``dfe`` or core reset in the
-middle of a run, register writes during a run, or a symbol that starts while
-capture is still filling the previous one. Its event times are estimates, so
-it gives no cycle-exact port timing, and the ``CYCLES`` register is not
-modeled. Strobes within a sample or two of the 144-sample window edges
+The model has no clock-domain crossing, ring, scan or core reset behaviour,
+and no read or write lanes. It does not model a core reset in the middle of
+a run, or a symbol that starts while capture is still filling the previous
+one. Its event times are estimates, so it gives no cycle-exact port timing,
+and the ``CYCLES`` register is not modeled. Strobes within a sample or two of the 144-sample window edges
 depend on the crossing latency, and the model takes them as if the window
 were exact.
--- a/model/capture.py
+++ b/model/capture.py
@@ -48,6 +48,9 @@
         self.phase_time = None
         self.end_time = None
         self.result = None
+        self.prefix_done = False
+        self.damaged = False
+        self.stale = False
 
 
 class Capture:
@@ -92,9 +95,12 @@
         if self.symbol is None:
             return events
 
+        # at most one prefix end a symbol, where the count equals its PREFIX value
         symbol = self.symbol
-        if self.symbol_sample == registers.prefix[symbol.index]:
-            if registers.enable and (registers.reference_mask >> symbol.index) & 1:
+        if not symbol.prefix_done and self.symbol_sample == registers.prefix[symbol.index]:
+            symbol.prefix_done = True
+            reference = registers.enable and (registers.reference_mask >> symbol.index) & 1
+            if reference and not symbol.damaged:
                 events.append(("decide", symbol))
         if self.filling is symbol:
             self.buffer[:, self.fill_position] = values
@@ -108,6 +114,17 @@
         self.symbol_sample += 1
         return events
 
+    # A dfe reset drops the line. A symbol that loses a sample before its prefix ends is never
+    # decided, and a fill in progress is abandoned.
+    def drop(self):
+        if self.symbol is not None and not self.symbol.prefix_done:
+            self.symbol.damaged = True
+        if self.filling is None:
+            return None
+        symbol = self.filling
+        self.filling = None
+        return symbol
+
     def keep(self, symbol, values):
         self.filling = symbol
         self.buffer = np.zeros((4, BODY), dtype=np.int64)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,7 +7,7 @@
 from .channel import receive, transmit
 from .registers import (CONTROL, DETECT, LOOP, NAMES, PREFIX_BASE, REFERENCE, SEQUENCE, SLOT, TIMING,
                         FREQUENCY, next_slot)
-from .tae_model import Model
+from .tae_model import EVENT_DFE_RESET, EVENT_WRITE, Model, dropped_lines
 
 ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 END = 0xFFFFFFFF
@@ -41,6 +41,8 @@
         self.extra_writes = []
         self.seed = 1
         self.data_seed = None
+        self.events = []
+        self.clock_time_line = False
         self.__dict__.update(settings)
 
     @property
@@ -65,6 +67,21 @@
             numbers.append(slot)
         return numbers
 
+    def header(self, samples, lines):
+        return [f"mode {'B' if self.mode else 'A'}, butterfly units {self.units}",
+                f"slots {self.slots} of {self.symbols} symbols, slot numbers "
+                + " ".join(str(n) for n in self.slot_numbers()),
+                f"reference mask 0x{self.mask:04X}, sequence id {self.sequence_id}",
+                f"delay {self.delay + self.fraction} samples, offset {self.offset} subcarrier, "
+                f"snr {self.snr_db} dB, level {self.level}",
+                f"strobe {self.strobe_offset:+d} samples from each slot's symbol 0 start",
+                *[f"early path {advance} samples ahead, gain {gain}, fraction {fraction}"
+                  for advance, gain, fraction in self.early_paths],
+                *([] if self.gains == GAINS else
+                  ["antenna gains " + ", ".join(f"{abs(g):g} at {np.angle(g):g} rad" for g in self.gains)]),
+                f"samples {samples}, lines {lines}, seed {self.seed}",
+                "register writes: " + ", ".join(f"{register_name(a)}=0x{d:08X}" for a, d in self.writes())]
+
     # the same symbols again, earlier by a whole number of samples, with their own fraction and gain
     def early_path(self, symbols, advance, gain, fraction):
         data_rng = np.random.default_rng(self.seed if self.data_seed is None else self.data_seed)
@@ -106,13 +123,176 @@
         return stream, strobes, samples
 
 
-def config_words(case, lines, words, strobes, writes):
+# A stream laid out symbol by symbol, each symbol as (slot number, index, prefix, reference, lines a
+# sample), with the slot strobes and the case's events placed by (symbol, samples from its start).
+class PlannedCase(Case):
+    def __init__(self, name, layout, strobes, events, control, **settings):
+        super().__init__(name, **settings)
+        self.layout = layout
+        self.strobe_marks = strobes
+        self.event_marks = events
+        self.control = control
+        self.clock_time_line = True
+
+    def writes(self):
+        return [(REFERENCE, self.mask), (SEQUENCE, self.sequence_id),
+                (SLOT, self.slots_per_frame << 8 | self.slot_preset), *self.extra_writes, (CONTROL, self.control)]
+
+    def build(self):
+        rng = np.random.default_rng(self.seed)
+        data_rng = np.random.default_rng(self.seed if self.data_seed is None else self.data_seed)
+        symbols = [(slot, index, prefix, reference) for slot, index, prefix, reference, _ in self.layout]
+        signal, starts = transmit(symbols, LEAD, TAIL, self.fraction, data_rng, self.sequence_id)
+        antennas = receive(signal, self.delay, self.offset, self.gains, self.snr_db, self.level, rng)
+
+        # lines a sample, the lead and tail at their neighbours' rates
+        samples = len(signal)
+        steps = np.full(samples, self.layout[0][4], dtype=np.int64)
+        for start, symbol in zip(starts, self.layout):
+            steps[start:] = symbol[4]
+        line_of = np.concatenate([[0], np.cumsum(steps)[:-1]])
+        lines = int(line_of[-1] + steps[-1])
+
+        valid = np.zeros(lines, dtype=bool)
+        valid[line_of] = True
+        flags = np.zeros(lines, dtype=bool)
+        flags[line_of[starts]] = True
+        fields = []
+        for re, im in antennas:
+            for part in (re, im):
+                spread = np.zeros(lines, dtype=np.int64)
+                spread[line_of] = part
+                fields.append(spread)
+        stream = Stream(valid, flags, *fields)
+
+        def line(mark):
+            symbol, offset = mark
+            if not 0 <= starts[symbol] + offset < samples:
+                raise ValueError(f"{self.name}: mark {mark} lies outside the stream")
+            return int(line_of[starts[symbol] + offset])
+
+        strobes = [line(mark) for mark in self.strobe_marks]
+        self.events = sorted((line(mark), kind, address, data) for mark, kind, address, data in self.event_marks)
+        self.check_windows(strobes, line_of[starts], valid)
+        return stream, strobes, samples
+
+    # A symbol start lies outside the two samples of a strobe's window edge that the ports leave open,
+    # and where a dfe reset drops samples between them, at least four samples from the edge both with
+    # the lines that the RTL drops and with the wider set that the interface allows.
+    def check_windows(self, strobes, start_lines, valid):
+        exact = np.zeros(len(valid), dtype=bool)
+        bound = np.zeros(len(valid), dtype=bool)
+        for line, kind, _, data in self.events:
+            if kind == EVENT_DFE_RESET:
+                exact[list(dropped_lines(line, data))] = True
+                bound[line + 1:line + data + 9] = True
+        for strobe in strobes:
+            for start in start_lines:
+                first, last = min(strobe, start), max(strobe, start)
+                if last - first > 400:
+                    continue
+                for dropped in (exact, bound):
+                    counted = int(np.count_nonzero(valid[first:last] & ~dropped[first:last]))
+                    near = (140, 148) if dropped[first:last].any() else (143, 146)
+                    if near[0] < counted < near[1]:
+                        raise ValueError(f"{self.name}: start at line {start} is {counted} samples from the "
+                                         f"strobe at line {strobe}")
+
+    def header(self, samples, lines):
+        text = [f"butterfly units {self.units}, sequence id {self.sequence_id}",
+                f"delay {self.delay + self.fraction} samples, offset {self.offset} subcarrier, "
+                f"snr {self.snr_db} dB, level {self.level}",
+                f"samples {samples}, lines {lines}, seed {self.seed}",
+                "register writes: " + ", ".join(f"{register_name(a)}=0x{d:08X}" for a, d in self.writes()),
+                "time line on the core clock in use, 12 cycles a line on clk_hi and 6 on clk_lo",
+                "",
+                "symbols (slot.index prefix, * for a reference, / for mode B lines):"]
+        text.append(" ".join(f"{slot}.{index}{'*' if reference else ''}{'/' if step == 2 else ''}:{prefix}"
+                             for slot, index, prefix, reference, step in self.layout))
+        text.append("strobes at symbol, samples: "
+                    + ", ".join(f"{symbol} {offset:+d}" for symbol, offset in self.strobe_marks))
+        text.append("")
+        text.append("events:")
+        for line, kind, address, data in self.events:
+            if kind == EVENT_WRITE:
+                text.append(f"line {line}: write {register_name(address)}=0x{data:08X}")
+            else:
+                drops = dropped_lines(line, data)
+                text.append(f"line {line}: dfe reset of {data} cycles, lines {drops[0]} to {drops[-1]} dropped")
+        return text
+
+
+def slot_symbols(slot, count, references, prefix=MODE_A_PREFIX, step=1):
+    return [(slot, index, prefix[index], index in references, step) for index in range(count)]
+
+
+def write(mark, address, data):
+    return (mark, EVENT_WRITE, address, data)
+
+
+def dfe_reset(mark, cycles):
+    return (mark, EVENT_DFE_RESET, 0, cycles)
+
+
+# dfe resets against the strobe window, with REFERENCE 0x000C in slots of four symbols. A minimum reset
+# comes 10 samples after strobe 0, which is 40 samples ahead of symbol 0. Another falls at sample 20 of
+# symbol 0, which strobe 1 follows 100 samples after its start. One of 8 cycles drops 11 samples between
+# strobe 2 and a start 150 samples after it, 139 counted. The reset 2,000 samples after strobe 1 lies in a
+# symbol that is no reference, and the last one in the prefix of reference symbol 2 of slot 2.
+def dfe_reset_case():
+    layout = [symbol for slot in range(3) for symbol in slot_symbols(slot, 4, (2, 3))]
+    strobes = [(0, -40), (4, 100), (8, -150)]
+    events = [dfe_reset((0, -30), 3), dfe_reset((4, 20), 3), dfe_reset((4, 2100), 3), dfe_reset((8, -90), 8),
+              dfe_reset((10, 100), 3)]
+    return PlannedCase("dfe_reset", layout, strobes, events, 1, mask=0x000C, sequence_id=0x2C5, seed=21,
+                       delay=33, fraction=0.4)
+
+
+# Three switches of the core clock in 14-symbol slots with REFERENCE 0x2001, at strobes 143 samples
+# ahead of symbol 0, on its start and 143 samples after it. Each switch meets a symbol 13 that was kept
+# before it and is processed after it. The first is the index-13 symbol ahead of the first strobe. The
+# samples stay at the mode A rate throughout, so a symbol on clk_lo takes twice the samples.
+def clock_switch_case():
+    layout = [(8, 13, 288, True, 1)]
+    layout += slot_symbols(9, 14, (0, 13)) + slot_symbols(0, 14, (0, 13)) + slot_symbols(1, 2, (0,))
+    strobes = [(1, -143), (15, 0), (29, 143)]
+    events = [write((1, 4000), CONTROL, 1), write((15, 4000), CONTROL, 3), write((28, 1000), REFERENCE, 0x0001)]
+    return PlannedCase("clock_switch", layout, strobes, events, 3, mask=0x2001, sequence_id=0x0B9, slot_preset=8,
+                       slots_per_frame=10, seed=22, delay=21, fraction=0.6)
+
+
+# Writes during traffic, with REFERENCE 0x00C0 from the start. The core reset at slot 1's first symbol
+# leaves REFERENCE at 0x0001 until it is written back. In slot 2 PREFIX_7 is lengthened to 320 at sample
+# 292 of symbol 7, after its decision. In slot 3 (REFERENCE 0x00E0) it is shortened to 288 at sample 292
+# of symbol 7, which finds both halves held. Later in slot 3 enable is set at sample 1,000 of symbol 9,
+# and REFERENCE bit 10 at sample 1,000 of symbol 10, each then the slot's last reference symbol. The
+# writes for mode B follow from 48,400 samples after the strobe, and symbol 0 of slot 4 comes at the
+# mode B rate.
+def register_writes_case():
+    layout = slot_symbols(1, 1, ()) + slot_symbols(2, 8, (6, 7))
+    layout += slot_symbols(3, 12, (5, 6, 7), MODE_A_PREFIX[:7] + [320] + MODE_A_PREFIX[8:])
+    layout += slot_symbols(4, 1, (0,), MODE_B_PREFIX, step=2)
+    strobes = [(0, -40), (1, -40), (9, -40), (21, -40)]
+    switch = -40 + 48400
+    events = [write((0, 420), REFERENCE, 0x00C0), write((8, 292), PREFIX_BASE + 7, 320),
+              write((9, 2000), REFERENCE, 0x00E0), write((16, 292), PREFIX_BASE + 7, 288),
+              write((17, 1000), CONTROL, 0), write((17, 2000), REFERENCE, 0x02E0), write((18, 1000), CONTROL, 1),
+              write((18, 2000), REFERENCE, 0x00E0), write((19, 1000), REFERENCE, 0x04E0),
+              write((9, switch), PREFIX_BASE + 0, 320), write((9, switch + 1000), PREFIX_BASE + 7, 320),
+              write((9, switch + 2000), REFERENCE, 0x0001), write((9, switch + 3000), CONTROL, 3)]
+    return PlannedCase("register_writes", layout, strobes, events, 1, mask=0x00C0, sequence_id=0x1D3,
+                       slot_preset=0, seed=23, delay=45, fraction=0.25, offset=1.15)
+
+
+def config_words(case, lines, words, strobes, writes, events):
     config = [0] * 64
     config[0] = case.mode
     config[1] = lines
     config[2] = words
     config[3] = strobes
     config[4] = case.units
+    config[5] = len(events)
+    config[6] = int(case.clock_time_line)
     position = 16
     for address, data in writes:
         config[position] = address
@@ -144,6 +324,9 @@
     # two antennas' scores on one scale
     Case("unequal_gain", seed=308, slots=1, symbols=2, mask=0x3, offset=0.54, snr_db=-9.0,
          gains=(0.9 * np.exp(0.4j), 0.08 * np.exp(-1.3j))),
+    dfe_reset_case(),
+    clock_switch_case(),
+    register_writes_case(),
 ]
 
 
@@ -152,23 +335,14 @@
         handle.write("\n".join(lines) + "\n")
 
 
+def register_name(address):
+    return NAMES.get(address, f"PREFIX_{address - PREFIX_BASE}")
+
+
 def describe(case, model, samples, lines):
     text = [f"generated by python3 -m model.make_cases, do not edit",
             f"case {case.name}",
-            f"mode {'B' if case.mode else 'A'}, butterfly units {case.units}",
-            f"slots {case.slots} of {case.symbols} symbols, slot numbers "
-            + " ".join(str(n) for n in case.slot_numbers()),
-            f"reference mask 0x{case.mask:04X}, sequence id {case.sequence_id}",
-            f"delay {case.delay + case.fraction} samples, offset {case.offset} subcarrier, "
-            f"snr {case.snr_db} dB, level {case.level}",
-            f"strobe {case.strobe_offset:+d} samples from each slot's symbol 0 start",
-            *[f"early path {advance} samples ahead, gain {gain}, fraction {fraction}"
-              for advance, gain, fraction in case.early_paths],
-            *([] if case.gains == GAINS else
-              ["antenna gains " + ", ".join(f"{abs(g):g} at {np.angle(g):g} rad" for g in case.gains)]),
-            f"samples {samples}, lines {lines}, seed {case.seed}",
-            "register writes: " + ", ".join(f"{NAMES.get(a, f'PREFIX_{a - PREFIX_BASE}')}=0x{d:08X}"
-                                            for a, d in case.writes()),
+            *case.header(samples, lines),
             "",
             "slot index kept half hypothesis delay error paired fft_exponents decision end"]
     for symbol in model.symbols:
@@ -189,13 +363,18 @@
 def make(case, root=ROOT):
     stream, strobes, samples = case.build()
     writes = case.writes()
-    model = Model(case.mode, case.units, writes).run(stream, strobes)
+    events = case.events
+    model = Model(case.mode, case.units, writes, case_events=events,
+                  clock_time_line=case.clock_time_line).run(stream, strobes)
     directory = os.path.join(root, case.name)
     os.makedirs(directory, exist_ok=True)
     lines = stream.lines()
     write_lines(os.path.join(directory, "samples.hex"), lines)
     write_lines(os.path.join(directory, "strobes.hex"), [f"{s:08X}" for s in strobes])
-    config = config_words(case, len(lines), len(model.words), len(strobes), writes)
+    if events:
+        write_lines(os.path.join(directory, "events.hex"),
+                    [f"{line:08X}{kind:02X}{address:02X}{data:08X}" for line, kind, address, data in events])
+    config = config_words(case, len(lines), len(model.words), len(strobes), writes, events)
     write_lines(os.path.join(directory, "config.hex"), [f"{v:08X}" for v in config])
     write_lines(os.path.join(directory, "expected.hex"), [f"{w:016X}" for _, w in model.words])
     status = [f"{a:08X}\n{v:08X}" for a, v in model.status()] + [f"{END:08X}"]
--- a/model/tae_model.py
+++ b/model/tae_model.py
@@ -15,8 +15,23 @@
 SCORE_LIMIT = (1 << 64) - 1
 CAPTURE_LATENCY = 8
 SWITCH_GAP = 16
+CYCLES_PER_LINE = (12, 6)
 STATUS_REGISTERS = (STATUS, TIMING, FREQUENCY, LAST_DELAY, LAST_ERROR, SLOT)
 
+# kinds of event, each started at the dfe_clk edge that takes its line
+EVENT_WRITE = 1
+EVENT_DFE_RESET = 2
+
+# A ring write is performed a few lines after it is started, and the model applies it before the
+# sample of this line. The cases keep every write well clear of the samples that it affects.
+WRITE_LINES = 4
+
+
+# The RTL drops from the second dfe_clk edge after the fall to the fourth after the rise, which lies
+# inside the interface's bound of the fall to the eighth edge after the rise.
+def dropped_lines(line, cycles):
+    return range(line + 2, line + cycles + 5)
+
 
 class SymbolResult:
     pass
@@ -89,10 +104,12 @@
             total_re += sum_re
             total_im += sum_im
         paired.append(accumulate)
-        store.values[antenna] = current
-        store.valid[antenna] = True
-    store.slot = symbol.slot
-    store.index = symbol.index
+        if not symbol.stale:
+            store.values[antenna] = current
+            store.valid[antenna] = True
+    if not symbol.stale:
+        store.slot = symbol.slot
+        store.index = symbol.index
     result.paired = paired[0] or paired[1]
     result.phase_sum = (total_re, total_im)
     result.phase = angle(total_re, total_im)
@@ -136,10 +153,20 @@
 
 
 class Model:
-    def __init__(self, mode, units, writes, ready_low=()):
+    def __init__(self, mode, units, writes, ready_low=(), case_events=(), clock_time_line=False):
         self.mode = mode
         self.units = units
         self.cycles_per_line = 12 if mode == 0 else 6
+        self.clock_time_line = clock_time_line
+        self.timed_writes = {}
+        self.dropped = set()
+        for line, kind, address, data in case_events:
+            if kind == EVENT_WRITE:
+                self.timed_writes.setdefault(line + WRITE_LINES, []).append((address, data))
+            elif kind == EVENT_DFE_RESET:
+                self.dropped.update(dropped_lines(line, data))
+            else:
+                raise ValueError(f"event kind {kind} at line {line}")
         self.registers = Registers()
         for address, data in writes:
             self.registers.write(address, data)
@@ -253,10 +280,14 @@
             return
         registers = self.registers
         registers.slot_number = next_slot(registers.slot_number, registers.slots_per_frame)
+        # a symbol kept before a switching strobe sets no estimate, whenever it is processed
         if registers.clock_select != self.mux_select:
             self.mux_select = registers.clock_select
             self.store.clear()
             self.gap_until = time + SWITCH_GAP
+            for symbol in self.symbols:
+                if symbol.kept and symbol.result is None:
+                    symbol.stale = True
         self.capture.strobe(registers.slot_number)
 
     def decide(self, symbol, time, values):
@@ -276,30 +307,53 @@
         self.half_busy_until[symbol.half] = float("inf")
         self.capture.keep(symbol, values)
 
+    # an abandoned fill counts as skipped, frees its half, and ends its slot as a skipped symbol would
+    def drop(self, time):
+        symbol = self.capture.drop()
+        if symbol is None:
+            return
+        registers = self.registers
+        symbol.kept = False
+        registers.skipped = (registers.skipped + 1) & 0xFFFF
+        self.half_busy_until[symbol.half] = time
+        if symbol.last:
+            self.enqueue(EngineItem("word", symbol, time))
+
     def run(self, stream, strobe_lines):
         strobe_lines = sorted(strobe_lines)
         strobe_position = 0
         sample_number = 0
+        time = 0
         for line in range(len(stream)):
-            time = line * self.cycles_per_line
+            if not self.clock_time_line:
+                time = line * self.cycles_per_line
             while strobe_position < len(strobe_lines) and strobe_lines[strobe_position] == line:
                 self.run_events(time)
                 self.strobe(time)
                 strobe_position += 1
-            if not stream.valid[line]:
-                continue
-            values = stream.samples[:, line]
-            events = self.capture.sample(bool(stream.start[line]), values, self.registers, sample_number)
-            for kind, symbol in events:
+            for address, data in self.timed_writes.get(line, ()):
+                self.run_events(time)
+                self.registers.write(address, data)
+            if stream.valid[line] and line in self.dropped:
                 self.run_events(time)
-                if kind == "decide":
-                    self.decide(symbol, time, values)
-                elif kind == "filled":
-                    self.enqueue(EngineItem("symbol", symbol, time + CAPTURE_LATENCY))
-            sample_number += 1
+                self.drop(time)
+            elif stream.valid[line]:
+                self.take(stream, line, time, sample_number)
+                sample_number += 1
+            time += CYCLES_PER_LINE[self.mux_select]
         self.run_events(float("inf"))
         return self
 
+    def take(self, stream, line, time, sample_number):
+        values = stream.samples[:, line]
+        events = self.capture.sample(bool(stream.start[line]), values, self.registers, sample_number)
+        for kind, symbol in events:
+            self.run_events(time)
+            if kind == "decide":
+                self.decide(symbol, time, values)
+            elif kind == "filled":
+                self.enqueue(EngineItem("symbol", symbol, time + CAPTURE_LATENCY))
+
     def status(self):
         return [(address, self.registers.read(address)) for address in STATUS_REGISTERS]
 
@@ -309,6 +363,10 @@
         return [line.strip() for line in handle if line.strip() and not line.startswith("//")]
 
 
+def event_fields(value):
+    return value >> 48, (value >> 40) & 0xFF, (value >> 32) & 0xFF, value & 0xFFFFFFFF
+
+
 def load_case(directory):
     config = [int(v, 16) for v in read_hex(os.path.join(directory, "config.hex"))]
     stream = Stream.from_lines(read_hex(os.path.join(directory, "samples.hex")))
@@ -318,10 +376,15 @@
         if config[k] == 0xFFFFFFFF:
             break
         writes.append((config[k], config[k + 1]))
-    return config, stream, strobes, writes
+    events = []
+    if config[5]:
+        events = [event_fields(int(v, 16)) for v in read_hex(os.path.join(directory, "events.hex"))]
+        if len(events) != config[5]:
+            raise ValueError(f"{directory}: {len(events)} events, config says {config[5]}")
+    return config, stream, strobes, writes, events
 
 
 def run_case(directory):
-    config, stream, strobes, writes = load_case(directory)
-    model = Model(config[0], config[4], writes)
+    config, stream, strobes, writes, events = load_case(directory)
+    model = Model(config[0], config[4], writes, case_events=events, clock_time_line=bool(config[6] & 1))
     return model.run(stream, strobes)
