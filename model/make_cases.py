import argparse
import os

# keep the BLAS pool of NumPy to one thread, it is not used here
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys
from dataclasses import dataclass, field

import numpy as np

import carrier
import channel
import receiver
import viterbi
from ccsds import FRAME_SYMBOLS, MARKER_BIT_LIST, PASS_SYMBOLS, bytes_to_bits, frame_data

COMMAND = "python3 model/make_cases.py tests/cases"
WORKLOAD_ESN0 = -0.5
REACQUIRE_DELAYS = range(5000, 9001, 125)
NOMINAL_REACQUIRE_DELAY = 7000
MARKER_FLIPS = [3, 8, 13, 18, 23]
EDGE_BYTES = [0, 1, 2, 3, 506, 507, 508, 509]
SLIP_BYTES = [138, 212, 323, 434, 471]
END_FLIPS = [1, 9, 14, 24, 26]
# turn_end_errors: frame, data byte of the turn, end marker errors (None: drawn)
TURN_END_FRAMES = [(2, 1, END_FLIPS), (4, 1, END_FLIPS), (6, 2, END_FLIPS), (8, 2, None), (10, 1, None)]
# turn_return: frame, variant, bit of data byte 502 (a) or 8 (b) where the carrier turns
RETURN_FRAMES = [(2, "a", 1), (3, "b", 2), (4, "a", 3), (5, "b", 4), (6, "a", 5), (7, "b", 6), (8, "a", 7),
                 (9, "b", 1), (10, "a", 4), (11, "b", 5)]
# turn_near: data bit of the turn and end marker bit of the return in frames 2, 3, 4 and 5, repeated
NEAR_PLACES = [(0, 0), (0, 6), (6, 0), (6, 6)]
# turn pairs: the frames that hold a turn and a return, and the frames of each case
PAIR_FRAMES = (2, 4, 6, 8)
PAIR_CASE_FRAMES = 9
NOISY_SEED = 201
# 5e-5 rad a symbol
SMALL_OFFSET = 5e-5 / (2 * np.pi)
POLARITY_NOTE = ("The decoder of release 2.0 sends {frames} unflagged as their complements. It takes a start marker "
                 "that is not found in the polarity of most of its bits, where the model's rules of release 2.0 take "
                 "it as upright, so these rules send {start}.")
# rules that each case's expect file ends with, by the release the case was made for
PREVIOUS_RULES = {"2.1": "2.0", "2.2": "2.1", "2.3": "2.2", "2.4": "2.3", "2.5": "2.4"}
# channel_errors: the frames with a sample against its sign next to both markers, and those with one next to one
ERROR_PAIR_FRAMES = (2, 4, 6)
ERROR_CASE_FRAMES = 7


@dataclass
class Case:
    name: str
    summary: str
    frames: int
    lead: int
    esn0_db: float = None
    amplitude: float = 16.0
    noise: float = None
    phase: float = 0.4
    frequency: float = 1e-4
    tail: int = 64
    seed: int = 1
    jumps: list = field(default_factory=list)
    jump_ramp: int = 0
    jump_ramps: list = None
    soft_shift: int = carrier.SOFT_SHIFT
    bursts: list = field(default_factory=list)
    insertions: list = field(default_factory=list)
    flips: list = field(default_factory=list)
    byte_errors: dict = field(default_factory=dict)
    marker_errors: dict = field(default_factory=dict)
    release: str = "2.0"
    notes: list = field(default_factory=list)


@dataclass
class Outcome:
    run: receiver.Run
    sequence: list
    markers: list
    truth: list
    outputs: dict
    always: set
    sometimes: set


def frame_symbol(frame, offset, lead):
    """Stream symbol index of a symbol offset from the marker of frame (counted from 1)."""
    return lead + (frame - 1) * FRAME_SYMBOLS + offset


def data_bit_symbol(frame, data_byte, bit, lead):
    """Stream symbol index of the first symbol of a bit of a frame data byte (bit 0 the first sent)."""
    return frame_symbol(frame, 2 * (32 + 8 * data_byte + bit), lead)


def drawn_flips(rng):
    """5 marker bit numbers, one or more in the marker's last six bits."""
    while True:
        flips = sorted(int(bit) for bit in rng.choice(32, 5, replace=False))
        if flips[-1] >= 26:
            return flips


def turn_end_errors_case():
    rng = np.random.default_rng(25)
    jumps = [data_bit_symbol(number, byte, 4, 200) for number, byte, _ in TURN_END_FRAMES]
    flips = {number + 1: list(bits) if bits else drawn_flips(rng) for number, _, bits in TURN_END_FRAMES}
    return Case("turn_end_errors", "pi turns in data byte 1 or 2 of frames 2, 4, 6, 8 and 10 that stay, each "
                "frame's end marker sent with 5 bit errors, one or more in its last six bits", frames=11, lead=200,
                noise=0.0, phase=0.0, frequency=0.0, seed=25, jumps=jumps, marker_errors=flips, release="2.2")


