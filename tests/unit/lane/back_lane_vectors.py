#!/usr/bin/env python3
# =============================================================================
# back_lane_vectors.py
# GMSK record and lane model result for the lane run
# =============================================================================

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import gmsk
import lane_back
import lane_front
import lane_model

SAMPLE_RATE = 28.8e6


def rate_config(rate):
    """Recommended DECIM and RSTEP for a symbol rate."""
    decim = math.ceil(round(3.6e6 / rate, 9))
    rstep = int(SAMPLE_RATE / decim / (2 * rate) * (1 << 20))
    return decim, rstep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rate", type=float, default=2.0e6)
    parser.add_argument("--symbols", type=int, default=1500)
    parser.add_argument("--ebn0", type=float, default=12.0)
    parser.add_argument("--offset-hz", type=float, default=4.0e3)
    parser.add_argument("--timing", type=float, default=0.3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cgain", type=lambda text: int(text, 0), nargs=2,
                        default=[lane_front.CGAIN_ACQ_RESET, lane_front.CGAIN_TRK_RESET])
    parser.add_argument("--flip", action="store_true", help="flip one reference bit")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    bits = np.random.default_rng(args.seed).integers(0, 2, args.symbols)
    signal = gmsk.modulate(bits, args.rate, carrier_hz=args.offset_hz, phase0=0.7,
                           timing_offset=args.timing)
    snr = args.ebn0 - 10.0 * math.log10(SAMPLE_RATE / args.rate)
    adc_i, adc_q = gmsk.adc_samples(signal, snr, seed=args.seed)
    decim, rstep = rate_config(args.rate)

    # Revision 2.0 lane at its reset gains
    cfg = lane_front.FrontConfig(decim=decim, rstep=rstep,
                                 cgain_acq=args.cgain[0], cgain_trk=args.cgain[1],
                                 tgain_acq=lane_front.TGAIN_ACQ_RESET)
    model_bits, lane = lane_model.demodulate(adc_i, adc_q, cfg)
    errors = None
    if len(model_bits) > 48:
        emitted = np.array(model_bits)
        errors = min(int(np.sum(emitted != bits[start:start + len(emitted)]))
                     for start in range(0, len(bits) - len(emitted) + 1))
    print(f"model: DECIM {decim} RSTEP 0x{rstep:06x}, lock at symbol {lane.lock_symbol}, "
          f"{len(model_bits)} bits, {errors} errors")

    with open(os.path.join(args.out, "adc.hex"), "w") as handle:
        handle.write("// q[11:0] i[11:0]\n")
        for sample_i, sample_q in zip(adc_i, adc_q):
            handle.write(f"{int(sample_q) & 0xFFF:03x}{int(sample_i) & 0xFFF:03x}\n")
    reference = bits.copy()
    if args.flip:
        reference[len(reference) * 3 // 4] ^= 1
    with open(os.path.join(args.out, "bits.hex"), "w") as handle:
        handle.write("// transmitted bits\n")
        for bit in reference:
            handle.write(f"{int(bit)}\n")
    with open(os.path.join(args.out, "config.txt"), "w") as handle:
        handle.write(f"{len(adc_i)} {len(bits)} {decim} {rstep} {args.cgain[0]} {args.cgain[1]} "
                     f"{lane_back.LOCK_TH_DEFAULT} {SAMPLE_RATE / args.rate:.4f} "
                     f"{cfg.tgain_acq} {cfg.tgain_trk} {cfg.freq}\n")


if __name__ == "__main__":
    main()
