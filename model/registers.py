from .fixed import to_unsigned, wrap

IDENTITY = 0x00
CONTROL = 0x01
REFERENCE = 0x02
SEQUENCE = 0x03
SLOT = 0x04
DETECT = 0x05
LOOP = 0x06
STATUS = 0x07
TIMING = 0x08
FREQUENCY = 0x09
LAST_DELAY = 0x0A
LAST_ERROR = 0x0B
PREFIX_BASE = 0x10
SYMBOLS = 14

IDENTITY_VALUE = 0x41540001

NAMES = {
    IDENTITY: "IDENTITY", CONTROL: "CONTROL", REFERENCE: "REFERENCE", SEQUENCE: "SEQUENCE",
    SLOT: "SLOT", DETECT: "DETECT", LOOP: "LOOP", STATUS: "STATUS", TIMING: "TIMING",
    FREQUENCY: "FREQUENCY", LAST_DELAY: "LAST_DELAY", LAST_ERROR: "LAST_ERROR",
}


def next_slot(slot_number, slots_per_frame):
    following = (slot_number + 1) & 0xFF
    return 0 if following == slots_per_frame else following


class Registers:
    def __init__(self):
        self.enable = 0
        self.clock_select = 0
        self.reference_mask = 0x000C
        self.sequence_id = 0
        self.slot_number = 0
        self.slots_per_frame = 20
        self.threshold = 64
        self.window = 64
        self.timing_gain = 2
        self.frequency_gain = 2
        self.prefix = [352] + [288] * (SYMBOLS - 1)
        self.timing_state = 0
        self.frequency_state = 0
        self.last_delay = 0
        self.last_error = 0
        self.skipped = 0
        self.processed = 0
        self.replaced = 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.enable = data & 1
            self.clock_select = (data >> 1) & 1
        elif address == REFERENCE:
            self.reference_mask = data & 0x3FFF
        elif address == SEQUENCE:
            self.sequence_id = data & 0x3FF
        elif address == SLOT:
            self.slot_number = data & 0xFF
            self.slots_per_frame = (data >> 8) & 0xFF
        elif address == DETECT:
            self.threshold = data & 0xFF
            self.window = (data >> 8) & 0xFF
        elif address == LOOP:
            self.timing_gain = data & 0xF
            self.frequency_gain = (data >> 8) & 0xF
        elif address == TIMING:
            self.timing_state = wrap(data, 24)
        elif address == FREQUENCY:
            self.frequency_state = wrap(data, 24)
        elif PREFIX_BASE <= address < PREFIX_BASE + SYMBOLS:
            self.prefix[address - PREFIX_BASE] = data & 0x1FF
        else:
            return False
        return True

    def read(self, address):
        if address == IDENTITY:
            return IDENTITY_VALUE
        if address == CONTROL:
            return self.enable | self.clock_select << 1
        if address == REFERENCE:
            return self.reference_mask
        if address == SEQUENCE:
            return self.sequence_id
        if address == SLOT:
            return self.slot_number | self.slots_per_frame << 8
        if address == DETECT:
            return self.threshold | self.window << 8
        if address == LOOP:
            return self.timing_gain | self.frequency_gain << 8
        if address == STATUS:
            return (self.skipped & 0xFFFF) | (self.processed & 0xFF) << 16 | (self.replaced & 0xFF) << 24
        if address == TIMING:
            return to_unsigned(self.timing_state, 32)
        if address == FREQUENCY:
            return to_unsigned(self.frequency_state, 32)
        if address == LAST_DELAY:
            return to_unsigned(self.last_delay, 24)
        if address == LAST_ERROR:
            return to_unsigned(self.last_error, 24)
        if PREFIX_BASE <= address < PREFIX_BASE + SYMBOLS:
            return self.prefix[address - PREFIX_BASE]
        return 0

    def last_reference_index(self):
        if self.reference_mask == 0:
            return None
        return self.reference_mask.bit_length() - 1
