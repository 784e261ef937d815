from dataclasses import dataclass, field

import numpy as np

from ccsds import FRAME_SYMBOLS, INFO_BYTES, MARKER_BIT_LIST, bytes_to_bits, conv_encode, frame_data


@dataclass
class Stream:
    """Transmitted stream: frames 1 to count with a lead-in and a tail, as code symbols."""
    info: list
    symbols: np.ndarray
    markers: list


def build_stream(frame_count, lead, tail, rng, byte_errors=None, marker_errors=None):
    """Encode frame_count frames plus the frames around them.

    The stream starts lead symbols before the first marker and ends tail symbols after the
    marker that follows the last frame begins. A frame before the first and one after the last
    give those symbols real encoded data.
    byte_errors: {frame: {frame data byte: value}} XORed into the codeword bytes before encoding.
    marker_errors: {frame: marker bit numbers} flipped before encoding. Frames count from 1, and
    frame_count + 1 is the frame whose marker ends the stream.
    """
    info = [[int(value) for value in rng.integers(0, 256, INFO_BYTES)] for _ in range(frame_count + 2)]
    byte_errors = byte_errors or {}
    marker_errors = marker_errors or {}
    bits = []
    for number, frame in enumerate(info):
        marker = list(MARKER_BIT_LIST)
        for position in marker_errors.get(number, ()):
            marker[position] ^= 1
        data = frame_data(frame)
        for position, value in byte_errors.get(number, {}).items():
            data[position] ^= value
        bits += marker + bytes_to_bits(data)
    symbols, _ = conv_encode(bits, 0)
    symbols = np.array(symbols, dtype=np.int8)
    first = FRAME_SYMBOLS - lead
    if first < 0:
        raise ValueError("lead-in longer than a frame")
    end = FRAME_SYMBOLS * (frame_count + 1) + tail
    markers = [lead + FRAME_SYMBOLS * index for index in range(frame_count)]
    return Stream(info=info[1:frame_count + 1], symbols=symbols[first:end], markers=markers)


@dataclass
class Channel:
    amplitude: float = 16.0
    phase: float = 0.0
    frequency: float = 0.0
    esn0_db: float = 3.0
    noise: float = None
    jumps: list = field(default_factory=list)
    jump_ramp: int = 0
    jump_ramps: list = None
    bursts: list = field(default_factory=list)
    insertions: list = field(default_factory=list)
    flips: list = field(default_factory=list)


def sigma(amplitude, esn0_db):
    return amplitude / np.sqrt(2.0 * 10.0 ** (esn0_db / 10.0))


def channel_sigma(channel):
    """Noise of I and of Q in LSB: channel.noise where given, else from Es/N0."""
    if channel.noise is not None:
        return channel.noise
    return sigma(channel.amplitude, channel.esn0_db)


def apply_channel(symbols, channel, rng):
    """Complex baseband samples from code symbols.

    jumps: symbol indices where pi is added to the carrier phase from then on, abruptly or
    spread linearly over jump_ramp symbols as in a loop's cycle slip, or over jump_ramps[k] symbols
    for jump k where that list is given.
    bursts: (first symbol, count, Es/N0 in dB) stretches of stronger noise.
    insertions: (before symbol, count) noise-only samples inserted into the stream.
    flips: symbol indices whose samples are sent against their sign, I and Q negated.
    Returns (samples, map from symbol index to sample index).
    """
    data = 1.0 - 2.0 * np.asarray(symbols, dtype=np.float64)
    count = len(data)
    noise_sigma = np.full(count, channel_sigma(channel))
    for first, length, esn0_db in channel.bursts:
        noise_sigma[first:first + length] = sigma(channel.amplitude, esn0_db)
    jump_phase = np.zeros(count)
    ramps = channel.jump_ramps or [channel.jump_ramp] * len(channel.jumps)
    for index, length in zip(channel.jumps, ramps):
        ramp = np.clip((np.arange(count) - index + 1) / max(length, 1), 0.0, 1.0)
        jump_phase += np.pi * ramp

    signal = channel.amplitude * data * np.exp(1j * jump_phase)
    for index in channel.flips:
        signal[index] = -signal[index]
    position = np.arange(count)
    inserted = sorted(channel.insertions)
    pieces_signal = []
    pieces_sigma = []
    sample_of_symbol = np.zeros(count, dtype=np.int64)
    previous = 0
    shift = 0
    for before, length in inserted:
        pieces_signal.append(signal[previous:before])
        pieces_sigma.append(noise_sigma[previous:before])
        sample_of_symbol[previous:before] = position[previous:before] + shift
        pieces_signal.append(np.zeros(length, dtype=np.complex128))
        pieces_sigma.append(np.full(length, channel_sigma(channel)))
        shift += length
        previous = before
    pieces_signal.append(signal[previous:])
    pieces_sigma.append(noise_sigma[previous:])
    sample_of_symbol[previous:] = position[previous:] + shift
    signal = np.concatenate(pieces_signal)
    noise_sigma = np.concatenate(pieces_sigma)

    time = np.arange(len(signal))
    carrier = np.exp(1j * (channel.phase + 2.0 * np.pi * channel.frequency * time))
    noise = noise_sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    return signal * carrier + noise, sample_of_symbol


def quantise(samples):
    """6-bit two's complement I and Q: round half up, saturate to -32..31."""
    i = np.clip(np.floor(samples.real + 0.5), -32, 31).astype(np.int64)
    q = np.clip(np.floor(samples.imag + 0.5), -32, 31).astype(np.int64)
    return i, q


def sample_words(samples_i, samples_q):
    return [((int(i) & 63) << 6) | (int(q) & 63) for i, q in zip(samples_i, samples_q)]
