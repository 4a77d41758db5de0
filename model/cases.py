# Test case writer

import argparse
import filecmp
import math
import sys
import tempfile
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from model.transmitter import Scenario, transmit
from model.vauxite import CONTROL, MAPPER, SKEW, STEP, Receiver, Stream

COMMAND = "python3 -m model.cases"

# Channels as (delay in T/2 samples, gain), the main path at delay 0
CLEAN = ((0, 1.0),)
MILD_A = ((0, 1.0), (4, 0.12), (-2, 0.05))
MILD_B = ((0, 1.0), (5, -0.1), (-1, 0.04))
MULTIPATH_A = ((0, 1.0), (6, 0.25), (-2, 0.08))
MULTIPATH_B = ((0, 1.0), (9, -0.2), (-1, 0.1))
STRONG_ECHO = ((0, 1.0), (2, 0.7), (7, -0.3))
ONE_SYMBOL_ECHO = ((0, 1.0), (2, 1.0))


@dataclass
class Case:
    scenario: Scenario
    step: int = 0x999
    control: int = 0x7
    skew: int = 0x0
    mapper: int = 0x4
    samples: int = 0
    purpose: str = ""
    error_free: bool = False

    def writes(self):
        return ((CONTROL, self.control), (STEP, self.step), (SKEW, self.skew), (MAPPER, self.mapper))


