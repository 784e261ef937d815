import os

# keep the BLAS pool of NumPy to one thread, it is not used here
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import math
import sys
import traceback

import numpy as np

import carrier
import ccsds
import channel
import receiver
import viterbi

# generator polynomial of the CCSDS code as powers of alpha, first half and the middle term
GENERATOR_LOGS = (0, 249, 59, 66, 4, 43, 126, 251, 97, 30, 3, 213, 50, 66, 170, 5, 24)

# dual-basis form of some conventional symbols, as published with the CCSDS code
DUAL_FORMS = {0x01: 0x7B, 0x02: 0xAF, 0x03: 0xD4, 0x07: 0x4D, 0x0F: 0xB7, 0x10: 0x86, 0x20: 0xEC, 0x3F: 0xDD,
              0x40: 0xEF, 0x80: 0x8D}


def lcg_samples(count, seed=12345):
    """Deterministic 6-bit samples that do not depend on the NumPy generator."""
    state = seed
    samples_i = []
    samples_q = []
    for _ in range(count):
        state = (1103515245 * state + 12345) % (1 << 31)
        samples_i.append((state >> 8) % 64 - 32)
        state = (1103515245 * state + 12345) % (1 << 31)
        samples_q.append((state >> 8) % 64 - 32)
    return samples_i, samples_q


def check_field():
    seen = set(ccsds.EXP[:255])
    assert len(seen) == 255 and 0 not in seen, "alpha does not generate the field"
    assert ccsds.EXP[255] == 1, "alpha^255 is not 1"
    for a in (1, 2, 0x53, 0xCA, 0xFF):
        assert ccsds.gf_mul(a, ccsds.gf_inv(a)) == 1, f"inverse of {a:#x}"


def check_dual_basis():
    for value, dual in DUAL_FORMS.items():
        assert ccsds.TO_DUAL[value] == dual, f"dual form of {value:#04x} is {ccsds.TO_DUAL[value]:#04x}"
    for value in range(256):
        assert ccsds.TO_CONVENTIONAL[ccsds.TO_DUAL[value]] == value, f"dual round trip of {value:#x}"
        for other in (0x01, 0x5A, 0xFF):
            assert ccsds.TO_DUAL[value ^ other] == ccsds.TO_DUAL[value] ^ ccsds.TO_DUAL[other], "dual not linear"


def check_generator():
    logs = [ccsds.LOG[value] for value in ccsds.GENERATOR]
    expected = list(GENERATOR_LOGS) + list(reversed(GENERATOR_LOGS[:-1]))
    assert logs == expected, f"generator powers {logs}"


def check_codewords():
    rng = np.random.default_rng(3)
    for _ in range(20):
        info = [int(value) for value in rng.integers(0, 256, ccsds.K)]
        codeword = ccsds.rs_encode(info)
        assert codeword[:ccsds.K] == info, "encoder not systematic"
        assert not any(ccsds.rs_syndromes(codeword)), "codeword with a nonzero syndrome"
        complement = [byte ^ 0xFF for byte in codeword]
        assert not any(ccsds.rs_syndromes(complement)), "complement of a codeword is not a codeword"
    assert not any(ccsds.rs_syndromes([0xFF] * ccsds.N)), "all-ones word is not a codeword"


def check_decoder():
    rng = np.random.default_rng(4)
    for count in (1, 8, 16):
        for _ in range(10):
            codeword = ccsds.rs_encode([int(value) for value in rng.integers(0, 256, ccsds.K)])
            received = list(codeword)
            for position in rng.choice(ccsds.N, count, replace=False):
                received[position] ^= int(rng.integers(1, 256))
            ok, corrected, errors = ccsds.rs_decode(received)
            assert ok and corrected == codeword and len(errors) == count, f"{count} errors not corrected"
    for _ in range(10):
        codeword = ccsds.rs_encode([int(value) for value in rng.integers(0, 256, ccsds.K)])
        received = list(codeword)
        for position in rng.choice(ccsds.N, 17, replace=False):
            received[position] ^= int(rng.integers(1, 256))
        ok, corrected, _ = ccsds.rs_decode(received)
        assert not (ok and corrected == codeword), "17 errors decoded to the sent codeword"


