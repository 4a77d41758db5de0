# Receiver reference model

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from model.decoder import TrellisDecoder

SEGMENT_SYMBOLS = 832
SYNC_LEVELS = (5, -5, -5, 5)
FEEDFORWARD_TAPS = 24
NEAR_FEEDBACK_TAPS = 26
DECISION_DELAY = 288
POSTERIOR_DELAY = 24
LOOK_AHEAD_WORDS = 4
UPDATE_DELAY = 3
MAX_SKEW = 500
SEGMENT_SAMPLES = 2 * SEGMENT_SYMBOLS
COEFFICIENT_MAX = (1 << 19) - 1
COEFFICIENT_MIN = -(1 << 19)
INITIAL_CURSOR = 1 << 17
CURSOR_TAP = 9
ERROR_POWER_MAX = (1 << 24) - 1

# Register addresses
CONTROL = 0x00
STEP = 0x04
SKEW = 0x08
MAPPER = 0x0C

RESET_VALUES = {CONTROL: 0x7, STEP: 0x999, SKEW: 0x0, MAPPER: 0x4}


@dataclass
class Stream:
    samples_a: np.ndarray
    samples_b: np.ndarray
    segment_a: np.ndarray
    field_a: np.ndarray
    segment_b: np.ndarray
    field_b: np.ndarray


@dataclass
class Settings:
    adapt: int
    step_a: int
    step_b: int
    step_feedback: int
    slope: int
    threshold: int

    @classmethod
    def from_registers(cls, registers):
        control = registers[CONTROL]
        step = registers[STEP]
        mapper = registers[MAPPER]
        return cls((control >> 1) & 1, step & 0xF, (step >> 4) & 0xF, (step >> 8) & 0xF,
                   mapper & 0xF, (mapper >> 8) & 0x3F)


@dataclass
class Alignment:
    aligned: bool = False
    overflow: bool = False
    skew: int = 0
    delay_a: int = 0
    delay_b: int = 0
    first_word: int = 0
    last_word: int = -1
    measured_skew: int = 0
    measured_valid: bool = False
    sync_state: dict = field(default_factory=dict)

    def measured_register(self):
        return (self.measured_skew & 0x7FF) | (int(self.measured_valid) << 16)


@dataclass
class Tags:
    locked: np.ndarray
    position: np.ndarray
    field_segment: np.ndarray
    decoder: np.ndarray

    def sync(self, word):
        return self.position[word] < 4

    def data(self, word):
        return self.locked[word] and not self.field_segment[word] and self.position[word] >= 4


@dataclass
class Output:
    x2: int
    x1: int
    segment_sync: int
    field_sync: int
    sample_a: int

    def word(self):
        return (self.x2 << 3) | (self.x1 << 2) | (self.segment_sync << 1) | self.field_sync


@dataclass
class Result:
    alignment: Alignment
    outputs: list
    error_power: int
    coefficients: np.ndarray
    saturations: int
    saturated_taps: set


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_skew(value):
    return (value + SEGMENT_SYMBOLS) % SEGMENT_SAMPLES - SEGMENT_SYMBOLS


def soft_map(y, slope):
    nearest = max(-7, min(7, 2 * (y >> 7) + 1))
    offset = y - 64 * nearest
    if abs(nearest) == 7 and offset * nearest > 0:
        return 16 * nearest, 63
    distance = min(abs(offset), 64)
    spread = max(0, 16 - (((64 - distance) * slope) >> 3))
    reliability = min(63, 64 - distance)
    mean = min(127, 16 * nearest + (spread if offset >= 0 else -spread))
    return mean, reliability