def return_jumps(number, variant, bit):
    """A pi turn and a return: from data bit 0 to data byte 502 (a), from data byte 8 to the end marker (b), or from
    data bit 0 to the end marker (c)."""
    if variant == "a":
        return [data_bit_symbol(number, 0, 0, 200), data_bit_symbol(number, 502, bit, 200)]
    if variant == "b":
        return [data_bit_symbol(number, 8, bit, 200), data_bit_symbol(number, 510, 0, 200)]
    return [data_bit_symbol(number, 0, 0, 200), data_bit_symbol(number, 510, 0, 200)]


def near_jumps(number):
    """A pi turn at a data bit of frame number and a return at a bit of its end marker, by NEAR_PLACES."""
    turn, back = NEAR_PLACES[(number - 2) % len(NEAR_PLACES)]
    return [data_bit_symbol(number, 0, turn, 200), data_bit_symbol(number, 510, back, 200)]


def return_turn_jumps(number):
    """A turn that stays from data byte 250 of frame number and a return at its end marker's last bit, then in the next
    frame a turn at data bit 1 and a return at bit 1 of its end marker."""
    following = number + 1
    return [data_bit_symbol(number, 250, 4, 200), frame_symbol(following, 2 * 31, 200),
            data_bit_symbol(following, 0, 1, 200), data_bit_symbol(following, 510, 1, 200)]


