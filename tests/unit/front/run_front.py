#!/usr/bin/env python3
# =============================================================================
# run_front.py
# Runs the front-end bench and compares it with the model
# =============================================================================
"""Each case writes its stimulus under build/front/CASE, runs the Verilator
bench and compares every mixer, CIC and resampler output, and the frame of
every resampler output, with model/lane_front.py. --corrupt changes one
expected value, and the run must then fail.
"""

import argparse
import math
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gmsk  # noqa: E402
import lane_front  # noqa: E402
from resampler_coefficients import resampler_words  # noqa: E402

BUILD = ROOT / "build" / "front"
RTL = ["nco.sv", "mixer.sv", "cic.sv", "sample_buffer.sv", "resampler.sv", "timing_loop.sv"]

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

CASES = {
    "fast": dict(symbol_rate=2.0e6, decim=2, frames=12000, snr_db=12.0, carrier_hz=35e3,
                 freq_hz=0.0, start_slot=3, decision_rate=1 / 14.4, track_frame=7000,
                 cgain=(0xC5, 0xD7), tgain=(0xA5, 0xC7), seed=21),
    "slow": dict(symbol_rate=0.1e6, decim=40, frames=30000, snr_db=6.0, carrier_hz=-1.2e6,
                 freq_hz=-1.2e6, start_slot=0, decision_rate=1 / 288.0, track_frame=20000,
                 cgain=(0x35, 0x40), tgain=(0x30, 0x4F), seed=22),
    "odd": dict(symbol_rate=0.37e6, decim=7, frames=16000, snr_db=20.0, carrier_hz=2.2e6,
                freq_hz=2.2e6 + 4e3, start_slot=1, decision_rate=0.3, track_frame=8000,
                cgain=(0x01, 0xF0), tgain=(0x00, 0xFF), seed=23),
}


