import numpy as np

NC = 1600
LENGTH = 4096


def c_init(slot_number, symbol_index, sequence_id):
    return ((1 << 10) * (14 * slot_number + symbol_index + 1) * (2 * sequence_id + 1) + sequence_id) % (1 << 31)


def _m_sequence(initial, taps, count):
    # x(n+31) is the sum of x(n+t) over the taps; the lowest tap is 3 at most,
    # so 28 new values follow from the ones already known
    x = np.zeros(count + 31, dtype=np.uint8)
    x[:31] = initial
    n = 0
    while n < count:
        step = min(28, count - n)
        value = np.zeros(step, dtype=np.uint8)
        for tap in taps:
            value ^= x[n + tap:n + tap + step]
        x[n + 31:n + 31 + step] = value
        n += step
    return x


def gold(init, length=LENGTH):
    total = NC + length
    x1_start = np.zeros(31, dtype=np.uint8)
    x1_start[0] = 1
    x2_start = np.array([(init >> i) & 1 for i in range(31)], dtype=np.uint8)
    x1 = _m_sequence(x1_start, (0, 3), total)
    x2 = _m_sequence(x2_start, (0, 1, 2, 3), total)
    return x1[NC:NC + length] ^ x2[NC:NC + length]


def reference_signs(slot_number, symbol_index, sequence_id):
    bits = gold(c_init(slot_number, symbol_index, sequence_id))
    a = 1 - 2 * bits[0::2].astype(np.int64)
    b = 1 - 2 * bits[1::2].astype(np.int64)
    return a, b
