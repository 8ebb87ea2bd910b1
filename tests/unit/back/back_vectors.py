#!/usr/bin/env python3
# =============================================================================
# back_vectors.py
# Stimulus and expected values for the back-end testbench
# =============================================================================
"""Closed-loop run of the back-end model on ideal 2-sps GMSK.

A carrier loop stand-in rotates the samples by the phase that the decisions
build up, so the recorded stream is what the RTL sees when the front end
closes the loop. The testbench replays the stream and compares every filter
output, decision, metric, lock flag and bit with the model.
"""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import gmsk
import lane_back
from matched_filter_coefficients import matched_filter_words

# -----------------------------------------------------------------------------
# Stand-in for the front-end carrier loop
# -----------------------------------------------------------------------------

# Proportional and integral steps in turns per decision, before and after
# lock. A decision reaches the samples four 2-sps outputs after the one that
# triggered it.
ACQUIRE_GAINS = (2.0 ** -7, 2.0 ** -12)
TRACK_GAINS = (2.0 ** -9, 2.0 ** -15)
DECISION_DELAY = 4
AMPLITUDE = 8000.0


def closed_loop(bits, ebn0_db, offset_turns, seed, lock_th, words):
    """Return the 2-sps stream and the per-symbol model records."""
    generator = np.random.default_rng(seed)
    signal = gmsk.modulate(bits, 1.0, sample_rate=2.0, phase0=2.0 * math.pi * generator.random())
    signal = signal * np.exp(2j * math.pi * offset_turns * 0.5 * np.arange(len(signal)))
    noise_power = 2.0 * 10.0 ** (-ebn0_db / 10.0)
    signal = signal + math.sqrt(noise_power / 2.0) * (
        generator.standard_normal(len(signal)) + 1j * generator.standard_normal(len(signal)))

    back_end = lane_back.LaneBackEnd(words, lock_th)
    phase = 0.0
    frequency = 0.0
    pending = []
    stream = []
    records = []
    for n, value in enumerate(signal):
        while pending and pending[0][0] <= n:
            decision, locked = pending.pop(0)[1:]
            proportional, integral = TRACK_GAINS if locked else ACQUIRE_GAINS
            frequency += decision * integral
            phase += decision * proportional
        phase += 0.5 * frequency
        rotated = value * np.exp(-2j * math.pi * phase) * AMPLITUDE
        sample_i = int(np.clip(round(rotated.real), -32768, 32767))
        sample_q = int(np.clip(round(rotated.imag), -32768, 32767))
        ontime = int(n % 2 == 0)
        stream.append((sample_i, sample_q, ontime))
        record = back_end.push(sample_i, sample_q, ontime)
        if record is not None:
            records.append(record)
            pending.append((n + DECISION_DELAY, record["decision"], record["lock"]))
    return stream, records


def bit_errors_after_lock(bits, records):
    """Align the bits emitted after lock with the data and count errors."""
    lock_index = next((i for i, r in enumerate(records) if r["lock"]), None)
    if lock_index is None:
        return None, None
    after = np.array([r["bit"] for i, r in enumerate(records)
                      if i > lock_index and r["bit"] is not None])
    best = None
    for start in range(0, len(bits) - len(after) + 1):
        errors = int(np.sum(after != bits[start:start + len(after)]))
        if best is None or errors < best:
            best = errors
    return lock_index, best


# -----------------------------------------------------------------------------
# Coefficient images
# -----------------------------------------------------------------------------

LAST_BIT = 1 << 31
EXTRA_POSITIONS = (7, 6, 5, 4, 3, 2, 1, 0)
EXTRA_CODE = 24
BEYOND_CODE = 0x4000


def no_last_image():
    """24 words and no last flag: the set, then 8 small taps, then 4 large.

    The filter must end the set with word 19, so the small taps count and
    the large taps from word 20 on must never reach the outputs.
    """
    words = [word & ~LAST_BIT for word in matched_filter_words()]
    for index, position in enumerate(EXTRA_POSITIONS):
        code = EXTRA_CODE if index % 2 == 0 else -EXTRA_CODE
        words.append((code & 0xFFFF) | (position << 16) | ((index % 2) << 20))
    for position in range(4):
        words.append(BEYOND_CODE | (position << 16))
    return words


