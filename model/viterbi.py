import numpy as np

from ccsds import (ENCODER_TABLE, MARKER_BIT_LIST, MARKER_END_STATE, MARKER_END_STATE_INVERTED,
                   bits_to_bytes, conv_encode)

STATES = 64
ACQUIRE_TRIAL_BITS = 4160
SLIP_WINDOW_BYTES = 4
SLIP_OFFSET = 3

# predecessor x of next state ns is ((ns & 31) << 1) | x, the input bit is ns >> 5
PREDECESSOR = np.array([[((ns & 31) << 1) | x for x in (0, 1)] for ns in range(STATES)])
OUTPUT_INDEX = np.array([[ENCODER_TABLE[(ns >> 5) << 6 | PREDECESSOR[ns, x]][0] * 2
                          + ENCODER_TABLE[(ns >> 5) << 6 | PREDECESSOR[ns, x]][1]
                          for x in (0, 1)] for ns in range(STATES)])


def branch_metrics(soft):
    """Metrics of the four code pairs (c1 c2 = 00, 01, 10, 11) for every symbol pair."""
    soft = np.asarray(soft, dtype=np.int64).reshape(-1, 2)
    first = soft[:, 0]
    second = soft[:, 1]
    return np.stack([first + second, first + 7 - second, 7 - first + second, 14 - first - second], axis=1)


def forward(soft):
    """Add-compare-select over all symbol pairs; returns decisions, final metrics, best metric per step."""
    metrics_table = branch_metrics(soft)
    steps = metrics_table.shape[0]
    metrics = np.zeros(STATES, dtype=np.int64)
    decisions = np.zeros((steps, STATES), dtype=np.uint8)
    best = np.zeros(steps, dtype=np.int64)
    pred0 = PREDECESSOR[:, 0]
    pred1 = PREDECESSOR[:, 1]
    out0 = OUTPUT_INDEX[:, 0]
    out1 = OUTPUT_INDEX[:, 1]
    for step in range(steps):
        branch = metrics_table[step]
        candidate0 = metrics[pred0] + branch[out0]
        candidate1 = metrics[pred1] + branch[out1]
        choose1 = candidate1 < candidate0
        decisions[step] = choose1
        metrics = np.where(choose1, candidate1, candidate0)
        best[step] = metrics.min()
    return decisions, metrics, best


def traceback(decisions, end_state):
    steps = decisions.shape[0]
    bits = [0] * steps
    state = end_state
    for step in range(steps - 1, -1, -1):
        bits[step] = state >> 5
        state = PREDECESSOR[state, decisions[step, state]]
    return bits


def marker_distance(bits):
    """Hamming distances of 32 bits to the marker and to its complement."""
    distance = sum(a != b for a, b in zip(bits, MARKER_BIT_LIST))
    return distance, 32 - distance


def marker_turned(bits):
    """Whether 32 bits differ from one polarity of the marker in exactly their last six, as a pi turn right
    after the marker leaves them: the state that those bits form is then the complement's."""
    differ = [a != b for a, b in zip(bits, MARKER_BIT_LIST)]
    return differ == [False] * 26 + [True] * 6 or differ == [True] * 26 + [False] * 6


def match_marker(bits, max_errors):
    """(found, inverted) for 32 decoded bits."""
    distance, inverted_distance = marker_distance(bits)
    if distance <= max_errors:
        return True, False
    if inverted_distance <= max_errors:
        return True, True
    return False, False


