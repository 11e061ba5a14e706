#!/usr/bin/env python3
"""Writes the testbench cases to tests/cases/<case>/ from the reference model."""

import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tetbury_model as tm  # noqa: E402
import transmission as link  # noqa: E402

PARTIAL_SAMPLES = 300
NOT_CHECKED = 0xFFFFFFFF


@dataclass(frozen=True)
class Case:
    name: str
    header: int
    qam: int
    refine: bool
    variable: bool
    first_phase: int
    frames: int
    snr_db: float
    error_db: float
    seed: int
    jump_frame: int = -1
    jump: int = 0
    echo: int = 0
    null: int = 0


CASES = (
    Case("workload", header=0, qam=3, refine=True, variable=True, first_phase=222, frames=4,
         snr_db=30.0, error_db=27.0, seed=4201),
    Case("pn595_16qam", header=1, qam=1, refine=True, variable=False, first_phase=0, frames=2,
         snr_db=22.0, error_db=19.0, seed=5951),
    Case("pn945_32qam", header=2, qam=2, refine=True, variable=True, first_phase=198, frames=2,
         snr_db=25.0, error_db=22.0, seed=9451),
    Case("pn420_4qam", header=0, qam=0, refine=False, variable=False, first_phase=0, frames=2,
         snr_db=16.0, error_db=13.0, seed=4202),
    Case("phase_jump", header=0, qam=1, refine=True, variable=True, first_phase=17, frames=3,
         snr_db=22.0, error_db=19.0, seed=4203, jump_frame=1, jump=7),
    Case("deep_notch", header=0, qam=1, refine=True, variable=False, first_phase=0, frames=1,
         snr_db=22.0, error_db=19.0, seed=4204, echo=252, null=7),
    Case("long_stream", header=0, qam=3, refine=True, variable=True, first_phase=222, frames=12,
         snr_db=30.0, error_db=27.0, seed=4205),
)


def control_value(case):
    return 1 | int(case.refine) << 1 | case.header << 2 | int(case.variable) << 4 | case.qam << 5


def header_phases(case):
    """Sent phase of headers -1 to frames (header -1 leads in and is not sent)."""
    if not case.variable:
        return [0] * (case.frames + 2)
    period = tm.PHASES[case.header]
    phases = [(case.first_phase - 1) % period, case.first_phase]
    for n in range(1, case.frames + 1):
        step = 1 + (case.jump if n == case.jump_frame else 0)
        phases.append((phases[-1] + step) % period)
    return phases


class CaseData:
    """Everything sent and expected for one case."""

    def __init__(self, case):
        self.case = case
        self.symbols = []
        self.inputs = []
        self.results = []
        self.samples = None
        self.responses = []
        self.mismatches = 0


def build_case(case, refine=None):
    """Transmits, receives and processes one case. refine overrides the case's setting."""
    refine = case.refine if refine is None else refine
    data = CaseData(case)
    rng = np.random.default_rng(case.seed)
    l_pn = tm.L_PN[case.header]
    length = l_pn + tm.BODY
    period = tm.PHASES[case.header]
    sent_phases = header_phases(case)

    # transmitter, frame -1 leads in
    pieces = []
    for n in range(-1, case.frames):
        symbols = link.random_symbols(rng, case.qam)
        if n >= 0:
            data.symbols.append(symbols)
        pieces.append(link.header_samples(case.header, sent_phases[n + 1]))
        pieces.append(link.body_samples(symbols, case.qam))
    pieces.append(link.header_samples(case.header, sent_phases[case.frames + 1], PARTIAL_SAMPLES))
    transmitted = np.concatenate(pieces)

    # channel and receiver
    if case.echo:
        gains = link.echo(case.echo, case.null)
    else:
        gains = link.multipath(rng)
    noise_power = link.body_power(case.qam) * 10 ** (-case.snr_db / 10)
    received = link.receive(rng, transmitted, gains, noise_power)[length:]
    data.samples = received
    for n in range(case.frames):
        response = link.synchronizer_response(rng, gains, case.error_db)
        delivered = sent_phases[n + 1] if case.variable else 0
        data.responses.append((delivered, response))

    # expected outputs
    for n in range(case.frames):
        delivered, response = data.responses[n]
        predicted = (delivered + 1) % period if case.variable else 0
        second = predicted
        if case.variable and n + 1 < case.frames:
            second = data.responses[n + 1][0]
            if second != predicted:
                data.mismatches += 1
        frame = [tuple(v) for v in received[n * length:(n + 1) * length].tolist()]
        following = [tuple(v) for v in received[(n + 1) * length:(n + 1) * length + tm.HEAD].tolist()]
        arguments = dict(frame_samples=frame, next_samples=following, response=response,
                         qam=case.qam, mode_tail=case.header, phase_tail=delivered,
                         mode_head=case.header, phase_first=predicted, phase_second=second)
        data.inputs.append(arguments)
        data.results.append(tm.process_frame(refine=refine, **arguments))
    return data


