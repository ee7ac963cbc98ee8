from math import ceil

PASSES = 6
BLOCKS = 256

# request to write edge of the last block (read edge at +2, write at R+11),
# plus the turnaround in which the pass's magnitude OR sets the next shift
PASS_PIPELINE = 13
PASS_TURNAROUND = 3

HYPOTHESIS_WORDS = 512
HYPOTHESIS_PIPELINE = 8
PROFILE_WORDS = 512
PEAK_PIPELINE = 6
FIRST_PATH_EXTRA = 4
FRACTION_CYCLES = 40
DECISION_CYCLES = 4
PHASE_WORDS = 512
PHASE_PIPELINE = 8
ANGLE_CYCLES = 20
DIVISION_CYCLES = 24
WORD_CYCLES = 4

CYCLES_PER_SAMPLE = 12


def fft_pass_cycles(units):
    return ceil(BLOCKS * 4 / units) + PASS_PIPELINE + PASS_TURNAROUND


def ifft_pass_cycles(units):
    # in place, a block read and a block write alternate; the scratch banks
    # carry two butterflies a cycle at most
    per_block = 4 if units == 1 else 2
    return BLOCKS * per_block + PASS_PIPELINE + PASS_TURNAROUND


def detection_cycles(window):
    return PROFILE_WORDS + PEAK_PIPELINE + window + FIRST_PATH_EXTRA + FRACTION_CYCLES


def symbol_steps(units, window=64):
    fft = 2 * PASSES * fft_pass_cycles(units)
    hypothesis = 6 * (HYPOTHESIS_WORDS + HYPOTHESIS_PIPELINE + PASSES * ifft_pass_cycles(units)
                      + detection_cycles(window))
    phase = DECISION_CYCLES + 2 * (2 * PHASE_WORDS + PHASE_PIPELINE) + ANGLE_CYCLES + DIVISION_CYCLES
    return {"two FFTs": fft, "six correlations, IFFTs and detections": hypothesis,
            "two phase passes and decisions": phase}


def symbol_cycles(units, window=64):
    return sum(symbol_steps(units, window).values())


def phase_pass_offset(units, window=64):
    steps = symbol_steps(units, window)
    return steps["two FFTs"] + steps["six correlations, IFFTs and detections"] + DECISION_CYCLES


def latency_cycles(units, window=64):
    return symbol_cycles(units, window) + WORD_CYCLES


def table(window=64):
    rows = []
    for units in (2, 3, 1):
        steps = symbol_steps(units, window)
        rows.append((units, steps, sum(steps.values()), latency_cycles(units, window)))
    return rows


if __name__ == "__main__":
    for units, steps, total, latency in table():
        parts = ", ".join(f"{name} {value}" for name, value in steps.items())
        print(f"{units} units: {parts}, symbol {total}, last sample to word {latency}")
