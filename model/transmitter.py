# Transmitter and channel

import math
from dataclasses import dataclass

import numpy as np

SEGMENT_SYMBOLS = 832
SYNC_LEVELS = (5, -5, -5, 5)
SAMPLE_SCALE = 32
SYMBOL_POWER = 21.0
FILTER_MARGIN = 16

# Raised cosine with roll-off 0.5 at T/2 spacing, cut at 2.5 symbols
PULSE = (0.017149, 0.0, -0.120042, 0.0, 0.600211, 1.0, 0.600211, 0.0, -0.120042, 0.0, 0.017149)


def decoder_index(segment, position):
    return (4 * (segment % 3) + position) % 12


class TrellisEncoder:

    def __init__(self):
        self.state = 0
        self.z2 = 0

    def encode(self, x2, x1):
        s1 = self.state >> 1
        s0 = self.state & 1
        z2 = x2 ^ self.z2
        self.z2 = z2
        self.state = 2 * s0 + (s1 ^ x1)
        return 2 * (4 * z2 + 2 * x1 + s0) - 7


def field_sync_pattern():
    register = 0x1FF
    levels = []
    for _ in range(SEGMENT_SYMBOLS - 4):
        bit = ((register >> 8) ^ (register >> 4)) & 1
        register = ((register << 1) | bit) & 0x1FF
        levels.append(5 if bit else -5)
    return levels


def front_end_gaps(count, rng, first_gap=9, swap_rate=0.1):
    gaps = np.empty(count, dtype=np.int64)
    gaps[0] = first_gap
    index = 1
    while index < count:
        pair = (6, 7)
        draw = rng.random_sample()
        if draw < swap_rate / 2:
            pair = (5, 8)
        elif draw < swap_rate:
            pair = (8, 5)
        gaps[index] = pair[0]
        if index + 1 < count:
            gaps[index + 1] = pair[1]
        index += 2
    return gaps


@dataclass
class Scenario:
    seed: int
    segments: int
    segments_before: int
    field_segments: int = 313
    preamble: int = 301
    skew: int = 0
    channel_a: tuple = ((0, 1.0),)
    channel_b: tuple = ((0, 1.0),)
    snr_db: float = 25.0


@dataclass
class Signal:
    gaps: np.ndarray
    samples_a: np.ndarray
    samples_b: np.ndarray
    segment_a: np.ndarray
    field_a: np.ndarray
    segment_b: np.ndarray
    field_b: np.ndarray
    offset_a: int
    level: np.ndarray
    bits: np.ndarray
    coded: np.ndarray
    sync: np.ndarray
    field_segment: np.ndarray


def symbol_stream(scenario, rng):
    skew = abs(scenario.skew)
    head = (scenario.preamble + skew + 1) // 2 + FILTER_MARGIN
    tail = (skew + 1) // 2 + FILTER_MARGIN
    total = head + scenario.segments * SEGMENT_SYMBOLS + tail

    # Draw every random number in a fixed order
    bits = rng.randint(0, 4, size=total)
    level = 2 * rng.randint(0, 8, size=total) - 7

    coded = np.zeros(total, dtype=bool)
    sync = np.zeros(total, dtype=bool)
    field_segment = np.zeros(total, dtype=bool)
    segment_start = np.zeros(total, dtype=bool)
    encoders = [TrellisEncoder() for _ in range(12)]
    pattern = field_sync_pattern()
    started = False

    # Lay out segments, encoding from the first field sync on
    for number in range(scenario.segments):
        start = head + number * SEGMENT_SYMBOLS
        segment = (number - scenario.segments_before) % scenario.field_segments
        is_field = number >= scenario.segments_before and segment == 0
        started = started or is_field
        segment_start[start] = True
        for position in range(4):
            level[start + position] = SYNC_LEVELS[position]
            sync[start + position] = True
        if is_field:
            field_segment[start:start + SEGMENT_SYMBOLS] = True
            level[start + 4:start + SEGMENT_SYMBOLS] = pattern
            continue
        if not started:
            continue
        for position in range(4, SEGMENT_SYMBOLS):
            index = start + position
            encoder = encoders[decoder_index(segment, position)]
            level[index] = encoder.encode(int(bits[index]) >> 1, int(bits[index]) & 1)
            coded[index] = True

    bits = np.where(coded, bits, 0)
    return head, level, bits, coded, sync, field_segment, segment_start


def channel_response(channel):
    response = {}
    centre = len(PULSE) // 2
    for delay, gain in channel:
        for index, value in enumerate(PULSE):
            if value != 0.0:
                tap = delay + index - centre
                response[tap] = response.get(tap, 0.0) + gain * value
    return sorted(response.items())


def waveform(level, channel):
    upsampled = np.zeros(2 * len(level))
    upsampled[0::2] = level
    response = channel_response(channel)
    reach = max(abs(tap) for tap, _ in response)
    padded = np.concatenate((np.zeros(reach), upsampled, np.zeros(reach)))
    result = np.zeros(len(upsampled))

    # Sum tap by tap so the rounding does not depend on the library
    for tap, gain in response:
        result += gain * padded[reach - tap:reach - tap + len(upsampled)]
    return result


def quantize(values):
    return np.clip(np.rint(SAMPLE_SCALE * values), -512, 511).astype(np.int64)


def transmit(scenario):
    rng = np.random.RandomState(scenario.seed)
    head, level, bits, coded, sync, field_segment, segment_start = symbol_stream(scenario, rng)
    skew = scenario.skew

    # Place the earliest sync flag after the preamble
    first_a = scenario.preamble + max(0, -skew)
    offset_a = 2 * head - first_a
    offset_b = offset_a - skew
    count = 2 * (head + scenario.segments * SEGMENT_SYMBOLS) - offset_a

    sigma = math.sqrt(SYMBOL_POWER / 10.0 ** (scenario.snr_db / 10.0))
    wave_a = waveform(level, scenario.channel_a)
    wave_b = waveform(level, scenario.channel_b)
    noise_a = sigma * rng.standard_normal(count)
    noise_b = sigma * rng.standard_normal(count)
    gaps = front_end_gaps(count, rng)

    # Sample each branch at its own offset
    index_a = np.arange(count) + offset_a
    index_b = np.arange(count) + offset_b
    samples_a = quantize(wave_a[index_a] + noise_a)
    samples_b = quantize(wave_b[index_b] + noise_b)

    # Flag the on-time sample of each segment's first symbol
    def flags(index):
        even = index % 2 == 0
        symbol = np.where(even, index // 2, 0)
        segment = even & segment_start[symbol]
        field = segment & field_segment[symbol]
        return segment, field

    segment_a, field_a = flags(index_a)
    segment_b, field_b = flags(index_b)
    return Signal(gaps, samples_a, samples_b, segment_a, field_a, segment_b, field_b, offset_a,
                  level, bits, coded, sync, field_segment)