def check_complement_rule():
    rng = np.random.default_rng(5)
    codeword = ccsds.rs_encode([int(value) for value in rng.integers(0, 256, ccsds.K)])

    # inverted between both ends: decoded to the complement, then inverted back
    received = [byte ^ 0xFF if 6 <= position < 250 else byte for position, byte in enumerate(codeword)]
    ok, stored, count, conflict = receiver.decode_codeword(received)
    assert ok and stored == codeword and count == 11 and not conflict, "complement at both ends not recovered"

    # inverted from one end on: complement at one end only
    received = [byte ^ 0xFF if position >= 10 else byte for position, byte in enumerate(codeword)]
    ok, _, _, conflict = receiver.decode_codeword(received)
    assert not ok and conflict, "complement at one end not flagged"


def check_slip_repair():
    rng = np.random.default_rng(6)
    info = [int(value) for value in rng.integers(0, 256, ccsds.INFO_BYTES)]
    data = ccsds.frame_data(info)
    slipped = [byte ^ 0xFF if index >= 300 else byte for index, byte in enumerate(data)]
    repaired, result = receiver.decode_with_slip(slipped, True, 300 + 4 + 3)
    assert result.ok == [True, True] and repaired == data, "slip repair failed"


def check_encoder():
    symbols, state = ccsds.conv_encode([1] + [0] * 6, 0)
    first = symbols[0::2]
    second = symbols[1::2]
    assert first == [1, 1, 1, 1, 0, 0, 1], f"G1 impulse response {first}"
    assert second == [0, 1, 0, 0, 1, 0, 0], f"inverted G2 impulse response {second}"
    assert state == 0
    rng = np.random.default_rng(7)
    bits = [int(value) for value in rng.integers(0, 2, 200)]
    upright, _ = ccsds.conv_encode(bits, 0)
    inverted, _ = ccsds.conv_encode([1 - bit for bit in bits], 0x3F)
    assert inverted == [1 - symbol for symbol in upright], "complemented data does not invert the symbols"
    assert ccsds.MARKER_BIT_LIST[:8] == [0, 0, 0, 1, 1, 0, 1, 0], "marker is not sent MSB first"


def check_viterbi():
    rng = np.random.default_rng(8)
    bits = ccsds.MARKER_BIT_LIST + [int(value) for value in rng.integers(0, 2, 8 * 510)] + ccsds.MARKER_BIT_LIST
    symbols, _ = ccsds.conv_encode(bits, 0x15)
    soft = [7 if symbol else 0 for symbol in symbols]
    result = viterbi.decode_pass(soft, 2)
    assert result["bits"] == bits, "noiseless frame not decoded"
    assert result["start_ok"] and result["end_ok"] and not result["start_inv"] and not result["end_inv"]
    for position in rng.choice(len(soft), 40, replace=False):
        soft[position] = 7 - soft[position]
    assert viterbi.decode_pass(soft, 2)["bits"] == bits, "40 spread symbol errors not corrected"
    inverted = viterbi.decode_pass([7 - value for value in soft], 2)
    assert inverted["start_inv"] and inverted["end_inv"], "inverted markers not seen"


def marker_flip_soft(flips, inverted):
    """Noiseless soft symbols of a pass whose end marker is sent with the given bits flipped."""
    rng = np.random.default_rng(12)
    marker = list(ccsds.MARKER_BIT_LIST)
    for position in flips:
        marker[position] ^= 1
    bits = ccsds.MARKER_BIT_LIST + [int(value) for value in rng.integers(0, 2, 8 * 510)] + marker
    symbols, _ = ccsds.conv_encode(bits, 0x15)
    return [7 * (symbol ^ inverted) for symbol in symbols]


def check_pass_end_state():
    # an end marker bit error in the last six bits moves the path's end away from both marker states
    for inverted, distances in ((0, (6, 1)), (1, (25, 31))):
        soft = marker_flip_soft([26], inverted)
        found = tuple(viterbi.decode_pass(soft, 2, rules)["end_distance"] for rules in ("2.1", "2.2"))
        assert found == distances, f"end marker distances {found} under 2.1 and 2.2, expected {distances}"
    soft = marker_flip_soft([3], 0)
    results = [viterbi.decode_pass(soft, 2, rules) for rules in ("2.1", "2.2")]
    assert results[0]["bits"] == results[1]["bits"], "2.2 changed a pass whose marker state is the best"
    assert results[1]["end_state"] == ccsds.MARKER_END_STATE, "traceback left the marker state"


