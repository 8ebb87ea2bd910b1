#!/usr/bin/env python3
# =============================================================================
# back_lane_compare.py
# Replay of the lane's resampler stream through the back-end model
# =============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import lane_back
from matched_filter_coefficients import matched_filter_words

DECISION_CODE = {1: 1, -1: 3, 0: 0}


def main(path, corrupt=False):
    back_end = lane_back.LaneBackEnd(matched_filter_words())
    rtl_decisions = []
    rtl_bits = []
    model_decisions = []
    model_bits = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "S":
                record = back_end.push(int(fields[1]), int(fields[2]), int(fields[3]))
                if record is not None:
                    model_decisions.append((DECISION_CODE[record["decision"]], record["lock"]))
                    if record["bit"] is not None:
                        model_bits.append(record["bit"])
            elif fields[0] == "D":
                rtl_decisions.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "B":
                rtl_bits.append(int(fields[1]))
    if corrupt and model_bits:
        model_bits[len(model_bits) // 2] ^= 1

    # The run may stop between a symbol's filter output and its decision
    decisions_match = rtl_decisions == model_decisions[:len(rtl_decisions)]
    bits_match = rtl_bits == model_bits[:len(rtl_bits)]
    enough = len(rtl_decisions) + 2 >= len(model_decisions) and len(rtl_decisions) > 100
    print(f"replay: {len(rtl_decisions)} decisions, {len(rtl_bits)} bits, "
          f"decisions {'match' if decisions_match else 'differ'}, "
          f"bits {'match' if bits_match else 'differ'}")
    return 0 if decisions_match and bits_match and enough else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], "--corrupt" in sys.argv[2:]))