def decode_pass(soft, max_errors, rules="2.0"):
    """Pass decode of 8,288 soft symbols: frame bytes 0 to 517 and the marker and slip reports.

    rules names the decoder release: 2.1 and later score slips as their decoders do, and 2.2 and later start the
    traceback from the best state where it beats both marker states. "excess" is the excess of the best metric
    over the floor at the end of each frame byte, after byte count - 1 at index count."""
    decisions, metrics, best = forward(soft)
    if metrics[MARKER_END_STATE_INVERTED] < metrics[MARKER_END_STATE]:
        end_state = MARKER_END_STATE_INVERTED
    else:
        end_state = MARKER_END_STATE
    if rules in ("2.2", "2.3", "2.4", "2.5"):
        # a marker sent with a bit error in its last six bits ends the path away from both marker states
        best_state = int(np.argmin(metrics))
        if metrics[best_state] < metrics[end_state]:
            end_state = best_state
    bits = traceback(decisions, end_state)
    frame = bits_to_bytes(bits)
    start_ok, start_inv = match_marker(bits[:32], max_errors)
    end_ok, end_inv = match_marker(bits[-32:], max_errors)

    # score of the bytes count-4 to count-1, counts 7 to 516, reported at the second byte; the excess of the best
    # metric's growth over the floor, the sum of each step's smallest branch metric, comes from noise and slips
    floor = np.cumsum(branch_metrics(soft).min(axis=1))
    byte_best = np.concatenate([[0], best[7::8]])
    byte_floor = np.concatenate([[0], floor[7::8]])
    if rules != "2.0":
        # five times the excess, plus 0, 3, 4 or 8 for each soft value by its own floor min(s, 7 - s). Floors 1
        # and 2 weigh nearly alike, because without noise the quantiser swaps them over long stretches.
        pairs = np.asarray(soft, dtype=np.int64).reshape(-1, 2)
        weight = np.cumsum(np.array([0, 3, 4, 8])[np.minimum(pairs, 7 - pairs)].sum(axis=1))
        score = 5 * (byte_best - byte_floor) + np.concatenate([[0], weight[7::8]])
    else:
        # the growth plus its excess
        score = 2 * byte_best - byte_floor
    # symbols that the decoded bits put against their received sign, by bit; the six bits before the pass are
    # not decoded, so bits 0 to 5 count none
    coded, _ = conv_encode(bits, 0)
    hard = [int(value >= 4) for value in soft]
    against = [0] * 6 + [int(coded[2 * n] != hard[2 * n]) + int(coded[2 * n + 1] != hard[2 * n + 1])
                         for n in range(6, len(bits))]

    counts = np.arange(7, 517)
    growth = score[counts] - score[counts - SLIP_WINDOW_BYTES]
    peak = int(np.argmax(growth))
    slip_byte = int(counts[peak]) - SLIP_OFFSET if growth[peak] > 0 else 4
    return {
        "excess": [int(value) for value in byte_best - byte_floor],
        "against": against,
        "bytes": frame,
        "bits": bits,
        "start_ok": start_ok,
        "start_inv": start_inv if start_ok else False,
        "end_ok": end_ok,
        "end_inv": end_inv if end_ok else False,
        "slip_byte": slip_byte,
        "start_distance": marker_distance(bits[:32])[0],
        "start_turned": marker_turned(bits[:32]),
        "end_distance": marker_distance(bits[-32:])[0],
        "end_state": end_state,
    }


def acquire(soft_source, max_errors, limit):
    """Marker search in acquisition.

    soft_source(first, count) returns up to count soft symbols from acquisition symbol first.
    Returns (found symbol, inverted) or None when limit symbols pass without a match.
    """
    first = 0
    while first + 2 * ACQUIRE_TRIAL_BITS <= limit:
        soft = soft_source(first, 2 * ACQUIRE_TRIAL_BITS)
        if len(soft) < 2 * ACQUIRE_TRIAL_BITS:
            return None
        decisions, metrics, _ = forward(soft)
        bits = traceback(decisions, int(np.argmin(metrics)))
        for position in range(ACQUIRE_TRIAL_BITS - 31):
            found, inverted = match_marker(bits[position:position + 32], max_errors)
            if found:
                return first + 2 * position, inverted
        first += 2 * ACQUIRE_TRIAL_BITS + 1
    return None
