import numpy as np

from .fixed import magnitude_or, sat16
from .sequence import reference_signs
from .transform import SIZE, digit_reverse, digit_reverse5

ELEMENTS = SIZE // 2
EVEN_BINS = 2 * np.arange(ELEMENTS, dtype=np.int64)
BIN_POSITIONS = digit_reverse(np.arange(SIZE, dtype=np.int64))


def spectrum(fft_re, fft_im, bins):
    positions = BIN_POSITIONS[np.asarray(bins, dtype=np.int64) % SIZE]
    return fft_re[positions], fft_im[positions]


def estimates(fft_re, fft_im, shift, signs):
    a, b = signs
    x_re, x_im = spectrum(fft_re, fft_im, EVEN_BINS + shift)
    h_re = sat16((a * x_re + b * x_im) >> 1)
    h_im = sat16((a * x_im - b * x_re) >> 1)
    return h_re, h_im


def hypothesis_pass(fft_re, fft_im, shift, signs):
    h_re, h_im = estimates(fft_re, fft_im, shift, signs)
    scratch_re = np.zeros(SIZE, dtype=np.int64)
    scratch_im = np.zeros(SIZE, dtype=np.int64)
    positions = BIN_POSITIONS[EVEN_BINS]
    scratch_re[positions] = h_re
    scratch_im[positions] = h_im
    return scratch_re, scratch_im, magnitude_or(h_re, h_im)


def hypothesis_input_word(output_word, shift):
    # output word W holds bins k0 + 1024 m in lane m; a carry or borrow of
    # k0 + h moves the bins by one lane
    k0 = int(digit_reverse5(output_word))
    total = k0 + shift
    carry = total >> 10
    return int(digit_reverse5(total % 1024)), carry


def hypothesis_pass_by_words(fft_re, fft_im, shift, signs):
    a, b = signs
    scratch_re = np.zeros(SIZE, dtype=np.int64)
    scratch_im = np.zeros(SIZE, dtype=np.int64)
    for word in range(SIZE // 4):
        k0 = int(digit_reverse5(word))
        if k0 & 1:
            continue
        source, carry = hypothesis_input_word(word, shift)
        for lane in range(4):
            source_lane = (lane + carry) % 4
            x_re = int(fft_re[4 * source + source_lane])
            x_im = int(fft_im[4 * source + source_lane])
            element = (k0 + 1024 * lane) // 2
            scratch_re[4 * word + lane] = min(32767, max(-32768, (a[element] * x_re + b[element] * x_im) >> 1))
            scratch_im[4 * word + lane] = min(32767, max(-32768, (a[element] * x_im - b[element] * x_re) >> 1))
    return scratch_re, scratch_im


def estimate_word(antenna, element):
    return 512 * antenna + element % 512, element >> 9


def phase_sum(current, previous):
    c_re = current[0] >> 6
    c_im = current[1] >> 6
    p_re = previous[0] >> 6
    p_im = previous[1] >> 6
    sum_re = int(np.sum(c_re * p_re + c_im * p_im))
    sum_im = int(np.sum(c_im * p_re - c_re * p_im))
    return sum_re, sum_im


def signs_for(slot_number, symbol_index, sequence_id):
    return reference_signs(slot_number, symbol_index, sequence_id)
