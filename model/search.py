# ============================================================================
# search.py : noise floor, detection and track linking
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

BINS = 128
CANDIDATES = 32
MAX_TRACK_COLUMNS = 170
MIN_TRACK_COLUMNS = 40


@dataclass
class Track:
    first_seq: int
    last_seq: int
    first_bin: int
    last_bin: int
    pass_number: int
    peak: int
    bins: list = field(default_factory=list)

    @property
    def columns(self):
        return self.last_seq - self.first_seq + 1


class Search:
    """Live search and rescans sharing one floor and one candidate table.

    With bridge set, a candidate may also be extended across one column
    without a detection. By default it is extended only from the previous
    column.
    """

    def __init__(self, threshold=24, floor=64, bridge=False):
        self.threshold = threshold
        self.floor = np.full(BINS, floor << 4, dtype=np.int64)
        self.bridge = bridge
        self.open = []
        self.dropped = 0

    def preset_floor(self, value):
        self.floor[:] = (value & 0xFF) << 4

    def detect(self, levels):
        levels = np.asarray(levels, dtype=np.int64)
        lower = np.concatenate(([0], levels[:-1]))
        upper = np.concatenate((levels[1:], [0]))
        limit = (self.floor >> 4) + self.threshold
        return (levels >= limit) & (levels >= lower) & (levels > upper)

    def column(self, seq, levels, pass_number=0, update_floor=True):
        """Process one column and return the tracks closed by it."""
        levels = np.asarray(levels, dtype=np.int64)
        detected = self.detect(levels)
        order = sorted(np.flatnonzero(detected).tolist(), key=lambda k: (-int(levels[k]), k))
        closed = []
        taken = set()

        # link detections, strongest first
        reach = 2 if self.bridge else 1
        for k in order:
            best = None
            for candidate in self.open:
                if candidate.pass_number != pass_number or id(candidate) in taken:
                    continue
                if not 1 <= seq - candidate.last_seq <= reach:
                    continue
                if abs(candidate.last_bin - k) > 1:
                    continue
                rank = (abs(candidate.last_bin - k), candidate.first_seq)
                if best is None or rank < best[0]:
                    best = (rank, candidate)
            if best is not None:
                candidate = best[1]
                candidate.last_seq = seq
                candidate.last_bin = k
                candidate.peak = max(candidate.peak, int(levels[k]))
                candidate.bins.append(k)
                taken.add(id(candidate))
            elif len(self.open) < CANDIDATES:
                candidate = Track(seq, seq, k, k, pass_number, int(levels[k]), [k])
                self.open.append(candidate)
                taken.add(id(candidate))
            else:
                self.dropped += 1

        # close stale and full candidates
        for candidate in list(self.open):
            if candidate.pass_number != pass_number:
                continue
            if seq - candidate.last_seq >= 2 or candidate.columns >= MAX_TRACK_COLUMNS:
                self.open.remove(candidate)
                closed.append(candidate)

        # floor update on bins with no detection at or beside them
        if update_floor:
            beside = np.zeros_like(detected)
            beside[1:] |= detected[:-1]
            beside[:-1] |= detected[1:]
            quiet = ~(detected | beside)
            self.floor[quiet] += ((levels[quiet] << 4) - self.floor[quiet]) >> 4
        return [track for track in closed if track.columns >= MIN_TRACK_COLUMNS]

    def flush(self, pass_number):
        closed = [c for c in self.open if c.pass_number == pass_number]
        self.open = [c for c in self.open if c.pass_number != pass_number]
        return [track for track in closed if track.columns >= MIN_TRACK_COLUMNS]
