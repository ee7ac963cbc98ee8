import math

import numpy as np

from .fixed import trunc_div, wrap

PROFILE = 2048


def power_profile(re, im):
    re = np.asarray(re[:PROFILE], dtype=np.int64)
    im = np.asarray(im[:PROFILE], dtype=np.int64)
    return re * re + im * im


class Detection:
    def __init__(self, peak_power, peak_index, first_path, fraction):
        self.peak_power = peak_power
        self.peak_index = peak_index
        self.first_path = first_path
        self.fraction = fraction

    @property
    def delay(self):
        signed_index = self.first_path if self.first_path < 1024 else self.first_path - PROFILE
        return 64 * signed_index + self.fraction


def detect(re, im, threshold, window):
    power = [int(v) for v in power_profile(re, im)]
    peak = int(np.argmax(power))
    peak_power = power[peak]

    # first path inside the window
    t = peak
    for back in range(window, -1, -1):
        candidate = (peak - back) % PROFILE
        if 256 * power[candidate] >= threshold * peak_power:
            t = candidate
            break

    # climb to the local maximum
    while t != peak and power[(t + 1) % PROFILE] > power[t]:
        t = (t + 1) % PROFILE

    # parabolic fraction
    before = power[(t - 1) % PROFILE]
    after = power[(t + 1) % PROFILE]
    denominator = 2 * power[t] - before - after
    fraction = 0
    if denominator > 0:
        fraction = max(-32, min(32, trunc_div(32 * (after - before), denominator)))
    return Detection(peak_power, peak, t, fraction)


CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]


def angle(re, im):
    re = int(re)
    im = int(im)
    shift = max(0, max(abs(re), abs(im)).bit_length() - 20)
    re >>= shift
    im >>= shift
    z = 0
    if re < 0:
        re = -re
        im = -im
        z = 32768
    for i in range(16):
        old_re = re
        if im >= 0:
            re += im >> i
            im -= old_re >> i
            z += CORDIC_ANGLES[i]
        else:
            re -= im >> i
            im += old_re >> i
            z -= CORDIC_ANGLES[i]
    return wrap(z, 16)


def frequency_error(hypothesis, phase, prefix_length, paired):
    delta = 0
    if paired:
        corrected = wrap(phase - 16 * hypothesis * prefix_length, 16)
        delta = trunc_div(corrected * 4096, 4096 + prefix_length)
    return 65536 * hypothesis + delta
