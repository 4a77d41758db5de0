# Reference model tests

import random
import sys
import tempfile
from pathlib import Path

from model import cases
from model.decoder import TrellisDecoder
from model.transmitter import SEGMENT_SYMBOLS, Scenario, TrellisEncoder, transmit
from model.vauxite import STEP, Receiver, Stream, align, soft_map, word_tags


def stream_of(signal):
    return Stream(signal.samples_a, signal.samples_b, signal.segment_a, signal.field_a,
                  signal.segment_b, signal.field_b)


def test_soft_map_known_values():
    known = [
        (0, 4, 0, 0),
        (64, 4, 16, 63),
        (-64, 4, -16, 63),
        (96, 4, 16, 32),
        (100, 4, 18, 28),
        (-100, 4, -18, 28),
        (128, 4, 32, 0),
        (420, 4, 112, 36),
        (448, 4, 112, 63),
        (500, 4, 112, 63),
        (2047, 4, 112, 63),
        (-2048, 4, -112, 63),
        (100, 8, 16, 28),
        (100, 0, 32, 28),
    ]
    for y, slope, mean, reliability in known:
        print(f"soft map y {y} slope {slope}")
        assert soft_map(y, slope) == (mean, reliability)


def test_trellis_encoder_a53_example():
    # One encoder from state 0, x2 = 0: (Z1, Z0) as the A/53 trellis coder gives them
    x1_bits = [0, 1, 1, 0, 1, 0, 1, 1, 1, 0]
    expected = ["00", "10", "11", "01", "11", "00", "11", "11", "10", "00"]
    encoder = TrellisEncoder()
    coded = []
    for x1 in x1_bits:
        level = encoder.encode(0, x1)
        z = (level + 7) // 2
        coded.append(f"{(z >> 1) & 1}{z & 1}")
    print(f"A/53 example: {' '.join(coded)}")
    assert coded == expected