def align(stream, registers):
    result = Alignment()
    control = registers[CONTROL]
    run = control & 1
    auto_align = (control >> 2) & 1
    manual_skew = signed(registers[SKEW], 11)
    hold = (registers[SKEW] >> 16) & 1
    if not run:
        return result

    # Walk the sync flags of both branches in sample order
    sync_a = set(np.flatnonzero(stream.segment_a).tolist())
    sync_b = set(np.flatnonzero(stream.segment_b).tolist())
    last_a = None
    last_b = None
    segment_count = 0
    locked = False
    for sample in sorted(sync_a | sync_b):

        # Use the skew registered before this sample, so the A sync that completes the first
        # measurement does not start alignment
        if sample in sync_a:
            if auto_align:
                known = last_a is not None and last_b is not None
                skew = wrap_skew(last_b - last_a) if known else 0
            else:
                known = True
                skew = manual_skew
            if result.aligned:
                if auto_align and not hold and known and skew != result.skew:
                    raise NotImplementedError("skew change after alignment")
            elif known and abs(skew) <= MAX_SKEW:
                result.aligned = True
                result.skew = skew
                result.delay_a = max(skew, 0) + (sample - max(skew, 0)) % 2
                result.delay_b = result.delay_a - skew
                result.first_word = (sample + result.delay_a) // 2
            elif known:
                result.overflow = True

        # Update the write side
        if sample in sync_a:
            if stream.field_a[sample]:
                segment_count = 0
                locked = True
            else:
                segment_count = (segment_count + 1) % 3
            result.sync_state[sample] = (segment_count, locked)
            last_a = sample
        if sample in sync_b:
            last_b = sample

    if last_a is not None and last_b is not None:
        result.measured_valid = True
        result.measured_skew = wrap_skew(last_b - last_a)

    # Present words up to the last complete one
    if result.aligned:
        count = len(stream.samples_a)
        last = (count - 2 + min(result.delay_a, result.delay_b)) // 2
        if last >= result.first_word + 2:
            result.last_word = last
        else:
            result.last_word = result.first_word - 1
    return result


def word_tags(stream, alignment):
    count = max(0, alignment.last_word - alignment.first_word + 1)
    locked = np.zeros(count, dtype=bool)
    position = np.zeros(count, dtype=np.int64)
    field_segment = np.zeros(count, dtype=bool)
    decoder = np.zeros(count, dtype=np.int64)
    segment_count = 0
    is_locked = False
    is_field = False
    current = -1
    for word in range(count):
        sample = 2 * (alignment.first_word + word) - alignment.delay_a
        if stream.segment_a[sample]:
            current = 0
            segment_count, is_locked = alignment.sync_state[sample]
            is_field = bool(stream.field_a[sample])
        else:
            current += 1
            if current == SEGMENT_SYMBOLS:
                current = 0
                segment_count = (segment_count + 1) % 3
                is_field = False
        locked[word] = is_locked
        position[word] = current
        field_segment[word] = is_field
        decoder[word] = (4 * segment_count + current) % 12
    return Tags(locked, position, field_segment, decoder)


def aligned_samples(samples, delay, alignment, before, after):
    count = max(0, alignment.last_word - alignment.first_word + 1)
    start = 2 * alignment.first_word - delay
    line = np.zeros(before + 2 * count + after, dtype=np.int64)
    line[before:before + 2 * count] = samples[start:start + 2 * count]
    return line


