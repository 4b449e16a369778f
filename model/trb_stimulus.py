# Pilaster-TRB test stimulus

import math

from trb_model import BINS, LANES, POSITIONS, SLOTS, WORDS, PinInput, bit_reverse

# Loop settings that lock with the reset gains (Kp = 64, Ki = 4, LOCK_THRESH = 256)
LOCK_AMPLITUDE = 100
LOCK_WINDOW = (0, 56)
CAPTURE_RANGE = 65536 / (2 * 8 * LOCK_WINDOW[1])


def quantize(value):
    return max(-512, min(511, math.floor(value + 0.5)))


def correlated_block(rng, slope, amplitude=LOCK_AMPLITUDE, window=LOCK_WINDOW):
    start, gap = window
    phases = [rng.random() for _ in range(BINS)]
    for bin_index in range(SLOTS * start, SLOTS * (start + 4)):
        phases[bin_index + SLOTS * gap] = phases[bin_index]

    # Apply the input slope of slope / 2^16 turn per bin, centred on bin 256
    bins = []
    for bin_index in range(BINS):
        angle = 2 * math.pi * (phases[bin_index] + slope / 65536 * (bin_index - 256))
        bins.append((quantize(amplitude * math.cos(angle)), quantize(amplitude * math.sin(angle))))
    return [bins[SLOTS * word:SLOTS * (word + 1)] for word in range(WORDS)]


def zero_block():
    return [[(0, 0)] * SLOTS for _ in range(WORDS)]


def fft_beats(lane_blocks):
    beats = []
    for beat in range(WORDS):
        word = bit_reverse(beat)
        positions = []
        for lane in range(LANES):
            positions.extend(lane_blocks[lane][word])
        beats.append(positions)
    if any(len(positions) != POSITIONS for positions in beats):
        raise ValueError("every lane needs a block of 64 words of 8 bins")
    return beats


def frame_inputs(beats, idle_before=None):
    idle_before = idle_before or {}
    inputs = []
    for beat, positions in enumerate(beats):
        inputs.extend([PinInput(False)] * idle_before.get(beat, 0))
        inputs.append(PinInput(True, beat == 0, positions))
    return inputs