def check_marker_turned():
    marker = list(ccsds.MARKER_BIT_LIST)
    turned = marker[:26] + [bit ^ 1 for bit in marker[26:]]
    assert viterbi.marker_turned(turned), "last six bits turned"
    assert viterbi.marker_turned([bit ^ 1 for bit in turned]), "inverted marker, last six bits turned"
    assert not viterbi.marker_turned(turned[:26] + [turned[26] ^ 1] + turned[27:]), "five of the last six turned"
    assert not viterbi.marker_turned(marker), "upright marker"


def edge_pass(start_distance, end_distance, edges=(), start_turned=False, byte_excess=None, slip_byte=4,
              against=None):
    """A decoded pass of a random frame with the given marker distances, data bytes XOR 0xFF, excess of the best
    metric in frame bytes {byte: excess} and symbols against their sign in frame bits {bit: count}."""
    rng = np.random.default_rng(13)
    data = ccsds.frame_data([int(value) for value in rng.integers(0, 256, ccsds.INFO_BYTES)])
    for index in edges:
        data[index] ^= 0xFF
    steps = [0] * 519
    for index, value in (byte_excess or {}).items():
        steps[index + 1] = value
    counts = [0] * 4144
    for index, value in (against or {}).items():
        counts[index] = value
    return {"bytes": [0] * 4 + data + [0] * 4, "start_distance": start_distance, "end_distance": end_distance,
            "start_turned": start_turned, "slip_byte": slip_byte, "excess": list(np.cumsum(steps)), "against": counts}


def check_polarity_rules():
    # start distance, end distance, decided under 2.1 and under 2.2
    table = [(0, 10, True, True), (0, 16, True, False), (0, 20, True, False), (0, 26, False, False),
             (32, 20, True, True), (5, 0, True, True), (16, 0, False, False), (27, 32, True, True)]
    for start, end, *decided in table:
        found = [receiver.mended_pass(edge_pass(start, end), 2, rules)[1]["decided"] for rules in ("2.1", "2.2")]
        assert found == decided, f"markers {start} and {end}: decided {found}, expected {decided}"
    # a start marker with its last six bits turned
    found = [receiver.mended_pass(edge_pass(6, 0, start_turned=True), 2, rules)[1]["decided"] for rules in ("2.1", "2.2")]
    assert found == [True, False], f"turned start marker: decided {found}, expected [True, False]"


