import numpy as np

from .sequence import reference_signs
from .transform import SIZE

SIGNED_BINS = np.fft.fftfreq(SIZE, 1.0 / SIZE)


def reference_spectrum(slot_number, symbol_index, sequence_id):
    a, b = reference_signs(slot_number, symbol_index, sequence_id)
    spectrum = np.zeros(SIZE, dtype=complex)
    spectrum[0::2] = (a + 1j * b) / np.sqrt(2)
    return spectrum


def data_spectrum(rng):
    bits = rng.integers(0, 2, size=(2, SIZE))
    return ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / np.sqrt(2)


def modulate(spectrum, prefix_length, fractional_delay):
    ramp = np.exp(-2j * np.pi * SIGNED_BINS * fractional_delay / SIZE)
    body = np.fft.ifft(spectrum * ramp) * np.sqrt(SIZE)
    return np.concatenate([body[-prefix_length:], body])


def transmit(symbols, lead, tail, fractional_delay, rng, sequence_id):
    # symbols: list of (slot number, symbol index, prefix length, reference)
    pieces = [np.zeros(lead, dtype=complex)]
    starts = []
    position = lead
    for slot_number, symbol_index, prefix_length, reference in symbols:
        if reference:
            spectrum = reference_spectrum(slot_number, symbol_index, sequence_id)
        else:
            spectrum = data_spectrum(rng)
        pieces.append(modulate(spectrum, prefix_length, fractional_delay))
        starts.append(position)
        position += prefix_length + SIZE
    pieces.append(np.zeros(tail, dtype=complex))
    return np.concatenate(pieces), starts


def receive(signal, delay, offset, gains, snr_db, level, rng):
    delayed = np.concatenate([np.zeros(delay, dtype=complex), signal[:len(signal) - delay]])
    n = np.arange(len(delayed))
    rotated = delayed * np.exp(2j * np.pi * offset * n / SIZE)
    active = np.abs(signal) > 0
    power = np.mean(np.abs(signal[active]) ** 2)
    antennas = []
    for gain in gains:
        received = gain * rotated
        noise_power = power * abs(gain) ** 2 / 10 ** (snr_db / 10)
        noise = rng.normal(size=(2, len(received))) * np.sqrt(noise_power / 2)
        received = received + noise[0] + 1j * noise[1]
        scaled = received * level / np.sqrt(power)
        re = np.clip(np.floor(scaled.real + 0.5), -32768, 32767).astype(np.int64)
        im = np.clip(np.floor(scaled.imag + 0.5), -32768, 32767).astype(np.int64)
        antennas.append((re, im))
    return antennas
