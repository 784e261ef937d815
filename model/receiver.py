from dataclasses import dataclass, field

import carrier
import viterbi
from ccsds import (FRAME_DATA_BYTES, FRAME_SYMBOLS, INFO_BYTES, MARKER_BIT_LIST, PASS_SYMBOLS,
                   bytes_to_bits, conv_encode, rs_decode)

LOSE_FRAMES = 4
MARKER_ERRORS = 2
EDGE_POSITIONS = ((0, 1), (253, 254))


@dataclass
class Gains:
    kp1: int = carrier.KP1
    ki1: int = carrier.KI1
    kp2: int = carrier.KP2
    ki2: int = carrier.KI2
    soft_shift: int = carrier.SOFT_SHIFT


@dataclass
class Decode:
    ok: list
    errors: list
    conflict: bool = False


def split_codewords(data):
    return [data[0::2], data[1::2]]


def join_codewords(codewords):
    data = [0] * FRAME_DATA_BYTES
    data[0::2] = codewords[0]
    data[1::2] = codewords[1]
    return data


def decode_codeword(codeword):
    """RS decode with the complement check; returns (ok, stored codeword, corrections, conflict)."""
    ok, corrected, errors = rs_decode(codeword)
    if not ok:
        return False, list(codeword), 0, False
    complement_ends = [all(errors.get(position) == 0xFF for position in pair) for pair in EDGE_POSITIONS]
    if all(complement_ends):
        return True, [byte ^ 0xFF for byte in corrected], len(errors), False
    if any(complement_ends):
        return False, corrected, len(errors), True
    return True, corrected, len(errors), False


def decode_region(data):
    codewords = split_codewords(data)
    result = Decode(ok=[False, False], errors=[0, 0])
    for index in range(2):
        ok, stored, count, conflict = decode_codeword(codewords[index])
        codewords[index] = stored
        result.ok[index] = ok
        result.errors[index] = count if ok else 0
        result.conflict |= conflict
    return join_codewords(codewords), result


def decode_with_slip(data, slip_en, slip_byte):
    """Decode, then with slip_en invert data bytes from the slip byte onward and decode again."""
    data, result = decode_region(data)
    if not slip_en:
        return data, result
    repaired = list(data)
    for index in range(slip_byte - 4, FRAME_DATA_BYTES):
        repaired[index] ^= 0xFF
    return decode_region(repaired)


