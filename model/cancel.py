# ============================================================================
# cancel.py : burst regeneration and subtraction
# ============================================================================
import numpy as np

from . import frame

SMOOTHING = 9
TIMING_SEARCH = 80


def subtract(i_values, q_values, regenerate, columns, partial=None):
    """Subtract a regenerated burst from ring columns in place.

    regenerate(first, count) gives complex samples. partial is an aborted
    column (seq, words), of which only the first words are written back.
    """
    spans = [(seq * 128, 128) for seq in columns]
    if partial is not None:
        spans.append((partial[0] * 128, 4 * partial[1]))
    for first, count in spans:
        if count == 0:
            continue
        values = regenerate(first, count)
        i_values[first:first + count] = np.clip(i_values[first:first + count] - np.floor(values.real + 0.5), -128, 127)
        q_values[first:first + count] = np.clip(q_values[first:first + count] - np.floor(values.imag + 0.5), -128, 127)


class Tracked:
    """Burst regenerated from decoded bits, re-tracked on the ring samples."""

    def __init__(self, samples, decoded):
        states = np.array(frame.symbol_states(frame.frame_bits(decoded.payload)))
        self.signs = 1 - 2 * states
        self.count = len(states)
        self.bin = decoded.bin
        mixed_start = max(0, decoded.start - TIMING_SEARCH)
        mixed_end = min(len(samples), decoded.start + 128 * self.count + TIMING_SEARCH + 1)
        n = np.arange(mixed_start, mixed_end)
        mixed = samples[mixed_start:mixed_end] * np.exp(-2j * np.pi * self.bin * n / 128)
        running = np.concatenate(([0], np.cumsum(mixed)))

        # symbol timing, energy of symbol sums
        best = None
        for start in range(decoded.start - TIMING_SEARCH, decoded.start + TIMING_SEARCH + 1):
            edges = start - mixed_start + 128 * np.arange(self.count + 1)
            if edges[0] < 0 or edges[-1] >= len(running):
                continue
            sums = running[edges[1:]] - running[edges[:-1]]
            energy = float(np.sum(np.abs(sums) ** 2))
            if best is None or energy > best[0]:
                best = (energy, start, sums)
        _, self.start, sums = best

        # carrier rotation, then local line fits of phase and local amplitude
        products = sums * self.signs
        rotation = float(np.angle(np.sum(products[1:] * np.conj(products[:-1]))))
        omega = rotation / 128
        gain = np.sum(np.exp(1j * omega * (np.arange(128) - 63.5))).real
        flattened = products * np.exp(-1j * rotation * np.arange(self.count))
        flattened = flattened * np.exp(-1j * np.angle(np.sum(flattened)))
        raw_phase = np.unwrap(np.angle(flattened))
        magnitude = np.abs(flattened)
        phase = np.empty(self.count)
        amplitude = np.empty(self.count)
        half = SMOOTHING // 2
        for k in range(self.count):
            low = max(0, min(k - half, self.count - SMOOTHING))
            high = min(self.count, low + SMOOTHING)
            index = np.arange(low, high)
            slope, intercept = np.polyfit(index, raw_phase[low:high], 1, w=magnitude[low:high])
            phase[k] = slope * k + intercept
            amplitude[k] = np.mean(magnitude[low:high])
        phase = phase + np.angle(np.sum(products * np.exp(-1j * rotation * np.arange(self.count)))) \
            + rotation * np.arange(self.count)
        amplitude = amplitude / gain

        centres = self.start + 128 * np.arange(self.count) + 63.5
        self.centres = np.concatenate(([centres[0] - 128], centres, [centres[-1] + 128]))
        self.phase = np.concatenate(([2 * phase[0] - phase[1]], phase, [2 * phase[-1] - phase[-2]]))
        self.amplitude = np.concatenate(([amplitude[0]], amplitude, [amplitude[-1]]))

    @property
    def end(self):
        return self.start + 128 * self.count

    def render(self, first, count):
        n = np.arange(first, first + count)
        out = np.zeros(count, dtype=complex)
        inside = (n >= self.start) & (n < self.end)
        if not inside.any():
            return out
        m = n[inside]
        phase = np.interp(m, self.centres, self.phase)
        amplitude = np.interp(m, self.centres, self.amplitude)
        signs = self.signs[(m - self.start) // 128]
        out[inside] = amplitude * signs * np.exp(1j * (phase + 2 * np.pi * self.bin * m / 128))
        return out