def check_turn_rules():
    # start distance, end distance, excess by frame byte, slip byte, decided under 2.2, 2.3 and 2.4
    noise = {index: 4 for index in range(518)}
    table = [(0, 0, {}, 4, True, True, True), (0, 0, {4: 9, 7: 9, 515: 18}, 4, True, False, False),
             (0, 0, {5: 18}, 4, True, True, True), (0, 0, {515: 18}, 4, True, True, True),
             (0, 0, {3: 18, 515: 18}, 4, True, True, True), (2, 0, {3: 18, 515: 18}, 4, True, False, False),
             (0, 2, {5: 18, 517: 9}, 4, True, False, False), (0, 0, {5: 18, 517: 9}, 4, True, True, False),
             (0, 32, {515: 18}, 4, True, False, False), (0, 32, {515: 18}, 5, True, True, True),
             (0, 32, {5: 18}, 4, True, True, True),
             # soft values 3 and 4: an abrupt turn leaves 6 at each marker
             (0, 0, {5: 6, 515: 6}, 4, True, True, False), (0, 32, {515: 6}, 4, True, True, False),
             # the relative rule at its bounds: 32 times a trace of four bytes against the pass's excess
             (0, 0, {5: 1, 300: 29, 515: 2}, 4, True, True, True), (0, 0, {5: 1, 300: 28, 515: 2}, 4, True, True, False),
             (0, 0, {5: 2, 300: 29, 515: 1}, 4, True, True, True), (0, 0, {5: 2, 300: 28, 515: 1}, 4, True, True, False),
             # the pass's excess counts from its first byte
             (0, 0, {0: 1, 5: 1, 300: 28, 515: 2}, 4, True, True, True),
             # and 64 times the trace of bytes 2 to 7 against 3 times the pass's excess
             (2, 0, {3: 1, 5: 1, 300: 39, 515: 2}, 4, True, True, True),
             (2, 0, {3: 1, 5: 1, 300: 38, 515: 2}, 4, True, True, False),
             (0, 2, {5: 2, 300: 29, 517: 1}, 4, True, True, True), (0, 2, {5: 2, 300: 28, 517: 1}, 4, True, True, False),
             # excess of 4 in every byte, as noise spreads it, raises the bar, and the fixed figure stays
             (0, 0, noise, 4, True, True, True), (0, 0, {**noise, 5: 6, 515: 6}, 4, True, False, False)]
    for start, end, excess, slip_byte, *decided in table:
        decoded = edge_pass(start, end, byte_excess=excess, slip_byte=slip_byte)
        found = [receiver.mended_pass(decoded, 2, rules)[1]["decided"] for rules in ("2.2", "2.3", "2.4")]
        assert found == decided, (f"markers {start} and {end}, excess {sum(excess.values())} in bytes "
                                  f"{min(excess, default=0)} to {max(excess, default=0)}, slip byte {slip_byte}: "
                                  f"decided {found}")

        # Under 2.5 the relative rule needs four symbols against their sign in frame bits 8 to 63 at the start
        # marker and 4088 to 4143 at the end marker. Each window's trace is 2.4's with four there, else 2.3's.
        exact = (start in (0, 32), end in (0, 32))
        old = receiver.turn_traces(decoded, *exact, "2.3")
        new = receiver.turn_traces(decoded, *exact, "2.4")
        for against, counts in (({8: 2, 63: 2, 4088: 2, 4143: 2}, (4, 4)), ({8: 2, 63: 1, 4088: 2, 4143: 2}, (3, 4)),
                                ({8: 2, 63: 2, 4088: 2, 4143: 1}, (4, 3)), ({7: 2, 63: 2, 4088: 2, 4143: 2}, (2, 4)),
                                ({8: 2, 64: 2, 4088: 2, 4143: 2}, (2, 4)), ({8: 2, 63: 2, 4087: 2, 4143: 2}, (4, 2))):
            counted = edge_pass(start, end, byte_excess=excess, slip_byte=slip_byte, against=against)
            found = receiver.turn_traces(counted, *exact, "2.5")
            wanted = tuple(new[side] if counts[side] >= 4 else old[side] for side in (0, 1))
            assert found == wanted, (f"markers {start} and {end}, excess in bytes {min(excess, default=0)} to "
                                     f"{max(excess, default=0)}, symbols against their sign {against}: traces {found}, "
                                     f"expected {wanted}")
            if counts == (4, 4):
                decided_now = receiver.mended_pass(counted, 2, "2.5")[1]["decided"]
                assert decided_now == decided[2], (f"markers {start} and {end}, four symbols against their sign in "
                                                   f"each window: decided {decided_now}, expected {decided[2]}")

    # a turn at data bit 6 and a return at end marker bit 6 without noise leave 18 in each window
    rng = np.random.default_rng(17)
    bits = ccsds.MARKER_BIT_LIST + [int(value) for value in rng.integers(0, 2, 8 * 510)] + ccsds.MARKER_BIT_LIST
    symbols, _ = ccsds.conv_encode(bits, 0x15)
    soft = [5 if symbol ^ (38 <= index // 2 < 4118) else 2 for index, symbol in enumerate(symbols)]
    excess = viterbi.decode_pass(soft, 2, "2.3")["excess"]
    windows = (excess[8] - excess[4], excess[518] - excess[514], excess[-1])
    assert windows == (18, 18, 36), f"excess after the turn, at the end marker and in all {windows}"

    # the same turns at soft values 3 and 4 leave 6 in each window, which only the relative rule shows
    soft = [4 if value == 5 else 3 for value in soft]
    decoded = viterbi.decode_pass(soft, 2, "2.4")
    excess = decoded["excess"]
    windows = (excess[8] - excess[4], excess[518] - excess[514], excess[-1])
    assert windows == (6, 6, 12), f"excess at soft values 3 and 4: {windows}"
    found = [receiver.mended_pass(decoded, 2, rules)[1]["decided"] for rules in ("2.3", "2.4", "2.5")]
    assert found == [True, False, False], f"turns at soft values 3 and 4: decided {found}, expected [True, False, False]"
    counts = (sum(decoded["against"][8:64]), sum(decoded["against"][4088:4144]))
    assert counts == (6, 6), f"symbols against their sign at the turns: {counts}"

    # one symbol against its sign in data bits 8 to 23 and one in end-marker bits 4 to 18, no turn, soft values 2
    # and 5: 2.4 reads them as turns, 2.5 counts one in each window
    soft = [5 if symbol else 2 for symbol in symbols]
    for index in (2 * 32 + 37, 2 * 4112 + 31):
        soft[index] = 7 - soft[index]
    decoded = viterbi.decode_pass(soft, 2, "2.5")
    excess = decoded["excess"]
    windows = (excess[8] - excess[4], excess[518] - excess[514], excess[-1])
    counts = (sum(decoded["against"][8:64]), sum(decoded["against"][4088:4144]))
    assert windows == (3, 3, 6) and counts == (1, 1), f"channel errors: excess {windows}, counts {counts}"
    found = [receiver.mended_pass(decoded, 2, rules)[1]["decided"] for rules in ("2.3", "2.4", "2.5")]
    assert found == [True, False, True], f"channel errors: decided {found}, expected [True, False, True]"


def check_complement_rules():
    # data bytes XOR 0xFF, marker distances, fired under 2.1 and under 2.2
    table = [((0,), 0, 0, False, True), ((0,), 0, 1, False, True), ((508,), 0, 0, False, True),
             ((508,), 2, 0, False, True), ((509,), 31, 32, False, True), ((0, 509), 0, 0, True, True),
             ((1,), 32, 32, False, True), ((2,), 0, 0, False, False), ((507,), 0, 0, False, False)]
    for edges, start, end, *fired in table:
        found = [receiver.mended_pass(edge_pass(start, end, edges), 2, rules)[2].conflict for rules in ("2.1", "2.2")]
        assert found == fired, f"bytes {edges}, markers {start} and {end}: fired {found}, expected {fired}"


def check_table():
    for index in range(1024):
        angle = 2 * math.pi * index / 1024
        assert carrier.COSINE[index] == round(255 * math.cos(angle)), f"cosine {index}"
        assert carrier.SINE[index] == round(255 * math.sin(angle)), f"sine {index}"
        for value in (255 * math.cos(angle), 255 * math.sin(angle)):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6, f"entry {index} lies on a rounding tie"


def check_loop_steps():
    # hand-worked steps: floor shifts on negative values
    soft, state, _ = carrier.run_loop([16], [5], carrier.MODE_PASS_ONE, 0, 0, 5, 13, 11)
    assert soft == [2] and state == (39, 39), f"step from (16, 5): {soft} {state}"
    soft, state, _ = carrier.run_loop([-16], [5], carrier.MODE_PASS_ONE, 0, 0, 5, 13, 11)
    assert soft == [5] and state == (65495, -40), f"step from (-16, 5): {soft} {state}"
    soft, state, _ = carrier.run_loop([-16], [5], carrier.MODE_PASS_TWO, 0, 0, 5, 13, 11, [True], [0])
    assert soft == [5] and state == (39, 39), f"data-aided step: {soft} {state}"
    soft, state, _ = carrier.run_loop([31], [0], carrier.MODE_PASS_ONE, 16384, 0, 5, 13, 11)
    assert soft == [3] and state == (16384 - 249, -248), f"step at a quarter turn: {soft} {state}"


def check_loop_golden():
    samples_i, samples_q = lcg_samples(4000)
    known_enable = [index % 3 != 0 for index in range(4000)]
    known_bits = [index >> 4 & 1 for index in range(4000)]
    results = []
    for mode, kp, ki, soft_shift in ((carrier.MODE_PASS_ONE, 5, 13, 11), (carrier.MODE_PASS_TWO, 3, 9, 9)):
        soft, state, saved = carrier.run_loop(samples_i, samples_q, mode, 12345, -5000, kp, ki, soft_shift,
                                              known_enable, known_bits, save_index=1000)
        checksum = 0
        for value in soft:
            checksum = (checksum * 31 + value) % 1000000007
        results.append((checksum, state, saved))
    assert results == GOLDEN_LOOP, f"golden loop runs give {results}"


# soft-symbol checksum, final and saved state of the two runs above
GOLDEN_LOOP = [(550469610, (21486, 3366), (15660, 881)), (544851046, (44814, -31353), (63753, 66423))]


def check_receiver():
    rng = np.random.default_rng(9)
    stream = channel.build_stream(2, 300, 128, rng)
    for phase, inverted in ((0.4, False), (math.pi + 0.4, True)):
        link = channel.Channel(phase=phase, frequency=1e-4, esn0_db=10.0)
        samples, _ = channel.apply_channel(stream.symbols, link, rng)
        samples_i, samples_q = channel.quantise(samples)
        run = receiver.receive([int(value) for value in samples_i], [int(value) for value in samples_q])
        assert run.acquisitions and run.acquisitions[0][1:] == (300, inverted), f"acquisition {run.acquisitions}"
        assert len(run.frames) == 1, "frame 2 not decoded"
        frame = run.frames[0]
        assert not frame.flagged and frame.info == stream.info[1], "frame 2 wrong"
        assert frame.start_inv == (inverted, False), f"marker polarities {frame.start_inv}"


def check_stream_errors():
    clean = channel.build_stream(2, 200, 64, np.random.default_rng(10))
    damaged = channel.build_stream(2, 200, 64, np.random.default_rng(10), byte_errors={2: {0: 0xFF, 509: 0x81}},
                                   marker_errors={2: [0, 31], 3: [5]})
    assert clean.info == damaged.info, "byte errors changed the information bytes"
    first = damaged.markers[1]
    results = []
    for stream in (clean, damaged):
        soft = [7 * int(symbol) for symbol in stream.symbols[first:first + ccsds.PASS_SYMBOLS]]
        results.append(viterbi.decode_pass(soft, 2))
    distances = [viterbi.marker_distance(result["bits"][:32])[0] for result in results]
    end_distances = [viterbi.marker_distance(result["bits"][-32:])[0] for result in results]
    assert distances == [0, 2] and end_distances == [0, 1], f"marker distances {distances} {end_distances}"
    changed = {index: a ^ b for index, (a, b) in enumerate(zip(results[0]["bytes"][4:514], results[1]["bytes"][4:514]))
               if a != b}
    assert changed == {0: 0xFF, 509: 0x81}, f"data bytes changed {changed}"


def check_noiseless_channel():
    link = channel.Channel(amplitude=16.0, noise=0.0)
    samples, _ = channel.apply_channel([0, 1, 1, 0], link, np.random.default_rng(11))
    assert list(samples) == [16, -16, -16, 16], f"noiseless samples {list(samples)}"
    assert channel.channel_sigma(channel.Channel(amplitude=16.0, esn0_db=3.0)) == channel.sigma(16.0, 3.0)


def check_quantiser():
    samples = np.array([31.49 + 31.5j, -32.5 - 40.0j, 0.5 - 0.5j, -0.51 + 2.0j])
    samples_i, samples_q = channel.quantise(samples)
    assert list(samples_i) == [31, -32, 1, -1] and list(samples_q) == [31, -32, 0, 2], "quantiser"
    assert channel.sample_words([-1, 5], [-32, 31]) == [0xFE0, 0x15F], "sample word packing"


CHECKS = [check_field, check_dual_basis, check_generator, check_codewords, check_decoder, check_complement_rule,
          check_slip_repair, check_encoder, check_viterbi, check_pass_end_state, check_marker_turned, check_polarity_rules,
          check_turn_rules, check_complement_rules, check_table, check_loop_steps, check_loop_golden,
          check_quantiser, check_stream_errors, check_noiseless_channel, check_receiver]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass  {check.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {check.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