def pair_jumps(seed, slow):
    """Turns and returns drawn for the frames of PAIR_FRAMES: (jumps, ramps, places).

    A slow turn of 8 to 32 symbols passes pi/2 at the first symbol of one of data bits -2 to 2, and its return
    passes 3 pi/2 at the first symbol of one of end-marker bits 0 to 7. An abrupt turn lies at one of data bits -2
    to 7 and its return at one of end-marker bits -7 to 7."""
    rng = np.random.default_rng(seed)
    jumps, ramps, places = [], [], []
    for number in PAIR_FRAMES:
        if slow:
            turn, back = int(rng.integers(-2, 3)), int(rng.integers(0, 8))
            turn_ramp, back_ramp = int(rng.integers(8, 33)), int(rng.integers(8, 33))
        else:
            turn, back = int(rng.integers(-2, 8)), int(rng.integers(-7, 8))
            turn_ramp = back_ramp = 0
        for symbol, ramp in ((data_bit_symbol(number, 0, turn, 200), turn_ramp),
                             (frame_symbol(number + 1, 2 * back, 200), back_ramp)):
            jumps.append(symbol + 1 - ramp // 2 if ramp else symbol)
            ramps.append(ramp)
        places.append((number, turn, back, turn_ramp, back_ramp))
    return jumps, ramps, places


def pair_case(name, summary, seed, slow, **settings):
    jumps, ramps, _ = pair_jumps(seed, slow)
    settings.setdefault("noise", 0.0)
    return Case(name, summary, frames=PAIR_CASE_FRAMES, lead=200, phase=0.0, frequency=0.0, seed=seed, jumps=jumps,
                jump_ramps=ramps, release="2.4", **settings)


def error_flips(seed):
    """Stream symbols sent against their sign: in each frame of ERROR_PAIR_FRAMES one code symbol of data bits 8 to 23
    and one of end-marker bits 4 to 18, and in each frame between them one such symbol next to one marker."""
    rng = np.random.default_rng(seed)
    flips = []
    for number in range(ERROR_PAIR_FRAMES[0], ERROR_PAIR_FRAMES[-1] + 1):
        data_symbol = data_bit_symbol(number, 1, 0, 200) + int(rng.integers(0, 32))
        end_symbol = frame_symbol(number + 1, 8, 200) + int(rng.integers(0, 30))
        if number in ERROR_PAIR_FRAMES:
            flips += [data_symbol, end_symbol]
        else:
            flips.append(data_symbol if rng.integers(0, 2) else end_symbol)
    return flips


def inversion_edges(bits, sent):
    """First and last bit of the longest run of decoded bits that differ from the bits sent."""
    best = (0, -1)
    first = None
    for index, differs in enumerate([a != b for a, b in zip(bits, sent)] + [False]):
        if differs and first is None:
            first = index
        elif not differs and first is not None:
            if index - first > best[1] - best[0] + 1:
                best = (first, index - 1)
            first = None
    return best


def case_list():
    middle = FRAME_SYMBOLS // 2
    return [
        Case("nominal", "five frames at the workload Es/N0, RS corrects a few bytes a frame",
             frames=5, lead=3000, esn0_db=WORKLOAD_ESN0, seed=11),
        Case("clean", "two frames without errors, for short runs",
             frames=2, lead=200, esn0_db=20.0, tail=128, frequency=0.0, seed=12),
        Case("inverted", "as clean, carrier phase pi + 0.4 rad, so the loop locks inverted",
             frames=2, lead=200, esn0_db=20.0, tail=128, frequency=0.0, phase=np.pi + 0.4, seed=12),
        Case("slip", "pi slip of the carrier over 128 symbols in the middle of frame 2",
             frames=3, lead=200, esn0_db=WORKLOAD_ESN0, seed=14,
             jumps=[frame_symbol(2, middle - 64, 200)], jump_ramp=128),
        Case("slip_edges", "abrupt pi jumps in frame 2 after data byte 10 and before data byte 500",
             frames=3, lead=200, esn0_db=3.0, seed=15,
             jumps=[frame_symbol(2, 2 * 8 * 15, 200), frame_symbol(2, 2 * 8 * 504, 200)]),
        Case("burst", "noise burst of 48 bytes at Es/N0 -8 dB in the middle of frame 2",
             frames=3, lead=200, esn0_db=WORKLOAD_ESN0, seed=16,
             bursts=[(frame_symbol(2, middle - 384, 200), 768, -8.0)]),
        Case("moved", "1,000 noise samples after frame 2 move the boundary; lock is lost and found again",
             frames=10, lead=200, esn0_db=6.0, seed=17,
             insertions=[(frame_symbol(3, 0, 200), 1000)],
             notes=["Samples are assumed to arrive at 5 Msym/s, so the capture write position at the loss of "
                    "lock lies about 7,000 samples beyond the last pass window.",
                    "Whether frame 9 is sent depends on that position, because acquisition tries one symbol "
                    "alignment for 4,160 bits before it skips a symbol."]),
        Case("lowsnr", "three frames at Es/N0 -1.25 dB, where pass two corrects a codeword that pass one "
             "could not", frames=3, lead=200, esn0_db=-1.25, seed=4,
             notes=["Frame 3 is marginal by design: pass one corrects 15 bytes in codeword B and fails codeword A. "
                    "A Viterbi decoder whose traceback differs from the model's can change that outcome."]),
        Case("turn_markers", "pi turns in data byte 1 of frame 2 and data byte 2 of frame 4, each followed by a "
             "marker with 5 bit errors", frames=4, lead=200, noise=0.0, phase=0.0, frequency=0.0, seed=21,
             jumps=[data_bit_symbol(2, 1, 4, 200), data_bit_symbol(4, 2, 4, 200)],
             marker_errors={3: MARKER_FLIPS, 5: MARKER_FLIPS}, release="2.1",
             notes=[POLARITY_NOTE.format(frames="frames 2 and 4", start="frame 3 correct")]),
        Case("turn_ends", "pi turns in data byte 0 of frame 2 and data byte 508 of frame 3, both markers of each "
             "frame intact", frames=4, lead=200, noise=0.0, phase=1.7, frequency=SMALL_OFFSET, seed=22,
             jumps=[data_bit_symbol(2, 0, 6, 200), data_bit_symbol(3, 508, 4, 200)], release="2.1"),
        Case("lowsnr_polarity", "three frames at amplitude 17.3 with 14 LSB of noise, where start markers that "
             "are not found lie nearer the inverted marker", frames=4, lead=200, amplitude=17.3, noise=14.0,
             seed=7111, release="2.1",
             notes=[POLARITY_NOTE.format(frames="frames 3 and 4", start="all three correct"),
                    "In that decoder the inverted last six bits of frame 3 are known symbols at the start of "
                    "pass two of frame 4, which then does not find its start marker either."]),
        Case("edge_bytes", "0xFF byte errors next to both markers of frame 2, next to the end marker of frame 3 "
             "and in A0 and A1 of frame 4", frames=4, lead=200, noise=0.0, phase=0.0, frequency=0.0, seed=23,
             byte_errors={2: {byte: 0xFF for byte in EDGE_BYTES}, 3: {byte: 0xFF for byte in EDGE_BYTES[4:]},
                          4: {0: 0xFF, 2: 0xFF}}, release="2.1"),
        Case("slip_clean", "abrupt pi turns in data bytes 138, 212, 323, 434 and 471 of frames 2 to 6",
             frames=6, lead=200, noise=0.0, phase=0.8, frequency=SMALL_OFFSET, seed=24,
             jumps=[data_bit_symbol(number, byte, 4, 200) for number, byte in enumerate(SLIP_BYTES, 2)],
             release="2.1"),
        turn_end_errors_case(),
        Case("turn_return", "a pi turn and a return inside each of frames 2 to 11, at the start marker's end "
             "in even frames and at the end marker's start in odd ones, both markers intact", frames=11, lead=200,
             noise=0.0, phase=0.0, frequency=0.0, seed=26,
             jumps=[symbol for frame in RETURN_FRAMES for symbol in return_jumps(*frame)], release="2.2"),
        Case("turn_both", "a pi turn right after the start marker and a return right at the end marker in each of "
             "frames 2 to 9, both markers intact", frames=9, lead=200, noise=0.0, phase=0.0, frequency=0.0, seed=28,
             jumps=[symbol for number in range(2, 10) for symbol in return_jumps(number, "c", 0)], release="2.2"),
        Case("turn_near", "a pi turn at data bit 0 or 6 and a return at bit 0 or 6 of the end marker in each of "
             "frames 2 to 11, both markers intact, with light noise so that the decoder's path through each turn "
             "changes from frame to frame", frames=11, lead=200, noise=1.5, phase=0.0, frequency=0.0, seed=320,
             jumps=[symbol for number in range(2, 12) for symbol in near_jumps(number)], release="2.3"),
        Case("return_turn", "a turn that stays in data byte 250 of frames 2, 4 and 6 and a return at the last bit of "
             "their end markers, then in frames 3, 5 and 7 a turn at data bit 1 and a return at bit 1 of the end marker",
             frames=7, lead=200, noise=0.0, phase=0.0, frequency=0.0, seed=29,
             jumps=[symbol for number in (2, 4, 6) for symbol in return_turn_jumps(number)], release="2.3"),
        pair_case("slow_turns", "in frames 2, 4, 6 and 8 a pi turn over 8 to 32 symbols that passes pi/2 at one of "
                  "data bits -2 to 2 and a return over 8 to 32 symbols that passes 3 pi/2 at one of end-marker bits 0 "
                  "to 7, both markers intact, no noise", seed=100, slow=True),
        pair_case("noisy_turns", "in frames 2, 4, 6 and 8 an abrupt pi turn at one of data bits -2 to 7 and a "
                  "return at one of end-marker bits -7 to 7, both markers intact, amplitude 13 with 2 LSB of noise",
                  seed=NOISY_SEED, slow=False, amplitude=13.0, noise=2.0),
        pair_case("soft_turns", "in frames 2, 4, 6 and 8 an abrupt pi turn at one of data bits -2 to 7 and a "
                  "return at one of end-marker bits -7 to 7, both markers intact, no noise, with soft_shift 12, so "
                  "that every soft value is 3 or 4", seed=308, slow=False, soft_shift=12),
        Case("channel_errors", "in frames 2, 4 and 6 one sample sent against its sign in data bits 8 to 23 and one in "
             "end-marker bits 4 to 18, and in frames 3 and 5 one such sample next to one marker, no noise",
             frames=ERROR_CASE_FRAMES, lead=200, noise=0.0, phase=0.0, frequency=0.0, seed=501,
             flips=error_flips(501), release="2.5"),
        Case("end_markers", "a pi turn that stays in data byte 250 of frame 2, whose end marker is sent with bit 26 "
             "inverted, and end markers sent with 16 and 20 bit errors after frames 3 and 5",
             frames=6, lead=200, noise=0.0, phase=0.0, frequency=0.0, seed=27,
             jumps=[data_bit_symbol(2, 250, 4, 200)],
             marker_errors={3: [26], 4: list(range(0, 32, 2)), 6: list(range(20))}, release="2.2"),
    ]


def make_stream(case):
    rng = np.random.default_rng(case.seed)
    stream = channel.build_stream(case.frames, case.lead, case.tail, rng, byte_errors=case.byte_errors,
                                  marker_errors=case.marker_errors)
    link = channel.Channel(amplitude=case.amplitude, phase=case.phase, frequency=case.frequency,
                           esn0_db=case.esn0_db, noise=case.noise, jumps=case.jumps, jump_ramp=case.jump_ramp,
                           jump_ramps=case.jump_ramps,
                           bursts=case.bursts, insertions=case.insertions, flips=case.flips)
    samples, sample_of_symbol = channel.apply_channel(stream.symbols, link, rng)
    samples_i, samples_q = channel.quantise(samples)
    markers = [int(sample_of_symbol[marker]) for marker in stream.markers]
    return stream, [int(value) for value in samples_i], [int(value) for value in samples_q], markers


def port_sequence(run, markers, truth):
    """Frames on the output port: (frame number or None, flagged, matches the sent bytes, result)."""
    sequence = []
    for frame in run.frames:
        number = markers.index(frame.boundary) + 1 if frame.boundary in markers else None
        matches = number is not None and frame.info == truth[number - 1]
        sequence.append((number, frame.flagged, matches, frame))
    return sequence


def frame_state(number, flagged, matches, frame, truth):
    if flagged:
        return "flagged"
    if matches:
        return "ok"
    if number is not None and frame.info == [value ^ 0xFF for value in truth[number - 1]]:
        return "complement"
    return "wrong"


def describe_frame(frame, rules="2.0"):
    def marker(ok, inverted):
        return "inv" if ok and inverted else "ok" if ok else "miss"

    mended = rules != "2.0"
    text = []
    for index in range(2):
        text.append(f"pass {index + 1}: start {marker(frame.start_ok[index], frame.start_inv[index])} "
                    f"end {marker(frame.end_ok[index], frame.end_inv[index])} "
                    f"codewords {''.join('+' if ok else '-' for ok in frame.cw_ok[index])} "
                    f"bytes corrected {frame.errors[index][0]}+{frame.errors[index][1]}"
                    + (" complement check failed" if frame.conflict[index] else "")
                    + (" polarity open" if mended and not frame.decided[index] else ""))
    repair = f"slip repair from frame byte {frame.slip_byte}" if frame.slip_en else "no slip repair"
    if mended and frame.slip_en:
        passes = [f"{byte} in pass {index + 1}" for index, (slip, byte) in enumerate(zip(frame.slips, frame.slip_bytes))
                  if slip]
        repair = f"slip repair from frame byte {' and '.join(passes)}"
    source = "".join("-12"[value] for value in frame.source)
    return ("; ".join(text) + f"; {repair}; sources A B {source}; known pairs {frame.known_pairs}; "
            f"loop state at the boundary theta {frame.state[0]} F {frame.state[1]}")


def simulate(samples_i, samples_q, markers, truth, rules, gains=None):
    run = receiver.receive(samples_i, samples_q, gains, reacquire_delay=NOMINAL_REACQUIRE_DELAY, rules=rules)
    sequence = port_sequence(run, markers, truth)

    def unflagged(frames):
        return {number for number, flagged, matches, _ in frames if number is not None and not flagged and matches}

    outputs = {NOMINAL_REACQUIRE_DELAY: unflagged(sequence)}
    if run.lock_losses:
        # a later acquisition starts wherever capture has got to, so try the positions around the nominal one
        loss = run.lock_losses[0][0]
        before = [item for item in sequence if item[3].boundary <= loss]
        for delay in REACQUIRE_DELAYS:
            position = (loss + PASS_SYMBOLS + delay) // 5 * 5
            after = receiver.receive(samples_i, samples_q, gains, start=position, rules=rules)
            outputs[delay] = unflagged(before + port_sequence(after, markers, truth))
    always = set.intersection(*outputs.values())
    sometimes = set.union(*outputs.values()) - always
    return Outcome(run=run, sequence=sequence, markers=markers, truth=truth, outputs=outputs, always=always,
                   sometimes=sometimes)


def frame_lines(outcome):
    return [f"{(0 if number in outcome.always else 1 << 31) | marker:08x}"
            for number, marker in enumerate(outcome.markers, start=1)]


def bench_view(outcome):
    """What the testbench reads of an expectation: frames sent, port frames and their counts, locks."""
    port = [(number, flagged, matches, frame.corrected, frame.slip_en)
            for number, flagged, matches, frame in outcome.sequence]
    return frame_lines(outcome), port, len(outcome.run.acquisitions)


def channel_text(case):
    if case.noise == 0.0:
        noise = "no noise"
    elif case.noise is not None:
        esn0_db = 10.0 * np.log10(case.amplitude ** 2 / (2.0 * case.noise ** 2))
        noise = f"noise {case.noise:g} LSB rms in I and in Q (Es/N0 {esn0_db:.2f} dB)"
    else:
        noise = f"Es/N0 {case.esn0_db:g} dB"
    return (f"channel: amplitude {case.amplitude:g}, {noise}, frequency {case.frequency:g} cycles/symbol, "
            f"phase {case.phase:.4f} rad, seed {case.seed}")


def expect_lines(case, outcome, sample_count, rules, old=None):
    run, sequence, markers = outcome.run, outcome.sequence, outcome.markers
    lines = [
        f"case {case.name}: {case.summary}",
        f"generated by {COMMAND}",
        "",
        f"stream: {sample_count} samples, {case.frames} frames, first marker at sample {markers[0]}",
        channel_text(case),
    ]
    for index, ramp in zip(case.jumps, case.jump_ramps or [case.jump_ramp] * len(case.jumps)):
        shape = f"spread over {ramp} symbols" if ramp else "abrupt"
        lines.append(f"pi jump at symbol {index}, {shape}")
    for first, length, esn0_db in case.bursts:
        lines.append(f"noise burst at symbols {first} to {first + length - 1}, Es/N0 {esn0_db:g} dB")
    for before, length in case.insertions:
        lines.append(f"{length} noise-only samples inserted before symbol {before}")
    for index in case.flips:
        lines.append(f"sample of symbol {index} sent against its sign")
    for number, bits in sorted(case.marker_errors.items()):
        lines.append(f"marker of frame {number} sent with bits {', '.join(map(str, bits))} inverted")
    for number, errors in sorted(case.byte_errors.items()):
        values = ", ".join(f"{position} ^ {value:02x}" for position, value in sorted(errors.items()))
        lines.append(f"frame {number} sent with data bytes {values}")
    gains = receiver.Gains(soft_shift=case.soft_shift)
    lines.append(f"receiver: LOOP_GAIN 0x{carrier.loop_gain_value(soft_shift=case.soft_shift):06x} "
                 f"(kp1 {gains.kp1} ki1 {gains.ki1} "
                 f"kp2 {gains.kp2} ki2 {gains.ki2} soft_shift {gains.soft_shift}), lose_frames "
                 f"{receiver.LOSE_FRAMES}, marker_errors {receiver.MARKER_ERRORS}")
    if rules != "2.0":
        lines.append(f"rules: release {rules}")
    lines.append("")
    for index, (start, marker, inverted) in enumerate(run.acquisitions):
        if index > 0:
            boundary, _ = run.lock_losses[index - 1]
            lines.append(f"lock lost after the window at sample {boundary}")
        number = markers.index(marker) + 1 if marker in markers else None
        lines.append(f"acquisition from sample {start}: marker at sample {marker} (frame {number}), "
                     f"{'inverted' if inverted else 'upright'}, lock")
    lines.append("")
    lines.append("port frames in order:")
    corrected = 0
    for index, (number, flagged, matches, frame) in enumerate(sequence, start=1):
        name = f"frame {number}" if number is not None else f"window at sample {frame.boundary} (no frame)"
        state = "flagged" if flagged else "ok" if matches else "WRONG BYTES"
        lines.append(f"  port {index}: {name} {state}, {frame.corrected} bytes corrected")
        lines.append(f"    {describe_frame(frame, rules)}")
        corrected += frame.corrected
    lines.append("")
    flagged_count = sum(1 for item in sequence if item[1])
    slips = sum(1 for item in sequence if item[3].slip_en)
    lines.append(f"counters after the run: FRAME_COUNT {len(sequence)}, FLAGGED_COUNT {flagged_count}, "
                 f"CORRECTED_COUNT {corrected}, SLIP_COUNT {slips}, LOCK_COUNT {len(run.acquisitions)}")
    lines.append("CORRECTED_COUNT can differ by a few bytes with a Viterbi traceback other than the model's.")
    lines.append("")
    lines.append("frames sent (frames.hex):")
    for number, marker in enumerate(markers, start=1):
        if number in outcome.always:
            note = "expected on the port, unflagged"
        elif number in outcome.sometimes:
            note = "on the port, unflagged, for some capture write positions at the loss of lock"
        else:
            found = [item for item in sequence if item[0] == number]
            if not found:
                note = "not on the port"
            else:
                note = "on the port, flagged" if found[0][1] else "on the port, unflagged, bytes wrong"
        lines.append(f"  frame {number}: marker at sample {marker}, {note}")
    if case.insertions:
        lines.append("")
        lines.append(f"the write position at the loss of lock was varied from {REACQUIRE_DELAYS.start} to "
                     f"{REACQUIRE_DELAYS.stop - 1} samples after the end of the last pass window:")
        groups = {}
        for delay, numbers in outcome.outputs.items():
            groups.setdefault(tuple(sorted(numbers)), []).append(delay)
        for numbers, delays in sorted(groups.items()):
            lines.append(f"  frames {', '.join(map(str, numbers))} unflagged for {len(delays)} positions")
    if old is not None:
        lines.append("")
        lines.append(f"the model's rules of release {PREVIOUS_RULES[case.release]} give:")
        for number, flagged, matches, frame in old.sequence:
            state = frame_state(number, flagged, matches, frame, old.truth)
            text = {"ok": "ok", "flagged": "flagged", "complement": "unflagged, the complement of the frame sent",
                    "wrong": "unflagged, bytes wrong"}[state]
            repair = f", slip byte {frame.slip_byte}" if frame.slip_en else ""
            lines.append(f"  frame {number}: {text}, {frame.corrected} bytes corrected{repair}")
    if case.notes:
        lines.append("")
        lines.extend(case.notes)
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, directory):
    """Writes the case's files; returns its outcomes by the rules of each release."""
    stream, samples_i, samples_q, markers = make_stream(case)
    truth = stream.info
    gains = receiver.Gains(soft_shift=case.soft_shift)
    outcomes = {rules: simulate(samples_i, samples_q, markers, truth, rules, gains) for rules in receiver.RULES}
    current = receiver.CURRENT_RULES

    base = os.path.join(directory, case.name)
    with open(base + ".samples.hex", "w") as handle:
        for word in channel.sample_words(samples_i, samples_q):
            handle.write(f"{word:03x}\n")
    with open(base + ".bytes.hex", "w") as handle:
        for info in truth:
            for value in info:
                handle.write(f"{value:02x}\n")

    # a case of release 2.0 gets mended expectation files where the current rules change what the bench reads
    if case.release != "2.0":
        old = outcomes[PREVIOUS_RULES[case.release]]
        write_lines(base + ".frames.hex", frame_lines(outcomes[current]))
        write_lines(base + ".expect.txt", expect_lines(case, outcomes[current], len(samples_i), current, old))
    else:
        old = outcomes["2.0"]
        write_lines(base + ".frames.hex", frame_lines(old))
        write_lines(base + ".expect.txt", expect_lines(case, old, len(samples_i), "2.0"))
        variant = [base + ".mended.frames.hex", base + ".mended.expect.txt"]
        if bench_view(outcomes[current]) != bench_view(old):
            write_lines(variant[0], frame_lines(outcomes[current]))
            write_lines(variant[1], expect_lines(case, outcomes[current], len(samples_i), current))
        else:
            for path in variant:
                if os.path.exists(path):
                    os.remove(path)
    return outcomes


