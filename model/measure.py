import os

# keep the BLAS pool of NumPy to one thread, it is not used here
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse

import numpy as np

import carrier
import channel
import receiver
import viterbi
from ccsds import PASS_SYMBOLS, bytes_to_bits, frame_data


def measure(frames, esn0_db, frequency, phase, gains, seed, rules="2.0"):
    rng = np.random.default_rng(seed)
    stream = channel.build_stream(frames, 1000, 128, rng)
    link = channel.Channel(phase=phase, frequency=frequency, esn0_db=esn0_db)
    samples, _ = channel.apply_channel(stream.symbols, link, rng)
    samples_i, samples_q = channel.quantise(samples)
    samples_i = [int(value) for value in samples_i]
    samples_q = [int(value) for value in samples_q]
    run = receiver.receive(samples_i, samples_q, gains, rules=rules)

    marker_index = {marker: index for index, marker in enumerate(stream.markers)}
    totals = {"frames": 0, "flagged": 0, "wrong": 0, "slips": 0, "bit_errors": 0,
              "bits": 0, "byte_errors": [], "pass_one_failed": 0, "pass_two_saved": 0}
    for frame in run.frames:
        index = marker_index.get(frame.boundary)
        if index is None:
            continue
        totals["frames"] += 1
        truth = stream.info[index]
        if frame.flagged:
            totals["flagged"] += 1
        elif frame.info != truth:
            totals["wrong"] += 1
        if frame.slip_en:
            totals["slips"] += 1
        if not all(frame.cw_ok[0]):
            totals["pass_one_failed"] += 1
            if not frame.flagged:
                totals["pass_two_saved"] += 1
        totals["byte_errors"].extend(count for count, ok in zip(frame.errors[0], frame.cw_ok[0]) if ok)


        # pass-one bit errors on the data bits, in the start marker's polarity
        decoded = frame.pass_one_bits[32:32 + 4080]
        sent = bytes_to_bits(frame_data(truth))
        flip = 1 if frame.start_inv[0] else 0
        totals["bit_errors"] += sum((bit ^ flip) != value for bit, value in zip(decoded, sent))
        totals["bits"] += len(sent)
    return totals, run


def loop_track(symbols, esn0_db, frequency, phase, kp, ki, seed):
    """Costas loop from theta 0 on random data; returns (lock sample, pi slips after lock, rms error in rad)."""
    rng = np.random.default_rng(seed)
    data = rng.integers(0, 2, symbols)
    link = channel.Channel(phase=phase, frequency=frequency, esn0_db=esn0_db)
    samples, _ = channel.apply_channel(data, link, rng)
    samples_i, samples_q = channel.quantise(samples)
    theta = 0
    frequency_word = 0
    thetas = np.zeros(symbols)
    for n in range(symbols):
        thetas[n] = theta
        _, (theta, frequency_word), _ = carrier.run_loop([int(samples_i[n])], [int(samples_q[n])],
                                                         carrier.MODE_ACQUIRE, theta, frequency_word, kp, ki, 11)
    error = phase + 2 * np.pi * frequency * np.arange(symbols) - thetas * 2 * np.pi / carrier.THETA_TURN
    folded = np.angle(np.exp(2j * error)) / 2
    settled = np.abs(folded) < 0.25
    lock = next((n for n in range(symbols - 200) if settled[n:n + 200].all()), None)
    if lock is None:
        return None, None, None
    unwrapped = np.unwrap(2 * error[lock:]) / 2
    slips = int(np.sum(np.abs(np.diff(np.round(unwrapped / np.pi))) > 0))
    return lock, slips, float(np.sqrt(np.mean(folded[lock:] ** 2)))