CASES = {
    "workload": Case(
        Scenario(seed=11, segments=320, segments_before=4, skew=37,
                 channel_a=MULTIPATH_A, channel_b=MULTIPATH_B, snr_db=25.0),
        step=0x999, purpose="one full field and a field boundary, multipath on both branches"),
    "fieldboundary": Case(
        Scenario(seed=12, segments=14, segments_before=0, field_segments=4, skew=3,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        purpose="fields of 4 segments, three field boundaries"),
    "manualstart": Case(
        Scenario(seed=25, segments=10, segments_before=0, field_segments=4, preamble=100, skew=3,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        control=0x3, skew=3,
        purpose="manual skew of 3 samples, aligned and locked at the first sync after a short preamble"),
    "skew0": Case(
        Scenario(seed=13, segments=6, segments_before=2, preamble=300, skew=0,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        purpose="branches in step"),
    "skew500": Case(
        Scenario(seed=14, segments=6, segments_before=2, preamble=301, skew=500,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        purpose="B late by 500 samples, the largest skew that aligns"),
    "skew501": Case(
        Scenario(seed=15, segments=4, segments_before=2, skew=501,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        samples=3800, purpose="B late by 501 samples, never aligned, stream cut after the field sync"),
    "skewneg": Case(
        Scenario(seed=16, segments=6, segments_before=2, preamble=300, skew=-200,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        purpose="B early by 200 samples"),
    "skewneg501": Case(
        Scenario(seed=22, segments=4, segments_before=2, preamble=600, skew=-501,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        samples=4600, purpose="B early by 501 samples, never aligned, stream cut after the field sync"),
    "skewwrap": Case(
        Scenario(seed=24, segments=3, segments_before=1, preamble=1300, skew=-450,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        purpose="B early by 450 samples, measured across the wrap of the segment sample count"),
    "saturation": Case(
        Scenario(seed=17, segments=3, segments_before=1, skew=5,
                 channel_a=STRONG_ECHO, channel_b=MULTIPATH_B, snr_db=25.0),
        step=0x210, purpose="large steps, coefficients saturate"),
    "saturation_tap1": Case(
        Scenario(seed=30, segments=3, segments_before=1, skew=5,
                 channel_a=ONE_SYMBOL_ECHO, channel_b=ONE_SYMBOL_ECHO, snr_db=30.0),
        step=0x2AA, samples=2466,
        purpose="echo one symbol late, stream cut after feedback tap 1 saturates and before any other tap does"),
    "manualskew": Case(
        Scenario(seed=21, segments=5, segments_before=2, skew=-77,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        control=0x3, skew=(-77) & 0x7FF, purpose="manual skew of -77 samples, auto-align off"),
    "adapt": Case(
        Scenario(seed=18, segments=11, segments_before=2, skew=-9,
                 channel_a=MULTIPATH_A, channel_b=MULTIPATH_B, snr_db=25.0),
        step=0x576, purpose="a different step per group, multipath"),
    "frozen": Case(
        Scenario(seed=23, segments=3, segments_before=1, skew=11,
                 channel_a=MILD_A, channel_b=MILD_B, snr_db=28.0),
        control=0x5, purpose="adaptation off, every coefficient keeps its reset value"),
    "threshold": Case(
        Scenario(seed=19, segments=8, segments_before=2, skew=21,
                 channel_a=MULTIPATH_A, channel_b=MULTIPATH_B, snr_db=13.0),
        step=0x777, mapper=0x3004, purpose="reliability threshold 48, which revision A1 uses"),
    "a53": Case(
        Scenario(seed=31, segments=3, segments_before=1, skew=-123,
                 channel_a=CLEAN, channel_b=CLEAN, snr_db=math.inf),
        error_free=True,
        purpose="the A/53 trellis code on channels without echo or noise: every decided bit must be the "
                "transmitted one"),
}


def header(name):
    return f"// Generated by {COMMAND}, case {name}\n"


def write_lines(path, name, values, digits):
    text = "".join(f"{value & 0xFFFFFFFF:0{digits}x}\n" for value in values)
    path.write_text(header(name) + text)


def stimulus_words(signal):
    return ((signal.gaps << 24)
            | ((signal.samples_a & 0x3FF) << 14)
            | ((signal.samples_b & 0x3FF) << 4)
            | (signal.segment_a.astype(np.int64) << 3)
            | (signal.field_a.astype(np.int64) << 2)
            | (signal.segment_b.astype(np.int64) << 1)
            | signal.field_b.astype(np.int64))


def truth_words(signal, outputs):
    words = []
    for output in outputs:
        index = output.sample_a + signal.offset_a
        symbol = index // 2
        if index % 2 or int(signal.sync[symbol]) != output.segment_sync \
                or int(signal.field_segment[symbol]) != output.field_sync:
            raise RuntimeError(f"output at sample {output.sample_a} does not match the transmitted flags")
        bits = int(signal.bits[symbol])
        words.append((bits << 2) | (output.segment_sync << 1) | output.field_sync)
    return words


def read_values(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_case(folder):
    words = np.array(read_values(folder / "stimulus.hex"), dtype=np.int64)
    settings = read_values(folder / "settings.hex")
    writes = tuple(zip(settings[3::2], settings[4::2]))

    # Unpack the stimulus word
    def sample(shift):
        value = (words >> shift) & 0x3FF
        return np.where(value >= 512, value - 1024, value)

    def flag(bit):
        return ((words >> bit) & 1).astype(bool)

    stream = Stream(sample(14), sample(4), flag(3), flag(2), flag(1), flag(0))
    return stream, writes, words >> 24


def register_words(result):
    words = [result.error_power, result.alignment.measured_register()]
    words.extend(int(value) for value in result.coefficients)
    words.append(result.saturations)
    return words


def bit_errors(signal, outputs):
    errors = 0
    last = None
    data = 0
    for index, output in enumerate(outputs):
        symbol = (output.sample_a + signal.offset_a) // 2
        if not signal.coded[symbol]:
            continue
        data += 1
        sent = int(signal.bits[symbol])
        wrong = ((sent >> 1) != output.x2) + ((sent & 1) != output.x1)
        if wrong:
            errors += wrong
            last = index
    return errors, data, last


def write_trace(path, trace):
    lines = ["output position decoder data y mean reliability fed_back position27 error\n"]
    lines.extend(" ".join(str(value) for value in record) + "\n" for record in trace)
    path.write_text("".join(lines))


def cut(signal, samples):
    per_sample = ("gaps", "samples_a", "samples_b", "segment_a", "field_a", "segment_b", "field_b")
    return replace(signal, **{field: getattr(signal, field)[:samples] for field in per_sample})


def generate(name, case, folder, feedback_taps, trace_folder=None):
    started = time.time()
    folder.mkdir(parents=True, exist_ok=True)
    signal = transmit(case.scenario)

    # Cut the stream where the case needs it to end
    if case.samples:
        signal = cut(signal, case.samples)
    stream = Stream(signal.samples_a, signal.samples_b, signal.segment_a, signal.field_a,
                    signal.segment_b, signal.field_b)
    trace = [] if trace_folder else None
    result = Receiver(feedback_taps, "A0").run(stream, case.writes(), trace)
    if trace_folder:
        trace_folder.mkdir(parents=True, exist_ok=True)
        write_trace(trace_folder / f"{name}.txt", trace)
    expected = [output.word() for output in result.outputs]

    # Write the stimulus, the expected output and the truth
    write_lines(folder / "stimulus.hex", name, stimulus_words(signal), 8)
    write_lines(folder / "expected.hex", name, expected, 1)
    write_lines(folder / "transmitted.hex", name, truth_words(signal, result.outputs), 1)
    write_lines(folder / "registers.hex", name, register_words(result), 8)
    settings = [len(signal.gaps), len(expected), len(case.writes())]
    for address, data in case.writes():
        settings.extend((address, data))
    write_lines(folder / "settings.hex", name, settings, 8)

    # Write revision A1 files where they differ, and no stale ones
    differs = []
    for stem in ("expected", "registers"):
        (folder / f"{stem}.a1.hex").unlink(missing_ok=True)
    if (case.mapper >> 8) & 0x3F:
        revised = Receiver(feedback_taps, "A1").run(stream, case.writes())
        revised_expected = [output.word() for output in revised.outputs]
        if revised_expected != expected:
            write_lines(folder / "expected.a1.hex", name, revised_expected, 1)
            differs.append("expected")
        if register_words(revised) != register_words(result):
            write_lines(folder / "registers.a1.hex", name, register_words(revised), 8)
            differs.append("registers")

    errors, data, last = bit_errors(signal, result.outputs)
    if case.error_free and (errors or not data):
        raise SystemExit(f"case {name}: {errors} bit errors in {data} data symbols, the case must decode without error")
    summary = {
        "name": name,
        "purpose": case.purpose,
        "samples": len(signal.gaps),
        "outputs": len(expected),
        "data": data,
        "errors": errors,
        "last_error": last,
        "skew": case.scenario.skew,
        "snr": case.scenario.snr_db,
        "step": case.step,
        "saturations": result.saturations,
        "saturated_taps": len(result.saturated_taps),
        "error_power": result.error_power,
        "a1": differs,
        "seconds": time.time() - started,
    }
    last_text = "" if last is None else f", last at output {last}"
    print(f"case {name}: {summary['samples']} samples, {summary['outputs']} outputs, "
          f"{data} data symbols, {errors} bit errors{last_text}, error power {result.error_power}, "
          f"{result.saturations} saturation events on {len(result.saturated_taps)} taps, "
          f"{summary['seconds']:.1f} s", flush=True)
    return summary


def write_readme(folder, summaries, feedback_taps):
    rows = []
    for summary in summaries:
        a1 = ", ".join(summary["a1"]) if summary["a1"] else "same as A0"
        rows.append(f"   * - {summary['name']}\n"
                    f"     - {summary['purpose']}\n"
                    f"     - {summary['skew']}\n"
                    f"     - {'none' if math.isinf(summary['snr']) else format(summary['snr'], 'g')}\n"
                    f"     - {summary['step']:03x}\n"
                    f"     - {summary['samples']}\n"
                    f"     - {summary['outputs']}\n"
                    f"     - {summary['errors']}\n"
                    f"     - {summary['saturations']}\n"
                    f"     - {a1}\n")
    text = README.format(command=COMMAND, feedback_taps=feedback_taps,
                         registers_last=47 + feedback_taps, rows="".join(rows))
    (folder / "README.rst").write_text(text)


README = """\
.. Generated by {command}

Test cases
==========

Each folder holds one stream for the testbench, written by the reference
model in ``model/`` for ``FEEDBACK_TAPS`` = {feedback_taps}. You regenerate
every case with ``{command} --out tests/cases``, and
``{command} --check`` compares a fresh run with the committed
files. For another tap count, add ``--feedback-taps N``.

The streams come from the model's transmitter. Random bits pass through the
twelve interleaved trellis encoders of ATSC A/53, which start at the first
field sync of the stream. Segments carry the sync levels and field sync segments a
pseudo-random pattern of +5 and -5. Each branch has its own channel at T/2,
built from a raised-cosine pulse (roll-off 0.5) and the echoes of the case,
and its own Gaussian noise (none where the SNR column says none). Samples are quantized at 32 per level. A few
hundred samples without sync flags come first.

Files
-----

Every file is read with ``$readmemh``. Its first line is a comment, and then
it holds one hex value a line.

.. list-table::
   :header-rows: 1

   * - file
     - one line for
     - contents
   * - ``settings.hex``
     - the run
     - stimulus line count, expected line count, write count W, then W
       pairs of register address and data
   * - ``stimulus.hex``
     - each ``fe_valid`` strobe
     - 32-bit word, layout below
   * - ``expected.hex``
     - each ``be_valid``, in order
     - [3] x2, [2] x1, [1] ``be_segment_sync``, [0] ``be_field_sync``
   * - ``transmitted.hex``
     - each ``be_valid``, in order
     - the transmitted x2 and x1 in [3:2] and the flags in [1:0], for
       counting bit errors against the truth
   * - ``registers.hex``
     - each value read after the stream
     - ERROR_POWER, MEASURED_SKEW, COEF_DATA for indices 0 to
       {registers_last} (sign-extended), then the number of coefficient
       saturation events

.. list-table:: Stimulus word
   :header-rows: 1

   * - bits
     - field
   * - [31:24]
     - cycles since the previous strobe (for the first, since the stream
       starts), at least 3 and 6.5 on average
   * - [23:14]
     - ``fe_a_sample``
   * - [13:4]
     - ``fe_b_sample``
   * - [3]
     - ``fe_a_segment_sync``
   * - [2]
     - ``fe_a_field_sync``
   * - [1]
     - ``fe_b_segment_sync``
   * - [0]
     - ``fe_b_field_sync``

You make the register writes of ``settings.hex`` before you release
``rst_n``. After the last strobe, wait until ``be_valid`` has stopped (at
least 300 slots) before you read the registers. The saturation count is not
a register. It tells you whether STATUS[3] is set in revision A1. After an
aligned stream ends, STATUS shows underflow, because the word after the last
complete one never arrives. In skew501 only overflow is set.

A case whose MAPPER threshold is not 0 can give other results in revision A1.
Where they differ, ``expected.a1.hex`` and ``registers.a1.hex`` hold the A1
results, and a revision A1 testbench reads them in place of the A0 files.

Cases
-----

The skew is B's delay in T/2 samples, and the STEP column gives the
register (feedback, B, A). The bit errors compare the model's decisions with
the transmitted bits over every data symbol that is output.

.. list-table::
   :header-rows: 1

   * - case
     - stream
     - skew
     - SNR (dB)
     - STEP
     - strobes
     - outputs
     - bit errors
     - saturations
     - revision A1
{rows}"""


def main(arguments=None):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--feedback-taps", type=int, default=64)
    parser.add_argument("--trace", type=Path, help="folder for per-output equalizer traces")
    options = parser.parse_args(arguments)
    names = options.case or list(CASES)

    # Generate straight into the output folder
    if not options.check:
        summaries = [generate(name, CASES[name], options.out / name, options.feedback_taps, options.trace)
                     for name in names]
        if options.case is None:
            write_readme(options.out, summaries, options.feedback_taps)
        return 0

    # Regenerate into a scratch folder and compare
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        summaries = [generate(name, CASES[name], scratch / name, options.feedback_taps)
                     for name in names]
        pairs = [(scratch / name, options.out / name) for name in names]
        if options.case is None:
            write_readme(scratch, summaries, options.feedback_taps)
            pairs.append((scratch / "README.rst", options.out / "README.rst"))
        failures = compare(pairs)
    for failure in failures:
        print(f"differs: {failure}")
    print(f"check: {len(pairs)} folders and files compared, {len(failures)} files differ")
    return 1 if failures else 0


def compare(pairs):
    failures = []
    for fresh, committed in pairs:
        if fresh.is_file():
            if not committed.is_file() or not filecmp.cmp(fresh, committed, shallow=False):
                failures.append(committed.name)
            continue
        fresh_files = {path.name for path in fresh.iterdir()}
        committed_files = {path.name for path in committed.iterdir()} if committed.is_dir() else set()
        for file_name in sorted(fresh_files | committed_files):
            if file_name not in fresh_files or file_name not in committed_files \
                    or not filecmp.cmp(fresh / file_name, committed / file_name, shallow=False):
                failures.append(f"{committed.name}/{file_name}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