def known_symbols(data, cw_ok, tail_bits, tail_ok):
    """Known-symbol bits and their data-aided enables for one pass of 8,288 symbols."""
    bits = MARKER_BIT_LIST + bytes_to_bits(data)
    state = 0
    for bit in tail_bits:
        state = (bit << 6 | state) >> 1
    symbols, _ = conv_encode(bits, state)

    byte_known = [True] * 4 + [cw_ok[index % 2] for index in range(FRAME_DATA_BYTES)]
    enable = [False] * PASS_SYMBOLS
    for pair in range(len(bits)):
        known = True
        for bit in range(pair - 6, pair + 1):
            if bit < 0:
                known = known and tail_ok
            else:
                known = known and byte_known[bit // 8]
        enable[2 * pair] = enable[2 * pair + 1] = known
    return symbols + [0] * (PASS_SYMBOLS - FRAME_SYMBOLS), enable


@dataclass
class FrameResult:
    boundary: int
    info: list
    flagged: bool
    start_ok: tuple
    start_inv: tuple
    end_ok: tuple
    end_inv: tuple
    cw_ok: tuple
    errors: tuple
    slip_en: bool
    slip_byte: int
    source: tuple
    corrected: int
    bad: bool
    conflict: tuple = ()
    known_pairs: int = 0
    state: tuple = (0, 0)
    pass_one_bits: list = field(default_factory=list)
    decided: tuple = (True, True)
    slips: tuple = (False, False)
    slip_bytes: tuple = (4, 4)


@dataclass
class Run:
    frames: list = field(default_factory=list)
    acquisitions: list = field(default_factory=list)
    lock_losses: list = field(default_factory=list)


RULES = ("2.0", "2.1", "2.2", "2.3", "2.4", "2.5")
CURRENT_RULES = "2.5"
NEAR_ERRORS = 8
# from 2.3: excess of an abrupt pi turn without noise, six symbols against their sign at soft values 2 and 5, and
# what of it the pass's end leaves of a turn late in an end marker with errors
TURN_EXCESS = 18
SHORT_EXCESS = 9
# from 2.4: the window sums and the pass's sum stop at these
WINDOW_CEILING = 31
PASS_CEILING = 1023
# from 2.5: bits whose symbols the count of symbols against their sign covers at each marker, and the count
# that the relative rule needs
START_COUNT_BITS = (8, 64)
END_COUNT_BITS = (4088, 4144)
CROSSING_SYMBOLS = 4


def marker_evidence(distance, max_errors):
    """(found, inverted, tied, near, exact) for a marker at Hamming distance distance from the upright marker."""
    found = distance <= max_errors or distance >= 32 - max_errors
    near = distance <= NEAR_ERRORS or distance >= 32 - NEAR_ERRORS
    return found, distance > 16, distance == 16, near, distance in (0, 32)


def turn_traces(decoded, start_exact, end_exact, rules="2.4"):
    """Whether the excess of the best metric over the floor shows a turn next to the start and the end marker.

    A turn's excess comes within 20 bits of it. After an exact start marker it lies in data bytes 0 to 3 (frame
    bytes 4 to 7); after one with errors the turn can lie inside it, so frame bytes 2 and 3 count too. An end
    marker's turn lies in its own bytes 514 to 517, where the pass ends.

    In 2.3 a window shows a turn at a fixed excess. 2.4 adds a relative rule: a window also shows one when its
    excess a byte is more than four times that of the pass's 518 bytes, that is when 32 times a four-byte window's
    sum, or 64 times a six-byte window's over 3, is above the pass's sum. Without a decision error the pass's excess
    is the turns' own."""
    excess = decoded["excess"]
    start = excess[8] - excess[4 if start_exact else 2]
    end = excess[518] - excess[514]
    start_fixed = start >= TURN_EXCESS
    end_fixed = end >= (TURN_EXCESS if end_exact else SHORT_EXCESS)
    if rules == "2.3":
        return start_fixed, end_fixed
    head = min(excess[8] - excess[4], WINDOW_CEILING)
    marker = min(excess[4] - excess[2], WINDOW_CEILING)
    tail = min(excess[518] - excess[514], WINDOW_CEILING)
    total = min(excess[518] - excess[0], PASS_CEILING)
    start_relative = 32 * head > total if start_exact else 64 * (head + marker) > 3 * total
    end_relative = 32 * tail > total
    if rules == "2.5":
        against = decoded["against"]
        start_relative &= sum(against[slice(*START_COUNT_BITS)]) >= CROSSING_SYMBOLS
        end_relative &= sum(against[slice(*END_COUNT_BITS)]) >= CROSSING_SYMBOLS
    return start_fixed or start_relative, end_fixed or end_relative


def mended_pass(decoded, max_errors, rules):
    """A pass under the rules of release 2.1 to 2.4: polarity from both markers, slip repair, complement rule.

    Returns the stored region, the pass's report and the decode with codewords taken only where the
    polarity is decided and the complement rule holds."""
    start_ok, start_inv, start_tie, _, start_exact = marker_evidence(decoded["start_distance"], max_errors)
    end_ok, end_inv, end_tie, end_near, end_exact = marker_evidence(decoded["end_distance"], max_errors)
    slip = start_ok and end_ok and start_inv != end_inv

    # an end marker that is not found counts against the start marker: in 2.1 only near the other polarity,
    # in 2.2 unless it leans to the start marker's
    if rules == "2.1":
        end_against = end_near and end_inv != start_inv
    else:
        end_against = end_tie or end_inv != start_inv
    decided = ((start_ok and end_ok)
               or (start_ok and not end_ok and not end_against)
               or (not start_ok and end_ok and not start_tie and start_inv == end_inv))
    # in 2.2 a start marker read with its last six bits turned leaves the polarity open, since the frame's
    # bytes may be turned from its end on
    if rules == "2.2" and decoded["start_turned"]:
        decided = False
    # from 2.3 the decode's trace of a turn next to each marker leaves the polarity open, as does one next to the
    # end marker after a slip repaired from data byte 0, since either can turn every data byte and leave RS nothing
    turns = False
    if rules in ("2.3", "2.4", "2.5"):
        start_trace, end_trace = turn_traces(decoded, start_exact, end_exact, rules)
        turns = end_trace and (start_trace or (slip and decoded["slip_byte"] == 4))
        decided = decided and not turns
    region = [byte ^ 0xFF if start_inv else byte for byte in decoded["bytes"][4:514]]
    if slip:
        for index in range(max(decoded["slip_byte"] - 4, 0), FRAME_DATA_BYTES):
            region[index] ^= 0xFF

    codewords = split_codewords(region)
    decodable = [False, False]
    counts = [0, 0]
    edges = [[False, False], [False, False]]
    for index in range(2):
        ok, corrected, errors = rs_decode(codewords[index])
        if ok:
            codewords[index] = corrected
            decodable[index] = True
            counts[index] = len(errors)
            edges[index] = [bool(errors.get(0)), bool(errors.get(254))]
    (a_start, a_end), (b_start, b_end) = edges
    # from 2.2 a correction next to either marker fires, since a complement that starts or ends at the other
    # marker leaves the same corrections as genuine errors
    if slip or rules in ("2.2", "2.3", "2.4", "2.5"):
        fired = a_start or a_end or b_start or b_end
    else:
        fired = (a_start and (b_end or a_end)) or (b_start and b_end)
    taken = decided and not fired
    result = Decode(ok=[ok and taken for ok in decodable], errors=[count if taken else 0 for count in counts],
                    conflict=fired)
    report = {"start_ok": start_ok, "start_inv": start_inv, "end_ok": end_ok, "end_inv": end_inv,
              "start_exact": start_exact, "end_exact": end_exact, "slip": slip, "decided": decided,
              "decodable": decodable, "turns": turns}
    return join_codewords(codewords), report, result


def process_frame(samples_i, samples_q, boundary, state, gains, tail_bits, tail_ok,
                  marker_errors=MARKER_ERRORS, rules="2.0"):
    """Both passes of the frame at boundary under the decoder rules of a release (RULES); returns the
    result, the next slot and the next tail."""
    if rules not in RULES:
        raise ValueError(f"no decoder rules of release {rules}")
    if rules != "2.0":
        return process_frame_mended(samples_i, samples_q, boundary, state, gains, tail_bits, tail_ok,
                                    marker_errors, rules)
    window_i = samples_i[boundary:boundary + PASS_SYMBOLS]
    window_q = samples_q[boundary:boundary + PASS_SYMBOLS]

    # pass one
    soft1, _, next_state = carrier.run_loop(window_i, window_q, carrier.MODE_PASS_ONE, state[0], state[1],
                                            gains.kp1, gains.ki1, gains.soft_shift, save_index=FRAME_SYMBOLS)
    pass1 = viterbi.decode_pass(soft1, marker_errors)
    region0 = [byte ^ 0xFF if pass1["start_inv"] else byte for byte in pass1["bytes"][4:514]]
    slip_en = pass1["start_ok"] and pass1["end_ok"] and pass1["start_inv"] != pass1["end_inv"]
    region0, decode1 = decode_with_slip(region0, slip_en, pass1["slip_byte"])

    # re-encode and pass two
    symbols, enable = known_symbols(region0, decode1.ok, tail_bits, tail_ok)
    theta = (state[0] + (32768 if pass1["start_inv"] else 0)) & 0xFFFF
    soft2, _, _ = carrier.run_loop(window_i, window_q, carrier.MODE_PASS_TWO, theta, state[1],
                                   gains.kp2, gains.ki2, gains.soft_shift,
                                   known_enable=enable, known_bits=symbols)
    pass2 = viterbi.decode_pass(soft2, marker_errors)
    region1 = [byte ^ 0xFF if pass2["start_inv"] else byte for byte in pass2["bytes"][4:514]]
    region1, decode2 = decode_region(region1)

    # output choice
    codewords1 = split_codewords(region0)
    codewords2 = split_codewords(region1)
    chosen = []
    source = []
    corrected = 0
    for index in range(2):
        if decode2.ok[index]:
            chosen.append(codewords2[index])
            source.append(2)
            corrected += decode2.errors[index]
        elif decode1.ok[index]:
            chosen.append(codewords1[index])
            source.append(1)
            corrected += decode1.errors[index]
        else:
            chosen.append(codewords2[index])
            source.append(0)
    data = join_codewords(chosen)
    flagged = 0 in source
    bad = not (pass1["start_ok"] or pass2["start_ok"] or any(decode1.ok) or any(decode2.ok))
    next_tail = bytes_to_bits([data[FRAME_DATA_BYTES - 1]])[2:]
    next_tail_ok = source[1] != 0

    result = FrameResult(
        boundary=boundary, info=data[:INFO_BYTES], flagged=flagged,
        start_ok=(pass1["start_ok"], pass2["start_ok"]), start_inv=(pass1["start_inv"], pass2["start_inv"]),
        end_ok=(pass1["end_ok"], pass2["end_ok"]), end_inv=(pass1["end_inv"], pass2["end_inv"]),
        cw_ok=(tuple(decode1.ok), tuple(decode2.ok)), errors=(tuple(decode1.errors), tuple(decode2.errors)),
        slip_en=slip_en, slip_byte=pass1["slip_byte"], source=tuple(source), corrected=corrected, bad=bad,
        conflict=(decode1.conflict, decode2.conflict), known_pairs=sum(enable) // 2, state=tuple(state),
        pass_one_bits=pass1["bits"])
    return result, next_state, next_tail, next_tail_ok


def process_frame_mended(samples_i, samples_q, boundary, state, gains, tail_bits, tail_ok, marker_errors, rules):
    """process_frame under the rules of release 2.1 to 2.4."""
    window_i = samples_i[boundary:boundary + PASS_SYMBOLS]
    window_q = samples_q[boundary:boundary + PASS_SYMBOLS]

    # pass one
    soft1, _, next_state = carrier.run_loop(window_i, window_q, carrier.MODE_PASS_ONE, state[0], state[1],
                                            gains.kp1, gains.ki1, gains.soft_shift, save_index=FRAME_SYMBOLS)
    pass1 = viterbi.decode_pass(soft1, marker_errors, rules)
    region0, report1, decode1 = mended_pass(pass1, marker_errors, rules)

    # re-encode and pass two
    symbols, enable = known_symbols(region0, decode1.ok, tail_bits, tail_ok)
    theta = (state[0] + (32768 if report1["start_inv"] else 0)) & 0xFFFF
    soft2, _, _ = carrier.run_loop(window_i, window_q, carrier.MODE_PASS_TWO, theta, state[1],
                                   gains.kp2, gains.ki2, gains.soft_shift,
                                   known_enable=enable, known_bits=symbols)
    pass2 = viterbi.decode_pass(soft2, marker_errors, rules)
    region1, report2, decode2 = mended_pass(pass2, marker_errors, rules)

    # output choice: a codeword taken by both passes, once as the other's complement, is taken from neither,
    # from 2.2 a complement rule that fired in either pass takes both codewords from neither, and from 2.3 so do
    # turns next to the markers in either pass
    complement = [all(region0[index + offset] ^ region1[index + offset] == 0xFF for offset in (0, 2))
                  for index in range(2)]
    vetoed = rules in ("2.2", "2.3", "2.4", "2.5") and (decode1.conflict or decode2.conflict)
    vetoed |= report1["turns"] or report2["turns"]
    pick_two = [decode2.ok[index] and not (decode1.ok[index] and complement[index]) and not vetoed
                for index in range(2)]
    pick_one = [decode1.ok[index] and not (decode2.ok[index] and complement[index]) and not vetoed
                for index in range(2)]
    codewords1 = split_codewords(region0)
    codewords2 = split_codewords(region1)
    chosen = []
    source = []
    for index in range(2):
        if pick_two[index]:
            chosen.append(codewords2[index])
            source.append(2)
        elif pick_one[index]:
            chosen.append(codewords1[index])
            source.append(1)
        else:
            chosen.append(codewords2[index])
            source.append(0)
    data = join_codewords(chosen)
    flagged = 0 in source

    # CORRECTED_COUNT takes each pass's total of the codewords it took, both totals for a mixed choice
    regions = tuple(2 if item != 1 else 1 for item in source)
    totals = {1: sum(decode1.errors), 2: sum(decode2.errors)}
    corrected = totals[regions[0]] if regions[0] == regions[1] else min(totals[1] + totals[2], 63)
    bad = not (report1["start_ok"] or report2["start_ok"] or any(report1["decodable"])
               or any(report2["decodable"]))
    next_tail = bytes_to_bits([data[FRAME_DATA_BYTES - 1]])[2:]
    next_tail_ok = (decode2.ok if regions[1] == 2 else decode1.ok)[1]
    slip_en = report1["slip"] or report2["slip"]
    slip_byte = pass1["slip_byte"] if report1["slip"] else pass2["slip_byte"]

    result = FrameResult(
        boundary=boundary, info=data[:INFO_BYTES], flagged=flagged,
        start_ok=(report1["start_ok"], report2["start_ok"]), start_inv=(report1["start_inv"], report2["start_inv"]),
        end_ok=(report1["end_ok"], report2["end_ok"]), end_inv=(report1["end_inv"], report2["end_inv"]),
        cw_ok=(tuple(decode1.ok), tuple(decode2.ok)), errors=(tuple(decode1.errors), tuple(decode2.errors)),
        slip_en=slip_en, slip_byte=slip_byte, source=tuple(source), corrected=corrected, bad=bad,
        conflict=(decode1.conflict, decode2.conflict), known_pairs=sum(enable) // 2, state=tuple(state),
        pass_one_bits=pass1["bits"], decided=(report1["decided"], report2["decided"]),
        slips=(report1["slip"], report2["slip"]), slip_bytes=(pass1["slip_byte"], pass2["slip_byte"]))
    return result, next_state, next_tail, next_tail_ok


def acquire(samples_i, samples_q, start, gains, marker_errors=MARKER_ERRORS):
    """Acquisition from sample start; returns (marker sample M, inverted, state at M + 8,224) or None."""
    available = len(samples_i) - start
    soft, _, _ = carrier.run_loop(samples_i[start:], samples_q[start:], carrier.MODE_ACQUIRE, 0, 0,
                                  gains.kp1, gains.ki1, gains.soft_shift)

    def source(first, count):
        return soft[first:first + count]

    found = viterbi.acquire(source, marker_errors, available)
    if found is None:
        return None
    marker = start + found[0]
    boundary = marker + FRAME_SYMBOLS
    if boundary > len(samples_i):
        return None
    _, state, _ = carrier.run_loop(samples_i[start:boundary], samples_q[start:boundary], carrier.MODE_ACQUIRE,
                                   0, 0, gains.kp1, gains.ki1, gains.soft_shift)
    return marker, found[1], state


def receive(samples_i, samples_q, gains=None, lose_frames=LOSE_FRAMES, marker_errors=MARKER_ERRORS,
            reacquire_delay=7000, start=0, rules="2.0"):
    """Whole receiver over a sample stream.

    After a loss of lock, acquisition restarts reacquire_delay samples after the end of the last
    pass window, rounded down to a multiple of 5, which stands for the capture write position.
    """
    gains = gains or Gains()
    run = Run()
    position = start
    while True:
        acquired = acquire(samples_i, samples_q, position, gains, marker_errors)
        if acquired is None:
            return run
        marker, inverted, state = acquired
        run.acquisitions.append((position, marker, inverted))
        boundary = marker + FRAME_SYMBOLS
        tail_bits = [0] * 6
        tail_ok = False
        bad_count = 0
        while boundary + PASS_SYMBOLS <= len(samples_i):
            result, state, tail_bits, tail_ok = process_frame(samples_i, samples_q, boundary, state, gains,
                                                              tail_bits, tail_ok, marker_errors, rules)
            run.frames.append(result)
            bad_count = bad_count + 1 if result.bad else 0
            if bad_count >= max(lose_frames, 1):
                break
            boundary += FRAME_SYMBOLS
        else:
            return run
        position = (boundary + PASS_SYMBOLS + reacquire_delay) // 5 * 5
        run.lock_losses.append((boundary, position))
