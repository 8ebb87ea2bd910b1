#!/usr/bin/env python3
# =============================================================================
# lane_record.py
# One lane of a chip bench record, run in the lane model and traced
# =============================================================================
"""vectors: write the lane run of one carrier of a tests/cases record, from a
chosen start sample and looped, with the lane model's trace of the same run.
compare: check the lane RTL trace against the model trace, line by line for
each kind (S resampler outputs, D carrier decisions, B Viterbi bits), and
report the first diverging value of each kind.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import lane_back  # noqa: E402
import lane_front  # noqa: E402
import lane_model  # noqa: E402

DECISION_CODE = {1: 1, -1: 3, 0: 0}
MAX_BITS = 4096

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------


def signed12(value):
    return value - 4096 if value & 0x800 else value


def vectors(args):
    cases = os.path.join(ROOT, "tests", "cases")
    config = [int(line.split()[0], 16)
              for line in open(os.path.join(cases, f"{args.case}_config.hex"))]
    record = [int(line, 16) for line in open(os.path.join(cases, f"{args.case}_adc.hex"))]
    all_bits = [int(line, 16) for line in open(os.path.join(cases, f"{args.case}_bits.hex"))]
    symbols = config[9]
    bits = all_bits[args.lane * symbols:(args.lane + 1) * symbols]
    samples = (record[args.start:] + record[:args.start]) * args.loops

    cfg = lane_front.FrontConfig(freq=config[args.lane], decim=config[6], rstep=config[7],
                                 tgain_acq=args.tgain[0], tgain_trk=args.tgain[1])
    lane = lane_model.LaneModel(cfg)
    trace = []
    front_step = lane.front.step
    back_push = lane.back.push

    def traced_step(sample_i, sample_q):
        outputs = front_step(sample_i, sample_q)
        for value_i, value_q, ontime in outputs:
            trace.append(f"S {value_i} {value_q} {ontime}")
        return outputs

    def traced_push(value_i, value_q, ontime):
        result = back_push(value_i, value_q, ontime)
        if result is not None:
            trace.append(f"D {DECISION_CODE[result['decision']]} {int(result['lock'])}")
            if result["bit"] is not None:
                trace.append(f"B {result['bit']}")
        return result

    lane.front.step = traced_step
    lane.back.push = traced_push
    emitted = []
    for word in samples:
        emitted.extend(lane.step(signed12(word & 0xFFF), signed12(word >> 12)))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "adc.hex"), "w") as handle:
        handle.write("// q[11:0] i[11:0]\n")
        handle.writelines(f"{word:06x}\n" for word in samples)
    # The record is periodic, so the reference repeats its bits
    reference = (bits * (MAX_BITS // symbols + 1))[:MAX_BITS]
    with open(os.path.join(args.out, "bits.hex"), "w") as handle:
        handle.write("// transmitted bits, repeated\n")
        handle.writelines(f"{bit}\n" for bit in reference)
    with open(os.path.join(args.out, "config.txt"), "w") as handle:
        handle.write(f"{len(samples)} {len(reference)} {cfg.decim} {cfg.rstep} "
                     f"{cfg.cgain_acq} {cfg.cgain_trk} {lane_back.LOCK_TH_DEFAULT} "
                     f"{len(record) / symbols:.4f} "
                     f"{cfg.tgain_acq} {cfg.tgain_trk} {cfg.freq}\n")
    with open(os.path.join(args.out, "model_trace.txt"), "w") as handle:
        handle.write("\n".join(trace) + "\n")

    # Bits against the periodic sequence from the first 32 emitted bits on
    errors = None
    if len(emitted) > 48:
        start = min(range(symbols), key=lambda s: sum(
            emitted[k] != bits[(s + k) % symbols] for k in range(32)))
        errors = sum(bit != bits[(start + k) % symbols] for k, bit in enumerate(emitted))
    print(f"model: {args.case} lane {args.lane} from sample {args.start}, "
          f"TGAIN 0x{cfg.tgain_acq:02X}/0x{cfg.tgain_trk:02X}, lock at symbol "
          f"{lane.lock_symbol}, {len(emitted)} bits, {errors} errors")


# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------


def compare(args):
    def split(path):
        kinds = {"S": [], "D": [], "B": []}
        for line in open(path):
            fields = line.split()
            if fields and fields[0] in kinds:
                kinds[fields[0]].append(" ".join(fields[1:]))
        return kinds

    rtl = split(args.rtl)
    model = split(args.model)
    if args.corrupt and model["S"]:
        value_i, rest = model["S"][len(model["S"]) // 2].split(" ", 1)
        model["S"][len(model["S"]) // 2] = f"{int(value_i) + 1} {rest}"

    # The run stops between a sample's output and the model's end of record
    ok = True
    report = []
    for kind, name in (("S", "outputs"), ("D", "decisions"), ("B", "bits")):
        count = min(len(rtl[kind]), len(model[kind]))
        first = next((k for k in range(count) if rtl[kind][k] != model[kind][k]), None)
        if first is not None:
            ok = False
            report.append(f"{name} differ at {first} (RTL '{rtl[kind][first]}', "
                          f"model '{model[kind][first]}')")
        elif count < 100 or abs(len(rtl[kind]) - len(model[kind])) > 4:
            ok = False
            report.append(f"{name}: {len(rtl[kind])} in RTL, {len(model[kind])} in model")
        else:
            report.append(f"{count} {name} match")
    print("compare: " + ", ".join(report))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("vectors")
    make.add_argument("--out", required=True)
    make.add_argument("--case", default="workload")
    make.add_argument("--lane", type=int, default=1)
    make.add_argument("--start", type=int, default=0, help="first record sample taken")
    make.add_argument("--loops", type=int, default=3)
    make.add_argument("--tgain", type=lambda text: int(text, 0), nargs=2,
                      default=[lane_front.TGAIN_ACQ_RESET, lane_front.TGAIN_TRK_RESET])
    check = commands.add_parser("compare")
    check.add_argument("rtl")
    check.add_argument("model")
    check.add_argument("--corrupt", action="store_true", help="change one model output")
    args = parser.parse_args()
    if args.command == "vectors":
        vectors(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
