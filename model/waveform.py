# ============================================================================
# waveform.py : DBPSK burst and noise generator
# ============================================================================
import math
from dataclasses import dataclass

import numpy as np

from . import frame

SAMPLE_RATE = 12800.0
BIN_HZ = 100.0
DRIFT_HZ = 10.0
DRIFT_SECONDS = 0.3


@dataclass
class Burst:
    start: int
    payload: bytes
    frequency: float
    amplitude: float
    phase: float = 0.0
    drift: bool = False
    hidden: bool = False
    optional: bool = False

    @property
    def bits(self):
        return frame.frame_bits(self.payload)

    @property
    def symbols(self):
        return len(self.bits) + 1

    @property
    def samples(self):
        return self.symbols * frame.SAMPLES_PER_SYMBOL

    @property
    def end(self):
        return self.start + self.samples

    @property
    def first_column(self):
        return self.start // 128

    @property
    def last_column(self):
        return (self.end - 1) // 128

    @property
    def bin(self):
        return int(math.floor(self.frequency / BIN_HZ + 0.5)) % 128

    @property
    def crc(self):
        return frame.crc16(bytes([len(self.payload)]) + self.payload)

    def carrier_phase(self, times):
        """Carrier phase in radians at times (seconds from the burst start)."""
        phase = 2 * math.pi * self.frequency * times
        if self.drift:
            phase = phase + 2 * math.pi * DRIFT_HZ * (times - DRIFT_SECONDS * (1 - np.exp(-times / DRIFT_SECONDS)))
        return self.phase + phase

    def render(self, first, count):
        """Complex burst samples for sample indices first .. first+count-1."""
        index = np.arange(first, first + count)
        out = np.zeros(count, dtype=complex)
        inside = (index >= self.start) & (index < self.end)
        if not inside.any():
            return out
        offset = index[inside] - self.start
        states = np.array(frame.symbol_states(self.bits))
        signs = 1 - 2 * states[offset // frame.SAMPLES_PER_SYMBOL]
        out[inside] = self.amplitude * signs * np.exp(1j * self.carrier_phase(offset / SAMPLE_RATE))
        return out


@dataclass
class Tone:
    """Unmodulated carrier from sample start to sample stop, or to the end of the stimulus."""
    start: int
    frequency: float
    amplitude: float
    phase: float = 0.0
    stop: int = None

    def render(self, first, count):
        index = np.arange(first, first + count)
        out = np.zeros(count, dtype=complex)
        inside = index >= self.start
        if self.stop is not None:
            inside &= index < self.stop
        times = (index[inside] - self.start) / SAMPLE_RATE
        out[inside] = self.amplitude * np.exp(1j * (self.phase + 2 * math.pi * self.frequency * times))
        return out


def quantize(values):
    """Round half up and saturate to 8-bit I and Q."""
    i_part = np.clip(np.floor(values.real + 0.5), -128, 127).astype(np.int64)
    q_part = np.clip(np.floor(values.imag + 0.5), -128, 127).astype(np.int64)
    return i_part, q_part


def render(bursts, count, noise_sigma, rng):
    values = noise_sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    for burst in bursts:
        values += burst.render(0, count)
    return quantize(values)