def build_stimulus(name, case, directory):
    generator = np.random.default_rng(case["seed"])
    samples_per_symbol = gmsk.SAMPLE_RATE / case["symbol_rate"]
    symbols = int(case["frames"] / samples_per_symbol) + 8
    bits = generator.integers(0, 2, symbols)
    signal = gmsk.modulate(bits, case["symbol_rate"], carrier_hz=case["carrier_hz"],
                           phase0=1.3, timing_offset=0.4, num_samples=case["frames"])
    adc_i, adc_q = gmsk.adc_samples([signal], case["snr_db"], seed=case["seed"])
    if name == "odd":
        # Full-scale corners exercise the mixer and CIC ranges
        adc_i[100:140] = -2048
        adc_q[100:140] = -2048
        adc_i[140:160] = 2047
    decisions = np.where(generator.random(case["frames"]) < case["decision_rate"],
                         generator.choice([1, -1], case["frames"]), 0)

    freq = int(round(case["freq_hz"] * 2 ** 24 / gmsk.SAMPLE_RATE)) % (1 << 24)
    rstep = int(gmsk.SAMPLE_RATE / case["symbol_rate"] / 2 / case["decim"] * 2 ** 20)
    config = lane_front.FrontConfig(freq=freq, decim=case["decim"], rstep=rstep,
                                    cgain_acq=case["cgain"][0], cgain_trk=case["cgain"][1],
                                    tgain_acq=case["tgain"][0], tgain_trk=case["tgain"][1])
    words = resampler_words()

    directory.mkdir(parents=True, exist_ok=True)
    (directory / "samples.hex").write_text("".join(
        "%06x\n" % (((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)) for i, q in zip(adc_i, adc_q)))
    (directory / "decisions.hex").write_text("".join("%x\n" % (d & 3) for d in decisions))
    settings = [freq, case["decim"], rstep, config.cgain_acq, config.cgain_trk,
                config.tgain_acq, config.tgain_trk, case["frames"], case["track_frame"],
                case["start_slot"]]
    (directory / "settings.hex").write_text("".join("%08x\n" % v for v in settings))
    (directory / "coefficients.hex").write_text("".join("%08x\n" % (w & 0xFFFFFFFF)
                                                        for w in words))
    return adc_i, adc_q, decisions, config, words


# -----------------------------------------------------------------------------
# Model run
# -----------------------------------------------------------------------------

def run_model(adc_i, adc_q, decisions, config, words, track_frame):
    front = lane_front.LaneFrontEnd(config, words)
    outputs = []
    for frame in range(len(adc_i)):
        for value in front.step(int(adc_i[frame]), int(adc_q[frame])):
            outputs.append((frame,) + value)
        if frame + 1 == track_frame:
            front.tracking = True
        front.apply_decision(int(decisions[frame]))
    return dict(MIX=front.mix_log, CIC=front.cic_log, RS=outputs,
                FREQ_EST=front.freq_est)


# -----------------------------------------------------------------------------
# Bench run
# -----------------------------------------------------------------------------

# A mutant that drops the carrier kick from the phase update; the latency
# assertion in nco must catch it.
MUTANT = ("nco.sv", "phase <= phase + freq_est + kick;", "phase <= phase + freq_est;")


def compile_bench(mutate=False):
    obj = BUILD / ("obj_mutant" if mutate else "obj_dir")
    sources = [str(ROOT / "rtl" / "lane" / name) for name in RTL]
    if mutate:
        name, original, changed = MUTANT
        text = (ROOT / "rtl" / "lane" / name).read_text()
        assert original in text, "mutant no longer applies"
        mutant = BUILD / "mutant" / name
        mutant.parent.mkdir(parents=True, exist_ok=True)
        mutant.write_text(text.replace(original, changed))
        sources[RTL.index(name)] = str(mutant)
    sources.append(str(ROOT / "tests" / "unit" / "front" / "front_tb.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "front_tb",
               "--Mdir", str(obj), "-o", "front_tb"] + sources
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "verilator.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return obj / "front_tb"


def run_bench(binary, directory):
    result = subprocess.run([str(binary), "+stimulus=%s" % directory],
                            capture_output=True, text=True, timeout=600)
    trace = dict(MIX=[], CIC=[], RS=[], FREQ_EST=None)
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("MIX", "CIC"):
            trace[fields[0]].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "RS":
            trace["RS"].append(tuple(int(f) for f in fields[1:5]))
        elif fields[0] == "FREQ_EST":
            trace["FREQ_EST"] = int(fields[1])
        elif fields[0] == "END":
            ended = True
    if result.returncode != 0 or not ended or "Assertion failed" in result.stdout + result.stderr:
        print((result.stdout + result.stderr)[-1500:])
        raise RuntimeError("bench did not finish cleanly")
    return trace


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(name, expected, actual):
    failures = 0
    for key in ("MIX", "CIC", "RS"):
        want = [tuple(v) for v in expected[key]]
        got = actual[key]
        # The model stops at its last sample, while the bench runs a few frames
        # on and may emit the outputs still in the pipeline.
        common = min(len(want), len(got))
        if len(got) > len(want) + 2 or len(got) < len(want):
            print("%s %s: %d values from the bench, %d from the model"
                  % (name, key, len(got), len(want)))
            failures += 1
        mismatch = next((k for k in range(common) if want[k] != got[k]), None)
        if mismatch is not None:
            print("%s %s: first mismatch at %d: model %s, bench %s"
                  % (name, key, mismatch, want[mismatch], got[mismatch]))
            failures += 1
        print("%s %s: %d values compared" % (name, key, common))
    if expected["FREQ_EST"] != actual["FREQ_EST"]:
        print("%s FREQ_EST: model %d, bench %s" % (name, expected["FREQ_EST"], actual["FREQ_EST"]))
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected resampler output; the run must fail")
    parser.add_argument("--mutate", action="store_true",
                        help="build with a broken nco; the assertions must fire")
    args = parser.parse_args()

    binary = compile_bench(args.mutate)
    failures = 0
    for name in args.cases:
        case = CASES[name]
        directory = BUILD / name
        adc_i, adc_q, decisions, config, words = build_stimulus(name, case, directory)
        expected = run_model(adc_i, adc_q, decisions, config, words, case["track_frame"])
        if args.corrupt:
            frame, i, q, ontime = expected["RS"][len(expected["RS"]) // 2]
            expected["RS"][len(expected["RS"]) // 2] = (frame, i + 1, q, ontime)
        actual = run_bench(binary, directory)
        failures += compare(name, expected, actual)
    print("FRONT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
