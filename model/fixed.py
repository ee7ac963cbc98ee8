import numpy as np

INT16_MIN = -32768
INT16_MAX = 32767


def sat16(values):
    return np.clip(values, INT16_MIN, INT16_MAX)


def sat16_int(value):
    return max(INT16_MIN, min(INT16_MAX, int(value)))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, int(value)))


def wrap(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return int(value).bit_length()


def magnitude_or(*arrays):
    result = 0
    for array in arrays:
        array = np.asarray(array, dtype=np.int64)
        if array.size:
            result |= int(np.bitwise_or.reduce(np.abs(array).ravel()))
    return result


def trunc_div(numerator, denominator):
    quotient = abs(int(numerator)) // abs(int(denominator))
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)