def check_case(case, outcome, rules):
    """The properties each case was made for under one release's rules; returns a list of failures."""
    mended = rules != "2.0"
    failures = []
    run, sequence, markers, always = outcome.run, outcome.sequence, outcome.markers, outcome.always
    states = {number: frame_state(number, flagged, matches, frame, outcome.truth)
              for number, flagged, matches, frame in sequence if number}
    wrong = [number for number, state in states.items() if state in ("complement", "wrong")]
    fault_expected = receiver.RULES.index(rules) < receiver.RULES.index(case.release)
    if wrong and not fault_expected:
        failures.append(f"unflagged frames with wrong bytes: {wrong}")
    by_number = {number: frame for number, _, _, frame in sequence if number}
    last = len(markers)

    def frame(number):
        if number not in by_number:
            failures.append(f"frame {number} not decoded")
            return None
        return by_number[number]

    def expect_states(wanted):
        for number, state in wanted.items():
            if number not in states:
                failures.append(f"frame {number} not decoded")
            elif states[number] not in state.split("|"):
                failures.append(f"frame {number} {states[number]}, expected {state}")

    if case.release != "2.0" and (run.lock_losses or len(states) != case.frames - 1):
        failures.append(f"frames decoded {sorted(states)} with {len(run.lock_losses)} losses of lock")
    if case.name == "nominal":
        if always != set(range(2, last + 1)):
            failures.append(f"frames out {sorted(always)}")
        if sum(frame.corrected for _, _, _, frame in sequence) == 0:
            failures.append("no byte corrected")
    elif case.name == "clean":
        if always != {2} or any(frame.corrected for _, _, _, frame in sequence):
            failures.append("frame 2 not clean")
    elif case.name == "inverted":
        second = frame(2)
        if not run.acquisitions or not run.acquisitions[0][2]:
            failures.append("acquisition did not lock inverted")
        if second and not (second.start_inv[0] and not second.start_inv[1] and all(second.cw_ok[1])):
            failures.append("pass two did not decode upright")
    elif case.name == "slip":
        second = frame(2)
        if second and not (second.slip_en and all(second.cw_ok[0]) and not second.flagged):
            failures.append("slip not repaired in pass one")
        if always != {2, 3}:
            failures.append(f"frames out {sorted(always)}")
    elif case.name == "slip_edges":
        second = frame(2)
        if second and (second.slip_en or second.start_inv[0] != second.end_inv[0]):
            failures.append("markers of frame 2 disagree")
        if always != ({3} if mended else {2, 3}):
            failures.append(f"frames out {sorted(always)}")
    elif case.name == "burst":
        second = frame(2)
        if second and not second.flagged:
            failures.append("frame 2 not flagged")
        if always != {3}:
            failures.append(f"frames out {sorted(always)}")
    elif case.name == "moved":
        if len(run.lock_losses) != 1 or len(run.acquisitions) != 2:
            failures.append("lock not lost and found again")
        if 2 not in always or last not in always:
            failures.append(f"frames out {sorted(always)}")
        if sum(1 for number, flagged, _, _ in sequence if number is None and flagged) != receiver.LOSE_FRAMES:
            failures.append("flagged windows differ from lose_frames")
    elif case.name == "lowsnr":
        saved = [number for number, flagged, _, frame in sequence
                 if number and not flagged and not all(frame.cw_ok[0])]
        if not saved:
            failures.append("no frame saved by pass two")
    elif case.name == "turn_markers":
        expect_states({2: "flagged", 3: "ok", 4: "flagged"} if mended else {2: "complement", 4: "complement"})
    elif case.name == "turn_ends":
        for number in (2, 3):
            result = frame(number)
            if result and not (result.start_ok[0] and result.end_ok[0] and result.slip_en):
                failures.append(f"pass one of frame {number} did not find both markers apart")
        expect_states({2: "ok|flagged", 3: "ok|flagged", 4: "ok"} if mended else {2: "complement", 3: "complement"})
    elif case.name == "lowsnr_polarity":
        if mended:
            expect_states({2: "ok", 3: "ok|flagged", 4: "ok"})
        else:
            # The model's old rules take a start marker that is not found as upright, where the release 2.0
            # decoder takes the polarity of most of its bits. So only the decoder inverts frame 3.
            third = frame(3)
            if third:
                distance = viterbi.marker_distance(third.pass_one_bits[:32])[0]
                if third.start_ok[0] or distance <= 16 or not third.end_ok[0] or third.end_inv[0]:
                    failures.append(f"pass one of frame 3: start marker {distance} bits from upright, end marker "
                                    f"{'found' if third.end_ok[0] else 'missed'}")
    elif case.name == "edge_bytes":
        if rules in ("2.2", "2.3", "2.4", "2.5"):
            expect_states({2: "flagged", 3: "flagged", 4: "flagged"})
        else:
            expect_states({2: "ok|flagged", 3: "ok", 4: "ok"} if mended
                          else {2: "complement", 3: "flagged", 4: "flagged"})
    elif case.name == "slip_clean":
        if mended:
            expect_states({number: "ok" for number in range(2, last + 1)})
        else:
            far = [number for number, byte in enumerate(SLIP_BYTES, 2)
                   if number in by_number and by_number[number].flagged
                   and abs(by_number[number].slip_byte - 4 - byte) > 8]
            if len(far) < 3:
                failures.append(f"slips placed far away and flagged only in frames {far}")
    elif case.name == "turn_end_errors":
        turned = [number for number, _, _ in TURN_END_FRAMES]
        if rules == "2.1" and not any(states.get(number) == "complement" for number in turned):
            failures.append(f"no frame of {turned} sent as its complement")
        expect_states({number + 1: "ok" for number in turned} if mended else {})
    elif case.name == "turn_return":
        if rules == "2.1":
            for variant in "ab":
                numbers = [number for number, kind, _ in RETURN_FRAMES if kind == variant]
                if not any(states.get(number) == "complement" for number in numbers):
                    failures.append(f"no frame of variant {variant} sent as its complement")
    elif case.name == "turn_both":
        if rules == "2.1" and not any(state == "complement" for state in states.values()):
            failures.append("no frame sent as its complement")
    elif case.name == "turn_near":
        if rules == "2.2" and not any(state == "complement" for state in states.values()):
            failures.append("no frame sent as its complement")
        # the decoder's two paths through a turn start its inversion there or six bits before it: each place must
        # see both, read from pass one's bits against the bits sent
        paths = {}
        for number, result in by_number.items():
            turn, back = NEAR_PLACES[(number - 2) % len(NEAR_PLACES)]
            sent = MARKER_BIT_LIST + bytes_to_bits(frame_data(outcome.truth[number - 1])) + MARKER_BIT_LIST
            first, last = inversion_edges(result.pass_one_bits, sent)
            paths.setdefault(("turn", turn), set()).add(first <= 32 + turn - 4)
            paths.setdefault(("return", back), set()).add(last <= 4111 + back - 4)
        single = sorted(f"{kind} at bit {bit}" for (kind, bit), seen in paths.items() if len(seen) < 2)
        if single:
            failures.append(f"one path only: {', '.join(single)}")
    elif case.name == "return_turn":
        if rules == "2.2" and not any(state == "complement" for state in states.values()):
            failures.append("no frame sent as its complement")
        if rules in ("2.3", "2.4", "2.5"):
            expect_states({2: "ok", 3: "flagged", 4: "ok", 5: "flagged", 6: "ok", 7: "flagged"})
            for number in (3, 5, 7):
                result = frame(number)
                if result and not (result.slips[0] and result.slip_bytes[0] == 4):
                    failures.append(f"pass one of frame {number} did not repair a slip from byte 4")
    elif case.name in ("slow_turns", "noisy_turns", "soft_turns"):
        if rules == "2.3" and not any(state == "complement" for state in states.values()):
            failures.append("no frame sent as its complement")
        if rules in ("2.4", "2.5"):
            expect_states({number: "ok" if number not in PAIR_FRAMES else "ok|flagged"
                           for number in range(2, case.frames + 1)})
    elif case.name == "channel_errors":
        if rules == "2.4" and not any(states.get(number) == "flagged" for number in ERROR_PAIR_FRAMES):
            failures.append("no frame flagged")
        if rules == "2.5":
            expect_states({number: "ok" for number in range(2, case.frames + 1)})
    elif case.name == "end_markers":
        if rules == "2.1":
            expect_states({2: "flagged", 3: "ok", 4: "flagged", 5: "ok", 6: "flagged"})
        elif rules in ("2.2", "2.3", "2.4", "2.5"):
            expect_states({2: "ok", 3: "flagged", 4: "flagged", 5: "flagged", 6: "flagged"})
            second = frame(2)
            if second and not second.slip_en:
                failures.append("slip of frame 2 not repaired")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="test cases of the receiver testbench")
    parser.add_argument("directory")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args(argv)
    os.makedirs(args.directory, exist_ok=True)
    failed = False
    for case in case_list():
        if args.only and case.name not in args.only:
            continue
        outcomes = write_case(case, args.directory)
        for rules, outcome in outcomes.items():
            failures = check_case(case, outcome, rules)
            status = "ok" if not failures else "FAIL " + "; ".join(failures)
            print(f"{case.name:15s} release {rules} frames out {sorted(outcome.always)} port frames "
                  f"{len(outcome.sequence)} {status}")
            failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
