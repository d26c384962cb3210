# ============================================================================
# burst.py : DBPSK burst decoder
# ============================================================================
from dataclasses import dataclass

import numpy as np

from . import frame

BLOCK = 32
OFFSETS = 4
SMOOTHING = 9
EDGE_SIDE = 8
EDGE_SPAN = 48
EDGE_HEADER = 16
EDGE_REFERENCE = 128
EDGE_AGAIN = 2
EDGE_LEAD = EDGE_REFERENCE + 2 + EDGE_SIDE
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


def carrier_step(blocks):
    """Carrier rotation from one block to the next, in radians.

    Most neighbouring blocks lie in the same symbol, so the sum of their
    products points along the rotation without squaring. A track opened a
    bin beside its burst is then corrected as well.
    """
    return float(np.angle(np.sum(blocks[1:] * np.conj(blocks[:-1]))))


def retune(mixed, step):
    """Block sums of the mixed samples, with the carrier rotation removed."""
    tuned = mixed * np.exp(-1j * step * np.arange(len(mixed)) / BLOCK)
    return tuned[:(len(tuned) // BLOCK) * BLOCK].reshape(-1, BLOCK).sum(axis=1)


def refine(blocks, offset, position, span):
    """Reference symbol's start in samples from its block, by the burst engine's rule.

    The magnitudes of the 128-sample windows at the four block phases are
    summed from the start of the grid to the last symbol. When the grid
    starts before the reference symbol, the three windows after the last
    symbol are summed as well, to match the three that end inside the
    reference symbol. The strongest phase is interpolated with its two
    neighbours and rounded, and a position past 64 is an early one.
    """
    last = offset + 4 * (position + span - 1)
    end = min(last + (3 if position > 0 else 0), len(blocks) - 4)
    energy = np.zeros(4)
    for block in range(offset, end + 1):
        energy[(block - offset) % 4] += abs(blocks[block:block + 4].sum())
    low = 1 if energy[1] > energy[0] else 0
    high = 3 if energy[3] > energy[2] else 2
    best = high if energy[high] > energy[low] else low
    after, before = energy[(best + 1) % 4], energy[(best - 1) % 4]
    difference = after - before
    divisor = 2 * energy[best] - after - before + abs(difference)
    quotient = int(64 * abs(difference) / divisor) if divisor > 0 else 0
    shift = min(16, (quotient >> 1) + (quotient & 1))
    place = (32 * best + (shift if difference >= 0 else -shift)) % 128
    return place - 128 if place >= 64 else place


def locate(tuned, strength, estimate, span):
    """Reference symbol's start from the first block, by the burst engine's rule.

    The grid is the strongest window phase, as acquisition places it, and
    the reference symbol is the one within a symbol of the decode's estimate
    whose bits start with the sync word.
    """
    grid = int(np.argmax(strength))
    count = (len(tuned) - grid) // OFFSETS
    symbols = tuned[grid:grid + OFFSETS * count].reshape(count, OFFSETS).sum(axis=1)
    nearest = round((estimate - BLOCK * grid) / 128)
    for polarity in (0, 1):
        bits = "".join(str(bit) for bit in differential_bits(symbols, polarity).tolist())
        for position in sorted(range(nearest - 1, nearest + 2), key=lambda k: abs(k - nearest)):
            if 0 <= position and bits[position:position + len(SYNC_TEXT)] == SYNC_TEXT:
                return BLOCK * grid + 128 * position + refine(tuned, grid, position, span)
    return estimate


def edge_windows(samples, start, bin_number, step):
    """Window reader of the edge refinement: the mixed samples from EDGE_LEAD before boundary k."""
    def window_of(k):
        first = start + 128 * k - EDGE_LEAD
        last = first + EDGE_LEAD + EDGE_SIDE
        if first < 0 or last > len(samples):
            return None
        n = np.arange(last - first)
        phase = (512 * bin_number * n) & 0xFFFF
        mixed = samples[first:last] * np.exp(-2j * np.pi * phase / 65536.0 - 1j * step * n / BLOCK)
        return np.floor(mixed.real).astype(np.int64), np.floor(mixed.imag).astype(np.int64)
    return window_of


def reference_shift(z_re, z_im):
    """Shift that cuts the whole-symbol reference to four bits."""
    reference_re, reference_im = int(z_re[:EDGE_REFERENCE].sum()), int(z_im[:EDGE_REFERENCE].sum())
    size = (reference_re ^ (reference_re >> 63)) | (reference_im ^ (reference_im >> 63))
    shift = max([b - 2 for b in range(3, 16) if (size >> b) & 1], default=0)
    return reference_re, reference_im, shift


def header_profile(window_of, states):
    """Products of the sync word's windows with the samples one symbol earlier.

    A window is read at every boundary whose flip differs from the one
    before. Its products are signed to be positive before the edge and
    scaled by 2^(6 - shift). Returns the profile and the sums of the outer
    samples with their expected sign and without it.
    """
    profile = np.zeros(2 * EDGE_SIDE, dtype=np.int64)
    agree = spread = 0
    earlier = slice(EDGE_LEAD - EDGE_SIDE - 128, EDGE_LEAD + EDGE_SIDE - 128)
    for k in range(2, EDGE_HEADER + 1):
        flip, flip_before = states[k] != states[k - 1], states[k - 1] != states[k - 2]
        window = window_of(k) if flip != flip_before else None
        if window is None:
            continue
        z_re, z_im = window
        _, _, shift = reference_shift(z_re, z_im)
        near_re, near_im = z_re[EDGE_LEAD - EDGE_SIDE:], z_im[EDGE_LEAD - EDGE_SIDE:]
        product = near_re * np.clip(z_re[earlier], -128, 127) + near_im * np.clip(z_im[earlier], -128, 127)
        values = np.clip(((-product if flip_before else product) * 64) >> shift, -2048, 2047)
        agree += int(values[:4].sum() - values[-4:].sum())
        spread += int(np.abs(values[:4]).sum() + np.abs(values[-4:]).sum())
        profile += values
    return profile, agree, spread


def flip_profile(window_of, states):
    """Projections around every flip onto the whole-symbol reference cut to four bits."""
    profile = np.zeros(2 * EDGE_SIDE, dtype=np.int64)
    for k in range(1, EDGE_SPAN + 1):
        window = window_of(k) if states[k] != states[k - 1] else None
        if window is None:
            continue
        z_re, z_im = window
        reference_re, reference_im, shift = reference_shift(z_re, z_im)
        unit_re = int(np.clip(reference_re >> shift, -8, 7))
        unit_im = int(np.clip(reference_im >> shift, -8, 7))
        profile += (z_re[EDGE_LEAD - EDGE_SIDE:] * unit_re + z_im[EDGE_LEAD - EDGE_SIDE:] * unit_im) >> 2
    return profile


def edge_shift(samples, start, states, bin_number, step):
    """Correction of the reference symbol's start from the symbol flips, by the burst engine's rule.

    The sync word's products are kept where their outer samples carry the
    expected sign for 7/8 of their sum, and every flip is projected
    otherwise. The edge lies where the running sum of the profile peaks,
    the earliest of equal sums.
    """
    window_of = edge_windows(samples, start, bin_number, step)
    profile, agree, spread = header_profile(window_of, states)
    if not (spread > 0 and 8 * agree >= 7 * spread):
        profile = flip_profile(window_of, states)
    running = np.concatenate(([0], np.cumsum(profile)))
    return int(np.argmax(running)) - EDGE_SIDE


def edge_start(samples, start, states, bin_number, step):
    """Reference symbol's start from the symbol flips, by the burst engine's rule.

    A peak at either end of the profile may lie further out, so the flips
    are read again around it, at most EDGE_AGAIN times.
    """
    for again in range(EDGE_AGAIN + 1):
        shift = edge_shift(samples, start, states, bin_number, step)
        start += shift
        if abs(shift) != EDGE_SIDE:
            break
    return start


def decode(samples, track):
    """Decode the frame under a track, or return None.

    samples is the complex ring content indexed by absolute sample number.
    """
    first, last = window(track, len(samples))
    mixed = mix(samples, first, last, track.first_bin)
    blocks = mixed[:(len(mixed) // BLOCK) * BLOCK].reshape(-1, BLOCK).sum(axis=1)

    # Offsets are tried from the strongest window phase down, as acquisition
    # places the decode grid on it.
    tuned = retune(mixed, carrier_step(blocks))
    strength = [sum(abs(tuned[block:block + 4].sum()) for block in range(offset, len(tuned) - 3, 4))
                for offset in range(OFFSETS)]
    for offset in sorted(range(OFFSETS), key=lambda offset: -strength[offset]):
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
                    start = first + locate(tuned, strength, BLOCK * offset + 128 * position, span)
                    states = frame.symbol_states(frame.frame_bits(payload))
                    start = edge_start(samples, start, states, track.first_bin, carrier_step(blocks))
                    return Decoded(length, payload, crc, start, track.first_bin, track.pass_number, span,
                                   amplitude)
                position = text.find(SYNC_TEXT, position + 1)
    return None