def case_files(data):
    """Lines of meta.hex, samples.hex, responses.hex and expected.hex."""
    case = data.case
    l_pn = tm.L_PN[case.header]
    length = l_pn + tm.BODY

    samples = []
    for s, (re, im) in enumerate(data.samples.tolist()):
        first = 1 if s % length == 0 else 0
        samples.append(first << 20 | (re & 0x3FF) << 10 | (im & 0x3FF))

    responses = []
    for n, (phase, taps) in enumerate(data.responses):
        responses.append(n << 8 | phase)
        responses.extend((re & 0xFFFF) << 16 | (im & 0xFFFF) for re, im in taps)

    expected = [word for result in data.results for word in result.words]

    changes = data.results[-1].changes if case.refine else NOT_CHECKED
    meta = [control_value(case), case.frames + 1, len(samples), len(data.responses),
            len(data.results), changes, 1, data.mismatches, l_pn, 0] + [0] * 6
    return {"meta.hex": meta, "samples.hex": samples, "responses.hex": responses,
            "expected.hex": expected}


README = """\
Test cases
==========

The files in these folders are generated by ``python3 model/generate_cases.py``, run from the
repository root, and must not be edited by hand. The generator uses fixed seeds, so every run gives
the same files, and ``python3 model/check_model.py`` fails when they differ from its output.

.. list-table::
   :header-rows: 1

   * - Case
     - Header
     - Constellation
     - Refinement
     - PN phase
     - Full frames
     - Channel
     - SNR
"""

HEADER_NAMES = {0: "PN420", 1: "PN595", 2: "PN945"}
QAM_NAMES = {0: "4-QAM", 1: "16-QAM", 2: "32-QAM", 3: "64-QAM"}


def readme():
    rows = []
    for case in CASES:
        phase = "fixed"
        if case.variable:
            phase = "variable from %d" % case.first_phase
        if case.jump:
            phase += ", %+d at frame %d" % (case.jump, case.jump_frame)
        channel = "five paths"
        if case.echo:
            channel = "0 dB echo at %d samples, nulls on subcarriers %d mod %d" % (
                case.echo, case.null, tm.BODY // case.echo)
        cells = [case.name, HEADER_NAMES[case.header], QAM_NAMES[case.qam],
                 "on" if case.refine else "off", phase, str(case.frames), channel, "%g dB" % case.snr_db]
        rows.append("   * - " + "\n     - ".join(cells) + "\n")
    return README + "".join(rows)


def main():
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(root, exist_ok=True)
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(readme())
    for case in CASES:
        data = build_case(case)
        folder = os.path.join(root, case.name)
        os.makedirs(folder, exist_ok=True)
        for name, words in case_files(data).items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join("%08x\n" % word for word in words))
        changes = data.results[-1].changes
        print("%-12s frames %d  samples %d  decision changes %s" % (
            case.name, case.frames, len(data.samples), "-" if changes is None else changes))


if __name__ == "__main__":
    main()
