import math

import numpy as np

from .fixed import bit_length, magnitude_or, sat16

SIZE = 4096
DIGITS = 6
TWIDDLE_ONE = 16384
TABLE_LENGTH = 513

POSITIONS = np.arange(SIZE, dtype=np.int64)


def digit(values, q):
    return (values >> (2 * q)) & 3


def digit_reverse(values, digits=DIGITS):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for q in range(digits):
        result |= digit(values, q) << (2 * (digits - 1 - q))
    return result


def digit_reverse5(values):
    return digit_reverse(values, 5)


def twiddle_table():
    index = np.arange(TABLE_LENGTH)
    cosine = np.array([math.floor(TWIDDLE_ONE * math.cos(2 * math.pi * i / SIZE) + 0.5) for i in index],
                      dtype=np.int64)
    sine = np.array([math.floor(TWIDDLE_ONE * math.sin(2 * math.pi * i / SIZE) + 0.5) for i in index],
                    dtype=np.int64)
    return cosine, sine


COSINE_TABLE, SINE_TABLE = twiddle_table()


def twiddle(exponents):
    e = np.asarray(exponents, dtype=np.int64) % SIZE

    # half turn negates both parts
    negate_both = e >= 2048
    e = np.where(negate_both, e - 2048, e)

    # second quadrant mirrors with the cosine negated
    negate_cosine = e > 1024
    e = np.where(negate_cosine, 2048 - e, e)

    # octant swap
    swap = e > 512
    offset = np.where(swap, 1024 - e, e)
    cosine = np.where(swap, SINE_TABLE[offset], COSINE_TABLE[offset])
    sine = np.where(swap, COSINE_TABLE[offset], SINE_TABLE[offset])

    cosine = np.where(negate_cosine, -cosine, cosine)
    cosine = np.where(negate_both, -cosine, cosine)
    sine = np.where(negate_both, -sine, sine)
    return cosine, sine


def twiddle_multiply(x_re, x_im, w_re, w_im):
    t_re = (x_re * w_re - x_im * w_im + 8192) >> 14
    t_im = (x_re * w_im + x_im * w_re + 8192) >> 14
    return t_re, t_im


def fft_exponents(s):
    m = digit(POSITIONS, 5 - s)
    j = digit_reverse(POSITIONS >> (2 * (6 - s)), s)
    return m * j * 4 ** (5 - s)


def ifft_exponents(s):
    m = digit(POSITIONS, s)
    j = POSITIONS % (4 ** s)
    return (m * j * 4 ** (5 - s)) % SIZE


FFT_EXPONENTS = [fft_exponents(s) for s in range(DIGITS)]
IFFT_EXPONENTS = [ifft_exponents(s) for s in range(DIGITS)]


def pass_shift(input_or):
    return max(0, bit_length(input_or) - 12)


def radix4_pass(x_re, x_im, q, exponents, inverse, input_or):
    cosine, sine = twiddle(exponents)
    w_im = sine if inverse else -sine
    t_re, t_im = twiddle_multiply(x_re, x_im, cosine, w_im)

    shape = (4 ** (5 - q), 4, 4 ** q)
    t_re = t_re.reshape(shape)
    t_im = t_im.reshape(shape)
    a_re, b_re, c_re, d_re = (t_re[:, m, :] for m in range(4))
    a_im, b_im, c_im, d_im = (t_im[:, m, :] for m in range(4))

    # four-point transform, minus j for the forward direction
    y_re = np.empty_like(t_re)
    y_im = np.empty_like(t_im)
    y_re[:, 0, :] = a_re + b_re + c_re + d_re
    y_im[:, 0, :] = a_im + b_im + c_im + d_im
    y_re[:, 2, :] = a_re - b_re + c_re - d_re
    y_im[:, 2, :] = a_im - b_im + c_im - d_im
    minus_re = a_re + b_im - c_re - d_im
    minus_im = a_im - b_re - c_im + d_re
    plus_re = a_re - b_im - c_re + d_im
    plus_im = a_im + b_re - c_im - d_re
    if inverse:
        minus_re, minus_im, plus_re, plus_im = plus_re, plus_im, minus_re, minus_im
    y_re[:, 1, :] = minus_re
    y_im[:, 1, :] = minus_im
    y_re[:, 3, :] = plus_re
    y_im[:, 3, :] = plus_im

    # block floating point
    shift = pass_shift(input_or)
    rounding = (1 << (shift - 1)) if shift else 0
    out_re = sat16((y_re.ravel() + rounding) >> shift)
    out_im = sat16((y_im.ravel() + rounding) >> shift)
    return out_re, out_im, shift, magnitude_or(out_re, out_im)


class TransformResult:
    def __init__(self, re, im, exponent, shifts, input_ors):
        self.re = re
        self.im = im
        self.exponent = exponent
        self.shifts = shifts
        self.input_ors = input_ors


def run_passes(re, im, input_or, inverse):
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    shifts = []
    input_ors = []
    for s in range(DIGITS):
        q = s if inverse else 5 - s
        exponents = IFFT_EXPONENTS[s] if inverse else FFT_EXPONENTS[s]
        input_ors.append(input_or)
        re, im, shift, input_or = radix4_pass(re, im, q, exponents, inverse, input_or)
        shifts.append(shift)
    return TransformResult(re, im, sum(shifts), shifts, input_ors)


def fft(re, im, input_or=None):
    if input_or is None:
        input_or = magnitude_or(re, im)
    return run_passes(re, im, input_or, inverse=False)


def ifft(re, im, input_or=None):
    if input_or is None:
        input_or = magnitude_or(re, im)
    return run_passes(re, im, input_or, inverse=True)


def word_bank(words):
    words = np.asarray(words, dtype=np.int64)
    total = np.zeros_like(words)
    for q in range(5):
        total += digit(words, q)
    return total % 4


def word_address(words):
    return np.asarray(words, dtype=np.int64) >> 2


def pass_blocks(q):
    # q is the position digit of the pass; the last pass works inside a word,
    # so its blocks are taken along word digit 0 (position digit 1)
    word_digit = q - 1 if q >= 1 else 0
    words = np.arange(SIZE // 4, dtype=np.int64)
    base = words[digit(words, word_digit) == 0]
    return base[:, None] + np.arange(4)[None, :] * 4 ** word_digit
