# ============================================================================
# receiver.py : slice model from stimulus beats to records
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

from . import burst, cancel, cancel_exact, fft, frame, power, records, search

DUPLICATE_COLUMNS = 2
DUPLICATE_BINS = 2


@dataclass
class Job:
    number: int
    first_seq: int
    last_seq: int
    pass_number: int
    decoded: object
    regenerator: object
    outcome: object = None
    exact: object = None


@dataclass
class Result:
    live: np.ndarray
    final: np.ndarray
    frames: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    tracks: list = field(default_factory=list)
    failed_tracks: list = field(default_factory=list)
    duplicates: int = 0
    search_drops: int = 0
    rescans: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    iteration_limit: int = 1
    trace: bool = False

    def frame_keys(self):
        return {(f.length, f.payload, f.crc) for f in self.frames}


class SliceModel:
    """Behavioural slice: bit-exact waterfall and search, ideal decode and cancel.

    truth is an optional list of generated bursts. When a decoded frame
    matches one, cancellation subtracts it with its true parameters,
    otherwise with parameters re-tracked on the ring. floor_lag sets the
    live column whose floor a rescan reads, counted from the last column
    of the job (None for the floor at the end of the stimulus).
    descriptors is an optional list of cancel_exact.Job, the descriptors
    that the burst engine queued in a bench run, in job order. A job that
    has one is cancelled bit-exactly by cancel_exact, on the columns the
    descriptor gives. off_columns is an optional range of columns while
    VDD_SW is off: a frame whose track ends in it queues no cancel job.
    """

    def __init__(self, truth=None, bridge=False, floor_lag=None, cycles=None, descriptors=None, off_columns=None):
        self.truth = truth or []
        self.bridge = bridge
        self.floor_lag = floor_lag
        self.cycles = cycles or {}
        self.descriptors = descriptors
        self.off_columns = off_columns

    # ------------------------------------------------------------------ top level
    def run(self, beats):
        i_list, q_list, configs = records.split_beats(beats)
        count = (len(i_list) // 128) * 128
        self.i_values = np.array(i_list[:count], dtype=np.int64)
        self.q_values = np.array(q_list[:count], dtype=np.int64)
        columns = count // 128
        live = fft.waterfall_columns(self.i_values.reshape(-1, 128), self.q_values.reshape(-1, 128))
        result = Result(live=live, final=live.copy(), configs=configs)

        self.search = search.Search(bridge=self.bridge)
        floors = []
        closed = []
        pending = list(configs)
        for seq in range(columns):
            while pending and pending[0].position // 128 <= seq:
                self._configure(pending.pop(0), result)
            closed += self.search.column(seq, live[seq])
            floors.append(self.search.floor.copy())
        while pending:
            self._configure(pending.pop(0), result)
        self.floors = floors
        self.live_floor = self.search.floor.copy()

        for track in closed:
            self._decode(track, result)
        self._cancel_all(result)
        result.search_drops = self.search.dropped
        return result

    def _configure(self, config, result):
        if config.opcode == records.THRESHOLD:
            self.search.threshold = config.value & 0xFF
        elif config.opcode == records.FLOOR:
            self.search.preset_floor(config.value & 0xFF)
        elif config.opcode == records.ITERATION:
            result.iteration_limit = config.value & 3
        elif config.opcode == records.TRACE:
            result.trace = bool(config.value & 1)

    # ------------------------------------------------------------------ decode
    def _samples(self):
        return self.i_values + 1j * self.q_values

    def _decode(self, track, result):
        result.tracks.append(track)
        decoded = burst.decode(self._samples(), track)
        if decoded is None:
            result.failed_tracks.append(track)
            return
        # Every frame sent is kept. A decode that matches one lies within 256
        # columns of it, because both came from the ring.
        for sent in result.frames:
            if (sent.crc == decoded.crc and abs(sent.start_seq - decoded.start_seq) <= DUPLICATE_COLUMNS
                    and min((sent.bin - decoded.bin) % 128, (decoded.bin - sent.bin) % 128) <= DUPLICATE_BINS):
                result.duplicates += 1
                return
        result.frames.append(decoded)
        powered_off = self.off_columns is not None and self.off_columns[0] <= track.last_seq < self.off_columns[1]
        if decoded.pass_number < result.iteration_limit and not powered_off:
            regenerator = self._regenerator(decoded)
            first = regenerator.start // 128
            last = (regenerator.end - 1) // 128
            result.jobs.append(Job(len(result.jobs), first, last, decoded.pass_number, decoded, regenerator))

    def _regenerator(self, decoded):
        for candidate in self.truth:
            if (candidate.payload == decoded.payload and candidate.crc == decoded.crc
                    and abs(candidate.start - decoded.start) <= 256):
                return candidate
        return cancel.Tracked(self._samples(), decoded)

    # ------------------------------------------------------------------ cancel and rescan
    def _cancel_all(self, result):
        done = 0
        while done < len(result.jobs):
            job = result.jobs[done]
            done += 1
            descriptor = self._descriptor(job)
            if descriptor is not None:
                job.first_seq = descriptor.first_seq
                job.last_seq = descriptor.first_seq + len(descriptor.columns()) - 1
            job.outcome = power.run_job(job.first_seq, job.last_seq, self.cycles.get(job.number))
            if descriptor is not None:
                job.exact = descriptor
                cancel_exact.run_job(descriptor, self.i_values, self.q_values, job.outcome.cancelled,
                                     partial=job.outcome.partial)
            else:
                cancel.subtract(self.i_values, self.q_values, job.regenerator.render,
                                job.outcome.cancelled, job.outcome.partial)
            touched = list(job.outcome.cancelled)
            if job.outcome.partial is not None:
                touched.append(job.outcome.partial[0])
            if not touched:
                continue
            block = np.array(touched)
            result.final[block] = fft.waterfall_columns(
                self.i_values.reshape(-1, 128)[block], self.q_values.reshape(-1, 128)[block])
            if job.outcome.status != records.COMPLETE:
                continue
            self._rescan(job, result)

    def _descriptor(self, job):
        """The recorded descriptor of a job, checked against the model's decode."""
        if self.descriptors is None or job.number >= len(self.descriptors):
            return None
        descriptor = self.descriptors[job.number]
        bits = frame.frame_bits(job.decoded.payload)
        recorded = [(descriptor.syms >> (k + 1) ^ descriptor.syms >> k) & 1 for k in range(len(bits))]
        if (descriptor.number & 0xFF) != (job.number & 0xFF) or recorded != bits \
                or abs(descriptor.first_seq - job.first_seq) > 2:
            raise ValueError(f"recorded job {descriptor.number} (column {descriptor.first_seq}) does not match "
                             f"job {job.number} of the model (column {job.first_seq}); capture the jobs again")
        return descriptor

    def _rescan(self, job, result):
        pass_number = job.pass_number + 1
        saved = self.search.floor.copy()
        if self.floor_lag is not None:
            index = min(len(self.floors) - 1, job.last_seq + self.floor_lag)
            self.search.floor[:] = self.floors[index]
        else:
            self.search.floor[:] = self.live_floor
        closed = []
        for seq in range(job.first_seq, job.last_seq + 1):
            closed += self.search.column(seq, result.final[seq], pass_number, update_floor=False)
        closed += self.search.flush(pass_number)
        self.search.floor[:] = saved
        result.rescans.append((job.number, pass_number, [(t.first_seq, t.last_seq, t.first_bin) for t in closed]))
        for track in closed:
            self._decode(track, result)
