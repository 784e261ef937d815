"""Turn and channel-error sweeps of the decoder record: streams of 20 frames of random data under each set of
decoder rules, with turns next to the markers of frames 3, 5, ... 17 or channel errors next to them."""
import argparse
import os

# keep the BLAS pool of NumPy to one thread, it is not used here
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys
from multiprocessing import Pool

import numpy as np

import channel
import receiver
from ccsds import FRAME_SYMBOLS

FRAMES = 20
LEAD = 200
TURNED = range(3, 18, 2)
ROWS = {
    "slow": "slow, 8 to 32 symbols each, data bit -2 to 7, end-marker bit -7 to 7, 16 LSB, no noise",
    "noisy": "abrupt, 12 to 20 LSB, 1 to 2.5 LSB of noise",
    "soft": "abrupt, soft_shift 12, 16 LSB, no noise",
    "mixed": "abrupt or 2 to 32 symbols, soft_shift 0 to 15, 6 to 30 LSB, noise up to a fifth of the amplitude in "
             "7 streams of 10, frequency offsets up to 2e-4 cycles a symbol, random phase",
    "slow_esn0": "slow, 8 to 32 symbols each, 16 LSB, Es/N0 3 to 10 dB",
    "abrupt_esn0": "abrupt, 16 LSB, Es/N0 -1.25 to 2 dB",
    "errors": "no turn, one symbol against its sign in data bits 8 to 23 and one in end-marker bits 4 to 18 of "
              "frames 3, 5, ... 17 and one next to one marker of each frame between, 16 LSB, no noise",
    "errors_wide": "as errors, soft_shift 0 to 15, 6 to 30 LSB",
}


def symbol(frame, offset):
    """Stream symbol of a symbol offset from the marker of frame (counted from 1)."""
    return LEAD + (frame - 1) * FRAME_SYMBOLS + offset


def stream_plan(row, seed):
    """Channel settings, pi jumps with their ramps, and symbols sent against their sign."""
    rng = np.random.default_rng([seed, list(ROWS).index(row)])
    plan = {"amplitude": 16.0, "noise": 0.0, "esn0_db": None, "soft_shift": 11, "frequency": 0.0, "phase": 0.0}
    slow = row in ("slow", "slow_esn0")
    if row == "noisy":
        plan["amplitude"], plan["noise"] = float(rng.uniform(12, 20)), float(rng.uniform(1, 2.5))
    elif row == "soft":
        plan["soft_shift"] = 12
    elif row in ("mixed", "errors_wide"):
        plan["soft_shift"], plan["amplitude"] = int(rng.integers(0, 16)), float(rng.uniform(6, 30))
        if row == "mixed":
            plan["noise"] = float(rng.uniform(0, plan["amplitude"] / 5)) if rng.random() < 0.7 else 0.0
            plan["frequency"], plan["phase"] = float(rng.uniform(-2e-4, 2e-4)), float(rng.uniform(0, 2 * np.pi))
    elif row == "slow_esn0":
        plan["esn0_db"] = float(rng.uniform(3, 10))
    elif row == "abrupt_esn0":
        plan["esn0_db"] = float(rng.uniform(-1.25, 2))

    jumps, ramps, flips = [], [], []
    if row.startswith("errors"):
        for number in range(TURNED[0], TURNED[-1] + 2):
            data = symbol(number, 2 * 40 + int(rng.integers(0, 32)))
            end = symbol(number + 1, 2 * 4 + int(rng.integers(0, 30)))
            if number in TURNED:
                flips += [data, end]
            else:
                flips.append(data if rng.integers(0, 2) else end)
    else:
        # one turned frame in three has its turn and return at data bit and end-marker bit 0 or 6
        for index, number in enumerate(TURNED):
            if index % 3 == 0:
                turn, back = int(rng.choice([0, 6])), int(rng.choice([0, 6]))
            else:
                turn, back = int(rng.integers(-2, 8)), int(rng.integers(-7, 8))
            for place in (symbol(number, 2 * (32 + turn)), symbol(number + 1, 2 * back)):
                if row == "mixed":
                    ramp = int(rng.integers(2, 33)) if rng.integers(0, 2) else 0
                else:
                    ramp = int(rng.integers(8, 33)) if slow else 0
                jumps.append(place + 1 - ramp // 2 if ramp else place)
                ramps.append(ramp)
    return plan, jumps, ramps, flips


def run_stream(job):
    """Frames of one stream under each set of rules: (turned, flagged, wrong and unflagged) by frame."""
    row, seed, rules_list = job
    plan, jumps, ramps, flips = stream_plan(row, seed)
    rng = np.random.default_rng(seed)
    stream = channel.build_stream(FRAMES, LEAD, 64, rng)
    link = channel.Channel(amplitude=plan["amplitude"], phase=plan["phase"], frequency=plan["frequency"],
                           esn0_db=plan["esn0_db"] if plan["esn0_db"] is not None else 3.0,
                           noise=None if plan["esn0_db"] is not None else plan["noise"], jumps=jumps,
                           jump_ramps=ramps, flips=flips)
    samples, sample_of_symbol = channel.apply_channel(stream.symbols, link, rng)
    samples_i, samples_q = channel.quantise(samples)
    markers = [int(sample_of_symbol[marker]) for marker in stream.markers]
    gains = receiver.Gains(soft_shift=plan["soft_shift"])
    results = {}
    for rules in rules_list:
        run = receiver.receive([int(value) for value in samples_i], [int(value) for value in samples_q], gains,
                               rules=rules)
        frames = []
        for frame in run.frames:
            if frame.boundary not in markers:
                continue
            number = markers.index(frame.boundary) + 1
            wrong = not frame.flagged and list(frame.info) != list(stream.info[number - 1])
            frames.append((number in TURNED and not row.startswith("errors"), frame.flagged, wrong))
        results[rules] = frames
    return row, results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", nargs="*", default=list(ROWS), choices=list(ROWS))
    parser.add_argument("--rules", nargs="*", default=["2.3", "2.4", "2.5"], choices=receiver.RULES)
    parser.add_argument("--seeds", type=int, nargs=2, default=[5000, 5096], metavar=("FIRST", "END"))
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args(argv)
    jobs = [(row, seed, args.rules) for row in args.rows for seed in range(*args.seeds)]
    with Pool(args.jobs) as pool:
        outcomes = pool.map(run_stream, jobs)
    print(f"seeds {args.seeds[0]} to {args.seeds[1] - 1}, {FRAMES} frames a stream")
    print("row | frames with a turn | frames without | " +
          " | ".join(f"{rules}: turned and wrong, unturned flagged, unturned wrong" for rules in args.rules))
    for row in args.rows:
        frames = {rules: [item for name, results in outcomes if name == row for item in results[rules]]
                  for rules in args.rules}
        first = frames[args.rules[0]]
        cells = []
        for rules in args.rules:
            turned_wrong = sum(1 for turned, _, wrong in frames[rules] if turned and wrong)
            plain_flagged = sum(1 for turned, flagged, _ in frames[rules] if not turned and flagged)
            plain_wrong = sum(1 for turned, _, wrong in frames[rules] if not turned and wrong)
            cells.append(f"{turned_wrong}, {plain_flagged}, {plain_wrong}")
        print(f"{row} | {sum(1 for item in first if item[0])} | {sum(1 for item in first if not item[0])} | "
              + " | ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
