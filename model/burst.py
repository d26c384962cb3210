# ============================================================================
# burst.py : DBPSK burst decoder
# ============================================================================
from dataclasses import dataclass

import numpy as np

from . import frame

BLOCK = 32
OFFSETS = 4
SMOOTHING = 9
SYNC_TEXT = "".join(str(bit) for bit in frame.SYNC_WORD_BITS)


@dataclass
class Decoded:
    length: int
    payload: bytes
    crc: int
    start: int
    bin: int
    pass_number: int
    symbols: int
    amplitude: float

    @property
    def start_seq(self):
        return self.start // 128

    @property
    def increment(self):
        return (512 * self.bin) & 0xFFFF


def window(track, sample_count):
    first = max(0, (track.first_seq - 1) * 128)
    last = min(sample_count, (track.last_seq + 2) * 128)
    return first, last


def mix(samples, first, last, bin_number):
    phase = (512 * bin_number * np.arange(last - first)) & 0xFFFF
    return samples[first:last] * np.exp(-2j * np.pi * phase / 65536.0)


def differential_bits(symbols, polarity):
    """Hard bits of successive symbols, carrier rotation tracked from squared products.

    The rotation is taken first from the whole window and then corrected
    locally, so the local estimate stays small and never needs unwrapping.
    """
    products = symbols[1:] * np.conj(symbols[:-1])
    squared = products ** 2
    overall = np.angle(np.sum(squared)) / 2
    local = np.convolve(squared * np.exp(-2j * overall), np.ones(SMOOTHING), mode="same")
    rotation = overall + np.angle(local) / 2 + polarity * np.pi
    return (np.real(products * np.exp(-1j * rotation)) < 0).astype(int)


def decode(samples, track):
    """Decode the frame under a track, or return None.

    samples is the complex ring content indexed by absolute sample number.
    """
    first, last = window(track, len(samples))
    mixed = mix(samples, first, last, track.first_bin)
    blocks = mixed[:(len(mixed) // BLOCK) * BLOCK].reshape(-1, BLOCK).sum(axis=1)

    for offset in range(OFFSETS):
        count = (len(blocks) - offset) // OFFSETS
        if count < 2:
            continue
        symbols = blocks[offset:offset + OFFSETS * count].reshape(count, OFFSETS).sum(axis=1)
        for polarity in (0, 1):
            bits = differential_bits(symbols, polarity).tolist()
            text = "".join(str(bit) for bit in bits)
            position = text.find(SYNC_TEXT)
            while position >= 0:
                parsed = frame.parse_bits(bits, position)
                if parsed is not None:
                    length, payload, crc = parsed
                    span = frame.bit_count(length) + 1
                    amplitude = float(np.mean(np.abs(symbols[position:position + span]))) / 128.0
                    return Decoded(length, payload, crc, first + BLOCK * offset + 128 * position,
                                   track.first_bin, track.pass_number, span, amplitude)
                position = text.find(SYNC_TEXT, position + 1)
    return None