def test_trellis_encoder_a53_recursion():
    # A/53: Z0 is the delay that the XOR of X1 feeds, so z0(n+1) = z0(n-1) xor x1(n)
    generator = random.Random(7)
    encoder = TrellisEncoder()
    x1_bits = [generator.randrange(2) for _ in range(500)]
    z0 = [(encoder.encode(generator.randrange(2), x1) + 7) // 2 & 1 for x1 in x1_bits]
    assert z0[0] == 0 and z0[1] == x1_bits[0]
    for n in range(1, len(x1_bits) - 1):
        assert z0[n + 1] == z0[n - 1] ^ x1_bits[n]


def test_trellis_round_trip():
    generator = random.Random(5)
    encoder = TrellisEncoder()
    decoder = TrellisDecoder()
    sent = [(generator.randrange(2), generator.randrange(2)) for _ in range(400)]
    steps = []

    # Decode noiseless levels, deciding 24 steps back
    decided = []
    for x2, x1 in sent:
        level = encoder.encode(x2, x1)
        steps.append(decoder.step(0, 64 * level))
        if len(steps) > 24:
            decided.append(decoder.decide(0, steps[len(decided)]))
    decided.extend(decoder.decide(0, step) for step in steps[len(decided):])
    errors = sum(a != b for a, b in zip(sent, decided))
    print(f"trellis round trip: {len(sent)} symbols, {errors} errors")
    assert errors == 0


def test_noiseless_chain_has_no_bit_errors():
    scenario = Scenario(seed=3, segments=5, segments_before=1, skew=7, snr_db=200.0)
    signal = transmit(scenario)
    result = Receiver().run(stream_of(signal), ((STEP, 0x999),))
    errors, data, _ = cases.bit_errors(signal, result.outputs)
    print(f"noiseless chain: {data} data symbols, {errors} bit errors")
    assert data > 2000
    assert errors == 0


def test_field_boundary_decoder_index():
    scenario = Scenario(seed=4, segments=10, segments_before=0, field_segments=4, skew=0)
    signal = transmit(scenario)
    stream = stream_of(signal)
    alignment = align(stream, {0x00: 0x7, 0x04: 0x999, 0x08: 0, 0x0C: 0x4})
    tags = word_tags(stream, alignment)
    field_length = 4 * SEGMENT_SYMBOLS
    shifted = 0

    # Compare with the count within the field, which restarts at each field sync
    for word in range(len(tags.position)):
        sample = 2 * (alignment.first_word + word) - alignment.delay_a
        count = (sample - int(signal.segment_a.argmax())) // 2 % field_length
        assert tags.decoder[word] == count % 12
        shifted += int(tags.decoder[word] != (word + SEGMENT_SYMBOLS) % 12)
    print(f"field boundary: {len(tags.position)} words, {shifted} off the slot count")
    assert shifted > 0

    # Decode across three field boundaries
    result = Receiver().run(stream, ((STEP, 0x999),))
    errors, data, _ = cases.bit_errors(signal, result.outputs)
    print(f"field boundary: {data} data symbols, {errors} bit errors")
    assert errors == 0


def test_skew_limit():
    for skew, aligned in ((500, True), (501, False), (-500, True), (-501, False)):
        scenario = Scenario(seed=6, segments=3, segments_before=1, skew=skew)
        alignment = align(stream_of(transmit(scenario)), {0x00: 0x7, 0x08: 0})
        print(f"skew {skew}: aligned {alignment.aligned}")
        assert alignment.aligned == aligned
        assert alignment.measured_skew == skew


def test_wrapped_skew_case():
    case = cases.CASES["skewwrap"]
    signal = transmit(case.scenario)
    segment_samples = 2 * SEGMENT_SYMBOLS

    # B's sync lies more than half a segment after A's within the sample count's segment
    first_a = int(cases.np.flatnonzero(signal.segment_a)[0]) % segment_samples
    first_b = int(cases.np.flatnonzero(signal.segment_b)[0]) % segment_samples
    print(f"skewwrap: A sync at {first_a}, B sync at {first_b} within the segment count")
    assert first_b - first_a > SEGMENT_SYMBOLS - 1
    alignment = align(stream_of(signal), dict(case.writes()))
    assert alignment.aligned
    assert alignment.measured_skew == case.scenario.skew


def test_frozen_case_keeps_coefficients():
    case = cases.CASES["frozen"]
    model = Receiver()
    result = model.run(stream_of(transmit(case.scenario)), case.writes())
    print(f"frozen: {len(result.outputs)} outputs, error power {result.error_power}")
    assert len(result.outputs) > 0
    assert result.error_power > 0
    assert (result.coefficients == model.initial_coefficients()).all()


def test_cut_cases_keep_field_sync():
    for name, case in cases.CASES.items():
        if case.samples:
            signal = cases.cut(transmit(case.scenario), case.samples)
            field = cases.np.flatnonzero(signal.field_a)
            print(f"{name}: field sync at sample {field[:1]} of {case.samples}")
            assert len(field) == 1


def test_case_files_replay():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        assert cases.main(["--out", str(folder), "--case", "skewneg"]) == 0
        stream, writes, gaps = cases.read_case(folder / "skewneg")
        settings = cases.read_values(folder / "skewneg" / "settings.hex")
        expected = cases.read_values(folder / "skewneg" / "expected.hex")
        registers = cases.read_values(folder / "skewneg" / "registers.hex")

        # Check the strobe pattern and the counts
        running = gaps[1:].cumsum() - 6.5 * (1 + cases.np.arange(len(gaps) - 1))
        print(f"replay: {len(gaps)} strobes, gaps {gaps.min()} to {gaps.max()}, drift {abs(running).max()}")
        assert gaps.min() >= 3
        assert abs(running).max() <= 2
        assert settings[:2] == [len(gaps), len(expected)]

        # Run the model from the files alone
        result = Receiver().run(stream, writes)
        assert [output.word() for output in result.outputs] == expected
        assert [value & 0xFFFFFFFF for value in cases.register_words(result)] == registers


def test_check_detects_corrupted_file():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        arguments = ["--out", str(folder), "--case", "skew0"]
        assert cases.main(arguments) == 0
        assert cases.main(arguments + ["--check"]) == 0

        # Flip one expected output
        expected = folder / "skew0" / "expected.hex"
        lines = expected.read_text().splitlines(keepends=True)
        lines[100] = "f\n" if lines[100] != "f\n" else "0\n"
        expected.write_text("".join(lines))
        print("check after corrupting one expected line")
        assert cases.main(arguments + ["--check"]) == 1


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError:
            failed += 1
            print(f"FAIL {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