def slip_locator(trials, esn0_db, ramp, gains, seed):
    """Distance in bytes between the reported slip byte and the middle of a pi slip in pass one."""
    distances = []
    for trial in range(seed, seed + trials):
        rng = np.random.default_rng(trial)
        stream = channel.build_stream(2, 200, 64, rng)
        offset = int(rng.integers(400, 7800))
        link = channel.Channel(phase=0.4, frequency=1e-4, esn0_db=esn0_db,
                               jumps=[stream.markers[1] + offset], jump_ramp=ramp)
        samples, _ = channel.apply_channel(stream.symbols, link, rng)
        samples_i, samples_q = channel.quantise(samples)
        samples_i = [int(value) for value in samples_i]
        samples_q = [int(value) for value in samples_q]
        acquired = receiver.acquire(samples_i, samples_q, 0, gains)
        if acquired is None or acquired[0] != stream.markers[0]:
            continue
        boundary = stream.markers[1]
        window = slice(boundary, boundary + PASS_SYMBOLS)
        soft, _, _ = carrier.run_loop(samples_i[window], samples_q[window], carrier.MODE_PASS_ONE,
                                      acquired[2][0], acquired[2][1], gains.kp1, gains.ki1, gains.soft_shift)
        slip_byte = viterbi.decode_pass(soft, receiver.MARKER_ERRORS)["slip_byte"]
        distances.append(abs(slip_byte - (offset + ramp // 2) // 16))
    return distances


def acquisitions(trials, esn0_db, frequency, gains, seed):
    """Acquisitions at a random carrier phase that find the first marker, 1,000 symbols into the stream."""
    found = 0
    for trial in range(seed, seed + trials):
        rng = np.random.default_rng(trial)
        stream = channel.build_stream(2, 1000, 128, rng)
        link = channel.Channel(phase=float(rng.uniform(0, 2 * np.pi)), frequency=frequency, esn0_db=esn0_db)
        samples, _ = channel.apply_channel(stream.symbols, link, rng)
        samples_i, samples_q = channel.quantise(samples)
        acquired = receiver.acquire([int(value) for value in samples_i], [int(value) for value in samples_q], 0, gains)
        found += acquired is not None and acquired[0] == stream.markers[0]
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="decoded error rates of the model receiver")
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--esn0", type=float, nargs="+", default=[3.0])
    parser.add_argument("--frequency", type=float, default=1e-4)
    parser.add_argument("--phase", type=float, default=0.4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rules", choices=receiver.RULES, default="2.0", help="decoder rules of this release")
    parser.add_argument("--kp1", type=int, default=carrier.KP1)
    parser.add_argument("--ki1", type=int, default=carrier.KI1)
    parser.add_argument("--kp2", type=int, default=carrier.KP2)
    parser.add_argument("--ki2", type=int, default=carrier.KI2)
    parser.add_argument("--soft-shift", type=int, default=carrier.SOFT_SHIFT)
    parser.add_argument("--track", type=int, default=0, metavar="SYMBOLS",
                        help="instead, run the pass-one loop alone over this many symbols per seed")
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--slip-trials", type=int, default=0,
                        help="instead, place a pi slip in that many frames and check the reported slip byte")
    parser.add_argument("--ramp", type=int, nargs="+", default=[0], help="symbols over which the slip builds up")
    parser.add_argument("--acquire-trials", type=int, default=0,
                        help="instead, acquire at random carrier phases that many times")
    args = parser.parse_args(argv)
    gains = receiver.Gains(args.kp1, args.ki1, args.kp2, args.ki2, args.soft_shift)

    print(f"gains kp1 {gains.kp1} ki1 {gains.ki1} kp2 {gains.kp2} ki2 {gains.ki2} soft {gains.soft_shift}, "
          f"frequency {args.frequency}, phase {args.phase}, frames {args.frames}, seed {args.seed}, "
          f"rules of release {args.rules}")
    if args.acquire_trials:
        print("Es/N0 dB  acquisitions  first marker found")
        for esn0_db in args.esn0:
            found = acquisitions(args.acquire_trials, esn0_db, args.frequency, gains, args.seed)
            print(f"{esn0_db:8.2f}  {args.acquire_trials:12d}  {found:18d}")
        return
    if args.slip_trials:
        print("Es/N0 dB  slip over (symbols)  frames  slip byte within 8 bytes  within 24 bytes")
        for ramp in args.ramp:
            for esn0_db in args.esn0:
                distances = np.array(slip_locator(args.slip_trials, esn0_db, ramp, gains, args.seed))
                print(f"{esn0_db:8.2f}  {ramp:19d}  {len(distances):6d}  {int((distances <= 8).sum()):24d}  "
                      f"{int((distances <= 24).sum()):14d}")
        return
    if args.track:
        print("Es/N0 dB  seed  lock sample  pi slips  rms error (rad)")
        for esn0_db in args.esn0:
            for seed in range(args.seed, args.seed + args.seeds):
                lock, slips, rms = loop_track(args.track, esn0_db, args.frequency, args.phase, gains.kp1, gains.ki1, seed)
                if lock is None:
                    print(f"{esn0_db:8.2f}  {seed:4d}  no lock")
                else:
                    print(f"{esn0_db:8.2f}  {seed:4d}  {lock:11d}  {slips:8d}  {rms:15.3f}")
        return
    print("Es/N0 dB  frames  pass-one BER  bytes/cw mean  bytes/cw max  slips  "
          "pass-one fails  saved by pass two  flagged  wrong")
    print("(bytes per codeword over the codewords that pass one corrected)")
    for esn0_db in args.esn0:
        totals, _ = measure(args.frames, esn0_db, args.frequency, args.phase, gains, args.seed, args.rules)
        errors = np.array(totals["byte_errors"] or [0])
        ber = totals["bit_errors"] / max(totals["bits"], 1)
        print(f"{esn0_db:8.2f}  {totals['frames']:6d}  {ber:12.2e}  {errors.mean():13.2f}  {errors.max():12d}  "
              f"{totals['slips']:5d}  {totals['pass_one_failed']:14d}  "
              f"{totals['pass_two_saved']:17d}  {totals['flagged']:7d}  {totals['wrong']:5d}")


if __name__ == "__main__":
    main()