class Receiver:

    def __init__(self, feedback_taps=64, revision="A0"):
        if revision not in ("A0", "A1"):
            raise ValueError(f"unknown revision {revision}")
        self.feedback_taps = feedback_taps
        self.revision = revision

    def initial_coefficients(self):
        coefficients = np.zeros(2 * FEEDFORWARD_TAPS + self.feedback_taps, dtype=np.int64)
        coefficients[CURSOR_TAP] = INITIAL_CURSOR
        coefficients[FEEDFORWARD_TAPS + CURSOR_TAP] = INITIAL_CURSOR
        return coefficients

    def run(self, stream, writes=(), trace=None):
        registers = dict(RESET_VALUES)
        for address, data in writes:
            registers[address] = data
        taps = self.feedback_taps
        alignment = align(stream, registers)
        tags = word_tags(stream, alignment)
        words = len(tags.position)

        # Feed-forward lines with zero words before and after the stream
        before = 2 * FEEDFORWARD_TAPS
        line_a = aligned_samples(stream.samples_a, alignment.delay_a, alignment, before, 16)
        line_b = aligned_samples(stream.samples_b, alignment.delay_b, alignment, before, 16)

        # Feedback values, indexed by output plus an offset
        first = -LOOK_AHEAD_WORDS if words else 0
        last = words
        offset = taps + 8
        fed_back = np.zeros(offset + last + 1, dtype=np.int64)
        far_values = np.zeros(offset + last + 1, dtype=np.int64)
        posterior = {}

        coefficients = self.initial_coefficients()
        pending = deque()
        self.saturations = 0
        self.saturated_taps = set()
        error_power = 0
        decoder = TrellisDecoder()
        steps = {}
        outputs = []
        settings = Settings.from_registers(registers)

        for m in range(first, last + DECISION_DELAY):
            if m < last:
                valid = m >= 0
                error = 0

                # Copy settings at empty slots and segment starts
                if not valid or tags.position[m] == 0:
                    settings = Settings.from_registers(registers)
                    shifts = np.repeat([settings.step_a, settings.step_b, settings.step_feedback],
                                       [FEEDFORWARD_TAPS, FEEDFORWARD_TAPS, taps])

                # Take the decoder mean at position 27
                far = m - NEAR_FEEDBACK_TAPS - 1
                far_values[far + offset] = posterior.pop(far, fed_back[far + offset])

                # Apply the update due three outputs back
                if pending and pending[0][0] == m - UPDATE_DELAY:
                    coefficients = self.update(coefficients, pending.popleft())

                # Sum the taps
                window_a = line_a[before + 2 * m - 14:before + 2 * m + 10][::-1]
                window_b = line_b[before + 2 * m - 14:before + 2 * m + 10][::-1]
                near = fed_back[offset + m - NEAR_FEEDBACK_TAPS:offset + m][::-1]
                far_window = far_values[offset + m - taps:offset + m - NEAR_FEEDBACK_TAPS][::-1]
                data = np.concatenate((window_a, window_b, -2 * near, -2 * far_window))
                total = int(np.dot(coefficients >> 4, data))
                y = max(-2048, min(2047, (total + 4096) >> 13))

                # Map to the soft mean and the fed-back value
                if valid and tags.sync(m):
                    mean = 16 * SYNC_LEVELS[tags.position[m]]
                    reliability = 63
                else:
                    mean, reliability = soft_map(y, settings.slope)
                gated = self.revision == "A1" and reliability < settings.threshold
                fed_back[m + offset] = 0 if gated else mean

                # Queue the error and its update
                if valid:
                    error = max(-2047, min(2047, 4 * mean - y))
                    error_power = error_power - (error_power >> 6) + ((error * error) >> 4)
                    error_power = min(ERROR_POWER_MAX, error_power)
                    if settings.adapt:
                        pending.append((m, error, data, shifts))

                # Step the decoder on data symbols
                if valid and tags.data(m):
                    steps[m] = decoder.step(int(tags.decoder[m]), y)

                # Record the output
                if trace is not None:
                    tag = (-1, -1, 0)
                    if valid:
                        tag = (int(tags.position[m]), int(tags.decoder[m]), int(tags.data(m)))
                    trace.append((m, *tag, y, mean, reliability, int(fed_back[m + offset]),
                                  int(far_values[far + offset]), error))

            # Give the mean of the symbol 24 back
            early = m - POSTERIOR_DELAY
            if early in steps:
                early_mean = decoder.posterior_mean(int(tags.decoder[early]), steps[early])
                if early_mean is not None:
                    posterior[early] = early_mean

            # Decide the symbol 288 back
            late = m - DECISION_DELAY
            if 0 <= late < words and tags.locked[late]:
                x2 = x1 = 0
                if late in steps:
                    x2, x1 = decoder.decide(int(tags.decoder[late]), steps.pop(late))
                sample = 2 * (alignment.first_word + late) - alignment.delay_a
                outputs.append(Output(x2, x1, int(tags.sync(late)), int(tags.field_segment[late]), sample))

        # Apply the updates still due after the last output
        while pending:
            coefficients = self.update(coefficients, pending.popleft())

        return Result(alignment, outputs, error_power, coefficients, self.saturations,
                      self.saturated_taps)

    def update(self, coefficients, update):
        _, error, data, shifts = update
        rounding = np.where(shifts > 0, np.left_shift(1, np.maximum(shifts - 1, 0)), 0)
        updated = coefficients + ((error * data + rounding) >> shifts)
        clipped = np.clip(updated, COEFFICIENT_MIN, COEFFICIENT_MAX)
        changed = np.flatnonzero(clipped != updated)
        self.saturations += len(changed)
        self.saturated_taps.update(changed.tolist())
        return clipped