# -----------------------------------------------------------------------------
# Cycle schedule of the replay
# -----------------------------------------------------------------------------

def cycle_gaps(count, rate, seed, first_slot):
    """Cycles between successive rs_valid pulses.

    At 2 Msym/s symbol windows of 56 and 64 cycles average 57.6, and the
    mid-symbol sample lands 16 to 40 cycles after the on-time one, always in
    the same slot. Slower rates stretch the windows.
    """
    generator = np.random.default_rng(seed + 1000)
    cycles_per_symbol = 115.2e6 / rate
    gaps = []
    position = 0.0
    last = first_slot
    for index in range(0, count, 2):
        window_start = 4 * int(position / 4) + first_slot
        position += cycles_per_symbol
        mid_offset = 4 * int(generator.integers(4, 11)) if rate >= 1.9e6 else 4 * int(cycles_per_symbol / 8)
        gaps.append(max(4, window_start - last))
        gaps.append(mid_offset)
        last = window_start + mid_offset
    return gaps[:count]


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_hex(path, lines, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rate", type=float, default=2.0e6)
    parser.add_argument("--symbols", type=int, default=1500)
    parser.add_argument("--ebn0", type=float, default=12.0)
    parser.add_argument("--offset", type=float, default=0.004, help="carrier offset, turns per symbol")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slot", type=int, default=1)
    parser.add_argument("--lock-th", type=int, default=lane_back.LOCK_TH_DEFAULT)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--no-last", action="store_true",
                        help="coefficient image of 24 words without a last flag")
    parser.add_argument("--allow-errors", action="store_true",
                        help="low Eb/N0 run: only the RTL match is checked")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    bits = np.random.default_rng(args.seed).integers(0, 2, args.symbols)
    words = no_last_image() if args.no_last else matched_filter_words()
    stream, records = closed_loop(bits, args.ebn0, args.offset, args.seed, args.lock_th, words)
    gaps = cycle_gaps(len(stream), args.rate, args.seed, args.slot)

    lock_index, errors = bit_errors_after_lock(bits, records)
    print(f"model: {len(records)} symbols, lock at symbol {lock_index}, "
          f"bit errors after lock {errors}")

    write_hex(os.path.join(args.out, "stimulus.hex"),
              [f"{gap:04x}{ontime:01x}{q & 0xFFFF:04x}{i & 0xFFFF:04x}"
               for (i, q, ontime), gap in zip(stream, gaps)],
              "gap[16], ontime[4], q[16], i[16]")

    write_hex(os.path.join(args.out, "coef.hex"),
              [f"{word:08x}" for word in words],
              "matched-filter words from address 256")

    symbol_lines = []
    bit_lines = []
    for record in records:
        c0_i, c0_q, c1_i, c1_q = record["filter"]
        decision = {1: 1, -1: 3, 0: 0}[record["decision"]]
        symbol_lines.append(
            f"{c0_i & 0xFFFF:04x}{c0_q & 0xFFFF:04x}{c1_i & 0xFFFF:04x}{c1_q & 0xFFFF:04x}"
            f"{record['metric_c0'] & 0xFFFF:04x}{record['metric_c1'] & 0xFFFF:04x}"
            f"{decision:01x}{record['lock']:01x}")
        if record["bit"] is not None:
            bit_lines.append(f"{record['bit']:01x}")
    if args.corrupt:
        bit_lines[len(bit_lines) // 2] = "1" if bit_lines[len(bit_lines) // 2] == "0" else "0"
    write_hex(os.path.join(args.out, "symbols.hex"), symbol_lines,
              "c0_i c0_q c1_i c1_q metric_c0 metric_c1 decision lock")
    write_hex(os.path.join(args.out, "bits.hex"), bit_lines, "bits")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(stream)} {len(records)} {len(bit_lines)} {len(words)} {args.lock_th}\n")
    if lock_index is None or (errors != 0 and not args.allow_errors):
        print("model: FAIL, no error-free lock")
        sys.exit(1)


if __name__ == "__main__":
    main()
