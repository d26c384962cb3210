# ============================================================================
# cases.py : testbench case definitions and expected records
# ============================================================================
import math
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

from . import fft, frame, power, records, receiver, search, waveform

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
HIDDEN_RATIO = 1 / math.sqrt(10)
DEDUP_OTHERS = 14
DEDUP_AMPLITUDE = 16
COPY_TRACK_END = 170
CROWD_FRAMES = 12
CROWD_LATER = 4
CROWD_COLUMNS = 250
SPAN_GROUPS = 5
SPAN_GROUP_COLUMNS = 26
SPAN_PAUSE_COLUMN = 168
WINDOW_WAVES = (6, 32, 58, 84, 110, 136, 162, 188)
WINDOW_LAST_COLUMN = 200
WINDOW_LAST_FRAMES = 6
WINDOW_COLUMNS = 258
HEADER_BINS = (5, 25, 45, 65, 85, 105)
HEADER_PHASES = (0.8412, 0.8571, 2.8351, 0.1321, 2.2048, 5.7262)
HEADER_COLUMNS = 383
LATE_COLUMNS = 1024
DECODE_AMPLITUDE = 20.0
DECODE_COLUMNS = 56
THRESHOLD = 32


@dataclass
class Case:
    name: str
    seed: int
    sigma: float
    columns: int
    iteration_limit: int
    bursts: list
    tones: list = field(default_factory=list)
    trace: bool = False
    configs: list = field(default_factory=list)
    power_column: int = 0
    cycles: dict = field(default_factory=dict)
    floor: int = 0
    description: str = ""
    bin_slack: int = 0
    masked: list = field(default_factory=list)
    copies: list = field(default_factory=list)
    detections: dict = field(default_factory=dict)
    off_columns: tuple = None
    drops: int = 0
    count_drops: bool = False
    rewritten: tuple = ()
    flip_columns: bool = False
    single_pass_check: bool = False
    threshold: int = THRESHOLD

    def beats(self):
        rng = np.random.default_rng(self.seed + 7919)
        i_values, q_values = waveform.render(self.bursts + self.masked + self.copies + self.tones, 128 * self.columns, self.sigma, rng)
        head = [records.config_beat(records.FLOOR, self.floor),
                records.config_beat(records.THRESHOLD, self.threshold),
                records.config_beat(records.ITERATION, self.iteration_limit)]
        if self.trace:
            head.append(records.config_beat(records.TRACE, 1))
        inserts = sorted(self.configs)
        beats = list(head)
        for n, (i_value, q_value) in enumerate(zip(i_values.tolist(), q_values.tolist())):
            while inserts and inserts[0][0] == n:
                _, opcode, value = inserts.pop(0)
                beats.append(records.config_beat(opcode, value))
            beats.append(records.sample_beat(i_value, q_value))
        return beats

    def model(self, **options):
        return receiver.SliceModel(truth=self.bursts, cycles=self.cycles, off_columns=self.off_columns, **options)


# ------------------------------------------------------------------ helpers
def noise_floor(sigma, seed):
    """Settled floor for noise of this sigma, found by running the floor loop."""
    rng = np.random.default_rng(seed)
    i_values, q_values = waveform.render([], 128 * 160, sigma, rng)
    levels = fft.waterfall_columns(i_values.reshape(-1, 128), q_values.reshape(-1, 128))
    return int(round(float(np.mean(levels))))


def payload(rng, length):
    return bytes(rng.integers(0, 256, length).tolist())


def pick_bin(rng, used, spacing=6):
    while True:
        k = int(rng.integers(4, 125))
        if 60 < k < 68:
            continue
        if all(min(abs(k - u), 128 - abs(k - u)) >= spacing for u in used):
            used.append(k)
            return k


def frequency(k, offset):
    signed = k - 128 if k >= 64 else k
    return (signed + offset) * waveform.BIN_HZ


def level_amplitude(level):
    """Amplitude of a tone on a bin centre whose log power lies mid-way in the given level."""
    octave, step = divmod(level, 8)
    return math.sqrt(2 ** octave * (8.5 + step) / 8) / 128


def strong(rng, start, length, k, **options):
    offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
    return waveform.Burst(start=start, payload=payload(rng, length), frequency=frequency(k, offset),
                          amplitude=float(rng.uniform(26, 36)),
                          phase=float(rng.uniform(0, 2 * math.pi)), **options)


def hidden_under(rng, host, start, length):
    """Burst 10 dB below host, inside its span, in the same bin on the other side of its centre.

    Placing it 0.35 to 0.55 bins from the host keeps it out of a re-tracking
    loop that follows the host, and keeps it in the bin whose floor the host
    leaves untouched.
    """
    place = host.frequency / waveform.BIN_HZ
    k = round(place)
    side = -1 if place > k else 1
    offset = side * float(rng.uniform(0.3, 0.4))
    return waveform.Burst(start=start, payload=payload(rng, length),
                          frequency=(k + offset) * waveform.BIN_HZ,
                          amplitude=host.amplitude * HIDDEN_RATIO,
                          phase=float(rng.uniform(0, 2 * math.pi)), hidden=True)


# ------------------------------------------------------------------ cases
def single(seed):
    rng = np.random.default_rng(seed)
    bursts = [strong(rng, 2 * 128 + int(rng.integers(0, 16)), 1, pick_bin(rng, []))]
    return Case("single", seed, 5.0, 56, 0, bursts,
                description="One 48-bit frame after two lead-in columns, single pass.")


def midcol(seed):
    rng = np.random.default_rng(seed)
    bursts = [strong(rng, 2 * 128 + 64, 1, pick_bin(rng, []))]
    return Case("midcol", seed, 5.0, 64, 1, bursts,
                description="One 48-bit frame starting 64 samples into column 2, iteration limit 1.")


def collision(seed):
    rng = np.random.default_rng(seed)
    k = pick_bin(rng, [])
    host = strong(rng, 2 * 128 + int(rng.integers(0, 16)), 16, k, drift=True)
    host.frequency = frequency(k, -0.12)
    weak = hidden_under(rng, host, int(rng.integers(60, 100)) * 128 + int(rng.integers(0, 16)), 1)
    return Case("collision", seed, 5.0, 180, 1, [host, weak],
                description="168-bit frame with warm-up drift over a 48-bit frame 10 dB below it, iteration limit 1.")


def late(seed):
    """Frames that start late in a column, so that a track may open one bin beside its burst.

    The burst covers only the last 5 to 32 samples of its first column, whose
    spectrum is too wide to put the peak in the burst's own bin. Acquisition
    must then pull in by more than a bin.
    """
    rng = np.random.default_rng(seed)
    used = []
    bursts = []
    for _ in range(4):
        k = pick_bin(rng, used, 12)
        offset = float(rng.uniform(0.15, 0.3)) * (1 if rng.integers(0, 2) else -1)
        bursts.append(waveform.Burst(start=2 * 128 + int(rng.integers(96, 124)), payload=payload(rng, 1),
                                     frequency=frequency(k, offset), amplitude=float(rng.uniform(26, 36)),
                                     phase=float(rng.uniform(0, 2 * math.pi))))
    return Case("late", seed, 5.0, 60, 0, bursts, bin_slack=1,
                description="Four 48-bit frames starting 96 to 123 samples into column 2, 0.15 to 0.3 bin off "
                            "a bin centre, single pass. A track opens one bin beside its burst, so acquisition "
                            "pulls in by more than a bin.")


def late_link(seed):
    """Late frames, one of which opens candidates one bin below and above a later detection."""
    case = late(seed)
    case.name = "late_link"
    case.description = ("Four 48-bit frames starting 96 to 123 samples into column 2, 0.15 to 0.3 bin off a "
                        "bin centre, single pass. One burst opens two candidates in column 2, one bin below "
                        "and one above a later detection, and only the one opened first leads to a decode.")
    return case


def late_miss(seed):
    """Late frames of a seed that the slice missed before the search and acquisition fixes.

    The burst that starts first (bin 82 at seed 1111) is tracked only if
    the bins beside a detection keep their floor, because otherwise the
    floor of its bin rises in the columns whose peak falls in the next bin.
    The burst in bin 53 is tracked from bin 54, 1.24 bins off, with a peak
    of 192, and acquisition needs the gate that follows the peak in full.
    """
    case = late(seed)
    case.name = "late_miss"
    case.description = ("Four 48-bit frames starting 96 to 123 samples into column 2, 0.15 to 0.3 bin off a "
                        "bin centre, single pass. The first is tracked only if the bins beside a detection keep "
                        "their floor. One track opens on the far side of its burst with a peak of 192.")
    return case


def late_edge(seed):
    """Late frames whose skirt falls on the bin across a search step boundary.

    Search takes eight bins a step, bins 8c-1 to 8c+6. Two bursts sit in a
    bin 8c+7 and leak into 8c+6, whose floor must stay put although the
    detection beside it comes in the next step. Two sit in a bin 8c+6 and
    leak into 8c+7, which must see the detection of the step before.
    """
    rng = np.random.default_rng(seed)
    used = []
    bursts = []
    for lane in (7, 7, 6, 6):
        while True:
            k = 8 * int(rng.integers(1, 15)) + lane
            if 60 < k < 68 or not 4 <= k <= 124:
                continue
            if all(min(abs(k - u), 128 - abs(k - u)) >= 12 for u in used):
                used.append(k)
                break
        side = -1 if lane == 7 else 1
        offset = side * float(rng.uniform(0.15, 0.3))
        start = 2 * 128 + (32 if rng.integers(0, 2) else 96) + int(rng.integers(-4, 5))
        bursts.append(waveform.Burst(start=start, payload=payload(rng, 1), frequency=frequency(k, offset),
                                     amplitude=float(rng.uniform(26, 36)), phase=float(rng.uniform(0, 2 * math.pi))))
    return Case("late_edge", seed, 5.0, 60, 0, bursts, bin_slack=1,
                description="Four 48-bit frames starting about 32 or 96 samples into column 2, in bins 8c+7 "
                            "leaking into 8c+6 and in bins 8c+6 leaking into 8c+7, single pass. The bin beside "
                            "each burst lies across a search step boundary and must keep its floor.")


def link_pair(seed):
    """Two frames whose tracks open from the stronger of two candidates one bin either side of a detection.

    Column 3 holds tones one bin below and one bin above bins 30 and 90, two
    steps apart, with the stronger on the side of the frame. A tone in
    column 4 at bins 30 and 90 then extends one candidate of each pair, and
    the frames start in column 5 on the stronger candidate's bin. A track
    that opens on the weaker candidate is two bins off its frame, which
    acquisition cannot pull in. The carrier in bin 79 over columns 2 to 4
    is extended just before bin 89 is linked in column 3, so that detection
    waits behind it in the linker. The search must make exactly the
    detections of the plan in columns 0 to 4, at the planned levels.
    """
    rng = np.random.default_rng(seed)
    strong_level, weak_level, middle_level, carrier_level = 189, 187, 190, 185
    carrier_bin = 79
    tones = [waveform.Tone(start=2 * 128, stop=5 * 128, frequency=frequency(carrier_bin, 0.0),
                           amplitude=level_amplitude(carrier_level), phase=float(rng.uniform(0, 2 * math.pi)))]
    bursts = []
    detections = {2: [(carrier_bin, carrier_level)], 3: [], 4: []}
    for middle, side in ((30, -1), (90, 1)):
        for k, level in ((middle + side, strong_level), (middle - side, weak_level)):
            tones.append(waveform.Tone(start=3 * 128, stop=4 * 128, frequency=frequency(k, 0.0),
                                       amplitude=level_amplitude(level), phase=float(rng.uniform(0, 2 * math.pi))))
            detections[3].append((k, level))
        tones.append(waveform.Tone(start=4 * 128, stop=5 * 128, frequency=frequency(middle, 0.0),
                                   amplitude=level_amplitude(middle_level), phase=float(rng.uniform(0, 2 * math.pi))))
        detections[4].append((middle, middle_level))
        offset = side * float(rng.uniform(0.05, 0.15))
        bursts.append(waveform.Burst(start=5 * 128 + int(rng.integers(0, 16)), payload=payload(rng, 1),
                                     frequency=frequency(middle + side, offset), amplitude=float(rng.uniform(26, 36)),
                                     phase=float(rng.uniform(0, 2 * math.pi))))
    detections[3].append((carrier_bin, carrier_level))
    detections[4].append((carrier_bin, carrier_level))
    for seq in detections:
        detections[seq].sort()
    return Case("link_pair", seed, 5.0, 60, 0, bursts, tones=tones, detections=detections,
                description="Two 48-bit frames from column 5 in bins 29 and 91, single pass. Column 3 opens "
                            "candidates one bin below and above bins 30 and 90 at levels 189 and 187, the "
                            "stronger on the side of its frame, and tones at bins 30 and 90 in column 4 must "
                            "extend the stronger ones. A carrier in bin 79 covers columns 2 to 4.")


def masked(seed):
    """A frame sent while the threshold is 255, then two frames that are cancelled.

    The first frame is never detected, and no rescan may reach it, because
    each rescan covers only the columns of its own job. The third frame's job
    keeps records coming while the search rescans the second one's columns.
    """
    rng = np.random.default_rng(seed)
    used = []
    unseen = strong(rng, 2 * 128 + int(rng.integers(0, 16)), 1, pick_bin(rng, used))
    bursts = [strong(rng, 60 * 128 + int(rng.integers(0, 16)), 1, pick_bin(rng, used)),
              strong(rng, 100 * 128 + int(rng.integers(0, 16)), 4, pick_bin(rng, used))]
    inserts = [(0, records.THRESHOLD, 255), (56 * 128, records.THRESHOLD, THRESHOLD)]
    return Case("masked", seed, 5.0, 190, 1, bursts, configs=inserts, masked=[unseen],
                description="48-bit frame in columns 2 to 51 at threshold 255, never to be decoded, then a "
                            "48-bit frame from column 60 and an 80-bit frame from column 100 at threshold 32, "
                            "iteration limit 1.")


def open_order(seed, tone_columns=None):
    """A frame that must take the last free candidate entry ahead of a weaker new detection.

    Steady tones on the odd bins 1 to 61 hold 31 entries from column 2 to
    column 37, too short a track to be passed on. In column 5 a 48-bit frame
    at amplitude 30 in bins 96 to 120 and a weaker tone in bins 66 to 80
    both find no candidate. Linked in order of falling level, the frame
    opens the last entry, and the tone is dropped in each of its columns.
    The threshold of 64 keeps the sidelobes of the frame's phase flips
    below detection, so that no other detection is dropped.
    """
    rng = np.random.default_rng(seed)
    held_level, weak_level = 175, 165
    tones = [waveform.Tone(start=2 * 128, stop=38 * 128, frequency=frequency(k, 0.0),
                           amplitude=level_amplitude(held_level), phase=float(rng.uniform(0, 2 * math.pi)))
             for k in range(1, 62, 2)]
    if tone_columns is None:
        tone_columns = int(rng.integers(3, 5))
    weak_bin = int(rng.integers(66, 81))
    tones.append(waveform.Tone(start=5 * 128, stop=(5 + tone_columns) * 128, frequency=frequency(weak_bin, 0.0),
                               amplitude=level_amplitude(weak_level), phase=float(rng.uniform(0, 2 * math.pi))))
    burst_bin = int(rng.integers(96, 121))
    offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
    bursts = [waveform.Burst(start=5 * 128 + int(rng.integers(0, 16)), payload=payload(rng, 1),
                             frequency=frequency(burst_bin, offset), amplitude=30.0,
                             phase=float(rng.uniform(0, 2 * math.pi)))]
    times = "once" if tone_columns == 1 else f"{tone_columns} times"
    return Case("open_order", seed, 5.0, 60, 0, bursts, tones=tones, drops=tone_columns,
                configs=[(0, records.THRESHOLD, 64)],
                description=f"31 steady tones on bins 1 to 61 in columns 2 to 37, then a 48-bit frame from "
                            f"column 5 in bin {burst_bin} at amplitude 30 and a tone at level {weak_level} in bin "
                            f"{weak_bin} for {tone_columns} columns, threshold 64, single pass. The frame takes "
                            f"the last candidate entry and the tone is dropped {times}.")


def open_pair(seed):
    """The open_order case with a weak tone of one column, so exactly one detection is dropped."""
    case = open_order(seed, tone_columns=1)
    case.name = "open_pair"
    return case


def link_run(seed):
    """A rising run of six detections two bins apart that must be linked from its strongest.

    Steady tones on the odd bins 1 to 53 hold 27 candidate entries from
    column 2 to column 37. Tones on the five odd bins inside the run hold
    the other five entries in columns 2 to 4, the fourth of them from column
    3 only, so that it is the youngest. In column 5 tones on the six even
    bins around them rise by 6 levels a bin. Linked strongest first, every
    detection of the run extends the candidate below it and the weakest is
    dropped. Linked with the fifth ahead of the sixth, the fifth takes the
    older candidate above it and the strongest is dropped too.
    """
    rng = np.random.default_rng(seed)
    held_level, first_level, rise = 175, 150, 6
    tones = [waveform.Tone(start=2 * 128, stop=38 * 128, frequency=frequency(k, 0.0),
                           amplitude=level_amplitude(held_level), phase=float(rng.uniform(0, 2 * math.pi)))
             for k in range(1, 54, 2)]
    base = 2 * int(rng.integers(30, 59))
    for index in range(5):
        tones.append(waveform.Tone(start=(3 if index == 3 else 2) * 128, stop=5 * 128,
                                   frequency=frequency(base + 1 + 2 * index, 0.0),
                                   amplitude=level_amplitude(held_level), phase=float(rng.uniform(0, 2 * math.pi))))
    for index in range(6):
        tones.append(waveform.Tone(start=5 * 128, stop=6 * 128, frequency=frequency(base + 2 * index, 0.0),
                                   amplitude=level_amplitude(first_level + rise * index),
                                   phase=float(rng.uniform(0, 2 * math.pi))))
    return Case("link_run", seed, 5.0, 60, 0, [], tones=tones, drops=1,
                description=f"27 steady tones on bins 1 to 53 in columns 2 to 37, tones on the odd bins "
                            f"{base + 1} to {base + 9} in columns 2 to 4 (bin {base + 7} from column 3), and in "
                            f"column 5 a run of six tones on the even bins {base} to {base + 10}, rising from "
                            f"level {first_level} by {rise} a bin, single pass. The weakest of the run is the "
                            f"one detection dropped.")


def collision_residue(seed):
    """Collision seed whose host residue links into the weak burst's track in the rescan."""
    case = collision(seed)
    case.name = "collision_residue"
    case.description = ("168-bit frame with warm-up drift over a 48-bit frame 10 dB below it, iteration limit 1. "
                        "The rescan track starts on the host's residue about 70 columns ahead of the weak frame.")
    return case


def overlap(seed):
    rng = np.random.default_rng(seed)
    used = []
    first = strong(rng, 2 * 128 + int(rng.integers(0, 16)), 16, pick_bin(rng, used, 20))
    second = strong(rng, 60 * 128 + int(rng.integers(0, 16)), 16, pick_bin(rng, used, 20))
    weak = hidden_under(rng, first, int(rng.integers(70, 90)) * 128 + int(rng.integers(0, 16)), 4)
    return Case("overlap", seed, 5.0, 340, 1, [first, second, weak],
                description="Two overlapping 168-bit frames and an 80-bit frame 10 dB under the first, "
                            "340 columns so that the ring wraps, iteration limit 1.")


def pair(seed):
    rng = np.random.default_rng(seed)
    used = []
    first = strong(rng, 2 * 128 + int(rng.integers(0, 16)), 1, pick_bin(rng, used, 20))
    second = strong(rng, 8 * 128 + int(rng.integers(0, 16)), 1, pick_bin(rng, used, 20))
    return Case("pair", seed, 5.0, 280, 1, [first, second], trace=True,
                description="Two 48-bit frames in different bins from columns 2 and 8, noise to column 279, "
                            "iteration limit 1, trace on. The second job waits in the queue while the first runs.")


def workload(seed):
    rng = np.random.default_rng(seed)
    used = []
    bursts = [strong(rng, 2 * 128 + int(rng.integers(0, 16)), 8, pick_bin(rng, used)),
              strong(rng, 30 * 128 + int(rng.integers(0, 16)), 4, pick_bin(rng, used)),
              strong(rng, 50 * 128 + int(rng.integers(0, 16)), 16, pick_bin(rng, used)),
              strong(rng, 120 * 128 + int(rng.integers(0, 16)), 1, pick_bin(rng, used)),
              strong(rng, 150 * 128 + int(rng.integers(0, 16)), 6, pick_bin(rng, used))]
    bursts.append(hidden_under(rng, bursts[2], int(rng.integers(95, 110)) * 128 + int(rng.integers(0, 16)), 2))
    return Case("workload", seed, 5.0, 256, 2, bursts, trace=True,
                description="Five overlapping frames and one 10 dB under the longest, iteration limit 2, trace on.")


def dedup(seed):
    """A frame and its copy two columns and two bins later, with 14 frames decoded between them.

    The copy has the same payload and CRC, so the duplicate filter must
    discard it. Every burst starts 2 to 6 samples into its column, because
    phase flips further inside a column spread over many bins, and with 16
    bursts the detections beside them would fill the candidate table. The
    frame's last column then holds too little of it to be detected, so its
    track closes a column before the others and is decoded first (check
    rejects a seed where the copy's skirt extends it). The other frames
    start in column 3, in bins of a grid 8 apart. A carrier continues the
    copy to column COPY_TRACK_END, so that its track closes after the slice
    has taken most of the others, whatever order the candidate table gives
    the tracks that wait.
    """
    rng = np.random.default_rng(seed)
    grid = [k for k in range(4, 125, 8) if not 60 < k < 68]
    k = int(rng.choice([g for g in grid if not 60 < g + 2 < 68]))
    first = strong(rng, 2 * 128 + int(rng.integers(4, 7)), 1, k)
    copy = waveform.Burst(start=4 * 128 + int(rng.integers(2, 6)), payload=first.payload,
                          frequency=frequency(k + 2, float(rng.uniform(-0.15, 0.15))),
                          amplitude=0.0, phase=float(rng.uniform(0, 2 * math.pi)))
    free = [g for g in grid if g != k]
    others = [strong(rng, 3 * 128 + int(rng.integers(2, 6)), 1, int(g))
              for g in rng.choice(free, DEDUP_OTHERS, replace=False)]
    # Weaker than strong() bursts, so that no skirt crosses the threshold
    # and fills the candidate table. Payloads differ, so that only the copy
    # repeats a CRC.
    for burst, value in zip([first] + others, rng.choice(256, 1 + DEDUP_OTHERS, replace=False)):
        burst.payload = bytes([int(value)])
    copy.payload = first.payload
    for burst in [first, copy] + others:
        burst.amplitude = float(rng.uniform(DEDUP_AMPLITUDE - 2, DEDUP_AMPLITUDE + 2))
    sign = math.pi * frame.symbol_states(copy.bits)[-1]
    tail = waveform.Tone(start=copy.end, stop=COPY_TRACK_END * 128, frequency=copy.frequency,
                         amplitude=copy.amplitude, phase=copy.carrier_phase(copy.samples / waveform.SAMPLE_RATE) + sign)
    return Case("dedup", seed, 5.0, COPY_TRACK_END + 6, 0, [first] + others, copies=[copy], tones=[tail],
                description=f"48-bit frame in bin {k} from column 2, the same frame in bin {k + 2} from column 4 "
                            f"and {len(others)} other 48-bit frames from column 3, single pass. A carrier "
                            f"continues the copy to column {COPY_TRACK_END}, so its track closes last, and the "
                            "copy must be discarded as a duplicate.")


def same_crc(payload):
    """The two-byte payload whose frame has the CRC of the given one-byte payload's frame."""
    target = frame.crc16(bytes([1]) + payload)
    return next(bytes([a, b]) for a in range(256) for b in range(256)
                if frame.crc16(bytes([2, a, b])) == target)


def dedup_late(seed):
    """A frame, and 1024 columns later a frame with the same CRC at the same bin and column offset.

    The second frame carries another payload with the same CRC, which the
    duplicate filter does not tell apart. It comes long after the 256
    columns of the datasheet's rule, so it must be sent, also by a filter
    that keeps only the low ten bits of a start column.
    """
    rng = np.random.default_rng(seed)
    k = pick_bin(rng, [])
    offset = int(rng.integers(4, 12))
    first = strong(rng, 2 * 128 + offset, 1, k)
    later = strong(rng, (2 + LATE_COLUMNS) * 128 + offset, 2, k)
    later.payload = same_crc(first.payload)
    return Case("dedup_late", seed, 5.0, LATE_COLUMNS + 64, 0, [first, later],
                description=f"48-bit frame in bin {k} from column 2, and a 56-bit frame with the same CRC in the "
                            f"same bin {LATE_COLUMNS} columns later, single pass. Both must be sent.")


def config(seed):
    rng = np.random.default_rng(seed)
    bursts = [strong(rng, 2 * 128 + int(rng.integers(0, 16)), 4, pick_bin(rng, []))]
    inserts = [(30 * 128 + 17, records.THRESHOLD, THRESHOLD - 4),
               (40 * 128 + 5, records.STATUS_READ, 0),
               (40 * 128 + 6, records.COLUMN_READ, 1),
               (60 * 128 + 99, records.COLUMN_READ, 4)]
    return Case("config", seed, 5.0, 80, 0, bursts, configs=inserts,
                description="80-bit frame with a threshold change, a status read and two column reads "
                            "inside it, single pass.")


def noise(seed):
    return Case("noise", seed, 5.0, 64, 1, [],
                description="Noise only, no frame may be decoded.")


def carrier(seed):
    rng = np.random.default_rng(seed)
    tone = waveform.Tone(start=2 * 128, frequency=frequency(pick_bin(rng, []), 0.0),
                         amplitude=float(rng.uniform(26, 36)), phase=float(rng.uniform(0, 2 * math.pi)))
    return Case("carrier", seed, 5.0, 436, 1, [], tones=[tone],
                description="Steady carrier on a bin centre from column 2 to the end of column 435, "
                            "no frame, iteration limit 1.")


def power_cycle(seed):
    rng = np.random.default_rng(seed)
    bursts = [strong(rng, 2 * 128, 1, pick_bin(rng, []))]
    case = Case("power", seed, 5.0, 136, 1, bursts, trace=True, power_column=4,
                description="48-bit frame in columns 2 to 50 of 53, noise to column 135, iteration limit 1, "
                            "trace on, power cycle during its cancellation.")
    case.cycles = {0: power.PowerCycle(columns_before=3, highest_open_seq=case.columns - 1)}
    return case


def longoff(seed):
    rng = np.random.default_rng(seed)
    bursts = [strong(rng, 2 * 128, 1, pick_bin(rng, []))]
    case = Case("longoff", seed, 5.0, 540, 1, bursts, trace=True, power_column=4,
                description="48-bit frame, then noise to column 539, VDD_SW off for more than 256 of them, "
                            "iteration limit 1. The cancel job must end dropped.")
    case.cycles = {0: power.PowerCycle(columns_before=2, highest_open_seq=case.columns - 1)}
    return case


def rescan_jobs(rng, lap):
    """A 168-bit frame from column 3 and a 48-bit frame from column 264, which laps its cancel job.

    The later frame's samples replace ring columns 8 to 57 of the long job. A
    48-bit frame from column 200 is added when the ring laps with VDD_SW on,
    so that its job runs between the two others.
    """
    used = []
    bursts = [strong(rng, 3 * 128 + int(rng.integers(20, 100)), 16, pick_bin(rng, used))]
    if lap:
        bursts.append(strong(rng, 200 * 128 + int(rng.integers(20, 100)), 1, pick_bin(rng, used)))
    bursts.append(strong(rng, 264 * 128 + int(rng.integers(20, 100)), 1, pick_bin(rng, used)))
    return bursts


def rescan_power(seed):
    rng = np.random.default_rng(seed)
    case = Case("rescan_power", seed, 5.0, 335, 1, rescan_jobs(rng, False), trace=True,
                off_columns=(259, 335),
                description="168-bit frame from column 3 and 48-bit frame from column 264, iteration limit 1, "
                            "trace on. VDD_SW goes off after 100 columns of the long job, while columns 259 "
                            "to 334 arrive, so the job must end dropped and the later frame be sent once.")
    case.cycles = {0: power.PowerCycle(columns_before=101, highest_open_seq=case.columns - 1)}
    return case


def rescan_lap(seed):
    rng = np.random.default_rng(seed)
    return Case("rescan_lap", seed, 5.0, 335, 1, rescan_jobs(rng, True), trace=True,
                description="168-bit frame from column 3 and 48-bit frames from columns 200 and 264, "
                            "iteration limit 1, trace on, VDD_SW on throughout. No rescan may read the "
                            "columns that the frame from column 264 replaces.")


def start_inside(seed):
    """A frame that starts inside a column, so that its cancel job starts there too."""
    rng = np.random.default_rng(seed)
    k = pick_bin(rng, [])
    offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
    bursts = [waveform.Burst(start=3 * 128 + 85, payload=payload(rng, 1), frequency=frequency(k, offset),
                             amplitude=float(rng.uniform(30, 45)), phase=float(rng.uniform(0, 2 * math.pi)))]
    return Case("start_inside", seed, 3.0, 60, 1, bursts,
                description="One 48-bit frame starting 85 samples into column 3, noise of sigma 3, "
                            "iteration limit 1. Its cancel job must start at sample 85 of column 3.")


def start_boundary(seed):
    """Two frames that start on a column boundary, ten bins apart."""
    rng = np.random.default_rng(seed)
    while True:
        k = pick_bin(rng, [])
        if 4 <= k + 10 <= 124 and not 60 < k + 10 < 68:
            break
    bursts = []
    for bin_number in (k, k + 10):
        offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
        bursts.append(waveform.Burst(start=3 * 128, payload=payload(rng, 1), frequency=frequency(bin_number, offset),
                                     amplitude=10.0, phase=float(rng.uniform(0, 2 * math.pi))))
    return Case("start_boundary", seed, 1.0, 60, 1, bursts,
                description="Two 48-bit frames starting on the boundary of column 3, ten bins apart, amplitude 10, "
                            "noise of sigma 1, iteration limit 1. Both cancel jobs must start at sample 0 of "
                            "column 3.")


def start_crowd(seed, name="start_crowd", inside=False, count=CROWD_FRAMES, columns=CROWD_COLUMNS):
    """Frames that start together at one sample, then four later frames outside their jobs' columns.

    The crowd starts in column 3, on its boundary or at one sample inside it,
    in bins of a grid six apart. Its jobs run one after another, so the
    rescan of each job's columns finds the bursts whose jobs have not yet
    run, and a job that starts a sample off adds a pulse at every phase
    flip. The later frames start in columns 70 to 190, where no job of the
    crowd reaches, while these rescans go on.
    A case of up to 250 columns stays within the ring, so ingest is never
    held. A longer one runs ingest into the overwrite guard while the crowd
    is decoded.
    """
    rng = np.random.default_rng(seed)
    sigma = float(rng.uniform(1, 3))
    sample = int(rng.integers(20, 101))
    start = 3 * 128 + (sample if inside else 0)
    first = int(rng.integers(4, 10))
    grid = [k for k in range(first, 125, 6) if not 60 < k < 68]
    values = rng.choice(256, count + CROWD_LATER, replace=False)
    starts = [start] * count + [(70 + 40 * n) * 128 + int(rng.integers(0, 101)) for n in range(CROWD_LATER)]
    bins = [int(k) for k in rng.choice(grid, count, replace=False)]
    bins += [int(k) for k in rng.choice(grid, CROWD_LATER, replace=False)]
    bursts = []
    for burst_start, k, value in zip(starts, bins, values):
        offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
        bursts.append(waveform.Burst(start=burst_start, payload=bytes([int(value)]), frequency=frequency(k, offset),
                                     amplitude=float(rng.uniform(10, 45)), phase=float(rng.uniform(0, 2 * math.pi))))
    where = f"sample {sample} of column 3" if inside else "the boundary of column 3"
    return Case(name, seed, sigma, columns, 1, bursts,
                description=f"{count} 48-bit frames starting at {where}, in bins at least six apart, amplitude "
                            f"10 to 45, noise of sigma {sigma:.2f}, then four 48-bit frames from columns 70, 110, "
                            f"150 and 190, iteration limit 1. Every frame that single pass decodes must be "
                            f"decoded at pass 0 with cancellation on.")


def start_pair(seed):
    """start_boundary at another noise draw, with the single-pass drop count checked."""
    case = start_boundary(seed)
    case.name = "start_pair"
    case.count_drops = True
    case.description = ("Two 48-bit frames starting on the boundary of column 3, ten bins apart, amplitude 10, "
                        "noise of sigma 1, iteration limit 1. Both cancel jobs must start at sample 0 of column 3, "
                        "and the rescans may drop no more detections than single pass.")
    return case


def start_six(seed):
    """Six frames on the boundary of column 3, 20 bins apart."""
    rng = np.random.default_rng(seed)
    first = int(rng.integers(4, 9))
    bursts = []
    for k in range(first, first + 120, 20):
        offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
        bursts.append(waveform.Burst(start=3 * 128, payload=b"", frequency=frequency(k, offset),
                                     amplitude=14.0, phase=float(rng.uniform(0, 2 * math.pi))))
    for burst, value in zip(bursts, rng.choice(256, len(bursts), replace=False)):
        burst.payload = bytes([int(value)])
    return Case("start_six", seed, 1.0, 60, 1, bursts, count_drops=True,
                description=f"Six 48-bit frames starting on the boundary of column 3 in bins {first} to "
                            f"{first + 100}, 20 apart, amplitude 14, noise of sigma 1, iteration limit 1. Every "
                            f"frame must start in column 3 and every cancel job must complete.")


@dataclass
class Chatter:
    """DBPSK carrier of random symbols without a sync word, from sample start to sample stop."""
    start: int
    stop: int
    frequency: float
    amplitude: float
    states: np.ndarray
    phase: float = 0.0

    def render(self, first, count):
        index = np.arange(first, first + count)
        out = np.zeros(count, dtype=complex)
        inside = (index >= self.start) & (index < self.stop)
        offset = index[inside] - self.start
        signs = 1 - 2 * self.states[offset // frame.SAMPLES_PER_SYMBOL]
        times = offset / waveform.SAMPLE_RATE
        out[inside] = self.amplitude * signs * np.exp(1j * (self.phase + 2 * math.pi * self.frequency * times))
        return out


def chatter_states(rng, symbols):
    """Random symbol states whose differential bits never hold the sync word."""
    sync = frame.to_bits(frame.SYNC_WORD, 16)
    while True:
        states = rng.integers(0, 2, symbols)
        bits = [int(b) for b in np.bitwise_xor(states[1:], states[:-1])]
        if not any(bits[n:n + 16] == sync for n in range(len(bits) - 15)):
            return states


def start_beside(seed):
    """A frame inside column 6 with random DBPSK symbols ten bins below it, started 362 samples before."""
    rng = np.random.default_rng(seed)
    start = 6 * 128 + 91
    burst = waveform.Burst(start=start, payload=payload(rng, 1), frequency=17.9 * waveform.BIN_HZ,
                           amplitude=31.0, phase=float(rng.uniform(0, 2 * math.pi)))
    lead = start - 362
    stop = burst.end + 6 * 128
    symbols = (stop - lead + frame.SAMPLES_PER_SYMBOL - 1) // frame.SAMPLES_PER_SYMBOL
    beside = Chatter(start=lead, stop=stop, frequency=7.9 * waveform.BIN_HZ, amplitude=27.0,
                     states=chatter_states(rng, symbols), phase=float(rng.uniform(0, 2 * math.pi)))
    return Case("start_beside", seed, 3.0, 66, 1, [burst], tones=[beside], count_drops=True, flip_columns=True,
                description="One 48-bit frame at bin 17.9 from sample 91 of column 6, amplitude 31, noise of sigma "
                            "3, and ten bins below it random DBPSK symbols at amplitude 27 without a sync word, "
                            "from 362 samples earlier to six columns after the frame, iteration limit 1. The "
                            "cancel job must start at sample 91 of column 6.")


def start_strong(seed, name="start_strong", before=False):
    """A frame from the first samples of column 6 with strong random DBPSK symbols three bins beside it.

    The symbols of the neighbour turn three whole cycles in a symbol of the
    frame, so they enter every window around the frame's symbol flips with
    the same phase. They start one to three columns after the frame and
    last past its end, or, with before, start one to three columns before
    it while the frame starts 20 to 100 samples into its column.
    """
    rng = np.random.default_rng(seed)
    while True:
        k = int(rng.integers(8, 121))
        side = 3 if rng.integers(0, 2) else -3
        if not 58 < k < 70 and not 58 < k + side < 70:
            break
    sample = int(rng.integers(20, 101)) if before else int(rng.integers(0, 3))
    amplitude = float(rng.uniform(20, 30))
    offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
    burst = waveform.Burst(start=6 * 128 + sample, payload=payload(rng, 1), frequency=frequency(k, offset),
                           amplitude=amplitude, phase=float(rng.uniform(0, 2 * math.pi)))
    columns = int(rng.integers(1, 4))
    lead = burst.start - 128 * columns - sample if before else 6 * 128 + 128 * columns
    stop = burst.end + int(rng.integers(1, 4)) * 128
    symbols = (stop - lead + frame.SAMPLES_PER_SYMBOL - 1) // frame.SAMPLES_PER_SYMBOL
    beside = Chatter(start=lead, stop=stop, frequency=frequency(k + side, offset), amplitude=2.5 * amplitude,
                     states=chatter_states(rng, symbols), phase=float(rng.uniform(0, 2 * math.pi)))
    where = "after" if not before else "before"
    return Case(name, seed, 2.0, 66, 1, [burst], tones=[beside], count_drops=True,
                description=f"One 48-bit frame in bin {k} from sample {sample} of column 6, amplitude "
                            f"{amplitude:.1f}, noise of sigma 2, and {abs(side)} bins {'above' if side > 0 else 'below'} "
                            f"it random DBPSK symbols at 2.5 times its amplitude without a sync word, from "
                            f"{columns} column{'s' if columns > 1 else ''} {where} the frame's first column to "
                            f"past its end, iteration limit 1. The frame must start in column 6 and the cancel "
                            f"job at sample {sample} of column 6.")


def start_spread(seed):
    """Six frames from sample 0 of column 3 in bins 5 to 105, 20 apart."""
    rng = np.random.default_rng(seed)
    bursts = []
    for k in range(5, 125, 20):
        offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
        bursts.append(waveform.Burst(start=3 * 128, payload=b"", frequency=frequency(k, offset),
                                     amplitude=14.0, phase=float(rng.uniform(0, 2 * math.pi))))
    for burst, value in zip(bursts, rng.choice(256, len(bursts), replace=False)):
        burst.payload = bytes([int(value)])
    return Case("start_spread", seed, 1.0, 60, 1, bursts, count_drops=True,
                description="Six 48-bit frames starting on the boundary of column 3 in bins 5 to 105, 20 apart, "
                            "amplitude 14, noise of sigma 1, one sample a cycle, iteration limit 1. Every frame "
                            "must start in column 3 and every cancel job must start at sample 0 of column 3 "
                            "and complete.")


def start_header(seed, name="start_header", random_phases=False):
    """start_spread on the bin centres at fixed carrier phases, over 383 columns.

    The seed draws the noise alone, or with random_phases the carrier phases
    as well. The stimulus runs 127 columns past the
    ring, so ingest reaches the overwrite guard while the jobs run, and a job
    that starts a column early finds that column replaced.

    At threshold 24 the rescans drop detections of the noise even after an
    ideal cancel, so a draw is judged at single pass, where every frame must
    be decoded at pass 0 and no detection dropped.
    """
    chosen = HEADER_PHASES
    if random_phases:
        rng = np.random.default_rng(seed)
        chosen = [float(phase) for phase in rng.uniform(0, 2 * math.pi, len(HEADER_BINS))]
    bursts = [waveform.Burst(start=3 * 128, payload=bytes([n + 1]), frequency=frequency(k, 0.0),
                             amplitude=14.0, phase=phase)
              for n, (k, phase) in enumerate(zip(HEADER_BINS, chosen))]
    phases = ", ".join(f"{phase:.4f}" for phase in chosen)
    return Case(name, seed, 1.0, HEADER_COLUMNS, 1, bursts, threshold=24, single_pass_check=True,
                description=f"Six 48-bit frames (payload bytes 1 to 6) starting on the boundary of column 3 on the "
                            f"centres of bins 5 to 105, 20 apart, at carrier phases {phases} rad, amplitude 14, "
                            f"noise of sigma 1, one sample a cycle over {HEADER_COLUMNS} columns, threshold 24, "
                            f"iteration limit 1. Every frame must start in column 3 and every cancel job must start "
                            f"at sample 0 of column 3 and complete.")


def handover(seed):
    """Twelve frames on the boundary of column 3, ten bins apart, then four later frames in other bins."""
    rng = np.random.default_rng(seed)
    grid = list(range(8, 128, 10))[:CROWD_FRAMES]
    later_bins = [int(k) + 5 for k in rng.choice([k for k in grid if not 60 < k + 5 < 68 and k + 5 <= 124],
                                                CROWD_LATER, replace=False)]
    starts = [3 * 128] * CROWD_FRAMES + [(70 + 40 * n) * 128 + int(rng.integers(2, 101)) for n in range(CROWD_LATER)]
    values = rng.choice(256, CROWD_FRAMES + CROWD_LATER, replace=False)
    bursts = []
    for burst_start, k, value in zip(starts, grid + later_bins, values):
        offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
        bursts.append(waveform.Burst(start=burst_start, payload=bytes([int(value)]), frequency=frequency(k, offset),
                                     amplitude=10.0, phase=float(rng.uniform(0, 2 * math.pi))))
    return Case("handover", seed, 1.0, CROWD_COLUMNS, 1, bursts,
                description=f"{CROWD_FRAMES} 48-bit frames starting on the boundary of column 3 in bins 8 to 118, "
                            f"ten apart, amplitude 10, noise of sigma 1, then 48-bit frames in bins "
                            f"{', '.join(map(str, later_bins))} from columns 70, 110, 150 and 190, iteration limit 1. "
                            f"Every frame must be sent once, at pass 0, and every frame's cancel job must "
                            f"complete, none dropped at a full job queue.")


def dedup_span(seed):
    """A 168-bit frame over five groups of 48-bit frames, whose rescan finds them all again.

    The case is single pass. The testbench raises the iteration limit to 1
    after column SPAN_PAUSE_COLUMN - 1, once the short frames are sent, so
    only the long frame gets a cancel job, and its rescan decodes every short
    frame a second time, more than 32 frames after the first of them.
    Every burst starts on a column boundary, so that its phase flips add no
    sidelobes that fill the candidate table at this low noise.
    """
    rng = np.random.default_rng(seed)
    long_bin = int(rng.integers(60, 68)) - 20
    long_frame = strong(rng, 3 * 128, 16, long_bin)
    long_frame.amplitude = 30.0
    grids = [[k for k in range(first, 125, 12) if not 60 < k < 68 and bin_distance(k, long_bin) > 3]
             for first in (4, 8, 12)]
    bursts = [long_frame]
    for group in range(SPAN_GROUPS):
        column = 6 + SPAN_GROUP_COLUMNS * group
        for k in grids[group % 3]:
            offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
            bursts.append(waveform.Burst(start=column * 128, payload=b"",
                                         frequency=frequency(k, offset), amplitude=12.0,
                                         phase=float(rng.uniform(0, 2 * math.pi))))
    values = rng.choice(256, len(bursts) - 1, replace=False)
    for burst, value in zip(bursts[1:], values):
        burst.payload = bytes([int(value)])
    short = len(bursts) - 1
    return Case("dedup_span", seed, 1.0, 176, 0, bursts,
                rewritten=tuple(range(long_frame.first_column - 1, long_frame.last_column + 2)),
                description=f"168-bit frame at amplitude 30 from column 3 in bin {long_bin}, and {short} 48-bit "
                            f"frames at amplitude 12 in {SPAN_GROUPS} groups from columns 6 to "
                            f"{6 + SPAN_GROUP_COLUMNS * (SPAN_GROUPS - 1)}, {SPAN_GROUP_COLUMNS} columns apart, "
                            f"noise of sigma 1, single pass. The testbench sets the iteration limit to 1 before "
                            f"column {SPAN_PAUSE_COLUMN}, so only the long frame is cancelled, and every short "
                            f"frame that its rescan decodes again must be discarded as a duplicate.")



def dedup_window(seed):
    """dedup_span over 258 columns, with more short frames in 256 columns than the filter holds.

    The waves take three grids of bins 15 apart in turn, five bins from one
    another, so that the waves on the air together (at most three, from
    column WINDOW_LAST_COLUMN) are five bins apart.
    """
    rng = np.random.default_rng(seed)
    long_bin = int(rng.integers(60, 68)) - 20
    long_frame = strong(rng, 3 * 128, 16, long_bin)
    long_frame.amplitude = 30.0
    grids = [[k for k in range(first, 125, 15) if not 60 < k < 68 and bin_distance(k, long_bin) > 4]
             for first in (4, 9, 14)]
    waves = [(column, grids[n % 3]) for n, column in enumerate(WINDOW_WAVES)]
    last = grids[len(WINDOW_WAVES) % 3]
    waves.append((WINDOW_LAST_COLUMN, sorted(int(k) for k in rng.choice(last, WINDOW_LAST_FRAMES, replace=False))))
    bursts = [long_frame]
    for column, grid in waves:
        for k in grid:
            offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
            bursts.append(waveform.Burst(start=column * 128, payload=b"",
                                         frequency=frequency(k, offset), amplitude=12.0,
                                         phase=float(rng.uniform(0, 2 * math.pi))))
    values = rng.choice(256, len(bursts) - 1, replace=False)
    for burst, value in zip(bursts[1:], values):
        burst.payload = bytes([int(value)])
    short = len(bursts) - 1
    return Case("dedup_window", seed, 1.0, WINDOW_COLUMNS, 0, bursts,
                rewritten=tuple(range(long_frame.first_column - 1, long_frame.last_column + 2)),
                description=f"168-bit frame at amplitude 30 from column 3 in bin {long_bin}, and {short} 48-bit "
                            f"frames at amplitude 12 in waves from columns "
                            f"{', '.join(str(column) for column, _ in waves)} "
                            f"({', '.join(str(len(grid)) for _, grid in waves)} frames), at least five bins apart "
                            f"within overlapping waves and five from the long frame, noise of sigma 1, single pass. "
                            f"The testbench sets the iteration limit to 1 before column {SPAN_PAUSE_COLUMN} and holds "
                            f"pwr_req high, with VDD_SW on, from the long frame's record until the stimulus ends at "
                            f"column {WINDOW_COLUMNS - 1}. The rescan of the long frame's job then decodes short "
                            f"frames sent up to about 200 columns and more than 64 frames earlier, and every such "
                            f"copy must be discarded as a duplicate.")


def decode(seed):
    """One 48-bit frame from sample 0 of column 2, whose decode time the testbench measures."""
    rng = np.random.default_rng(seed)
    k = pick_bin(rng, [])
    offset = float(rng.uniform(0.05, 0.15)) * (1 if rng.integers(0, 2) else -1)
    bursts = [waveform.Burst(start=2 * 128, payload=payload(rng, 1), frequency=frequency(k, offset),
                             amplitude=DECODE_AMPLITUDE, phase=float(rng.uniform(0, 2 * math.pi)))]
    return Case("decode", seed, 1.0, DECODE_COLUMNS, 0, bursts,
                description=f"One 48-bit frame in bin {k} from sample 0 of column 2, amplitude "
                            f"{DECODE_AMPLITUDE:.0f}, noise of sigma 1, iteration limit 0, over "
                            f"{DECODE_COLUMNS} columns. The testbench feeds one sample every five cycles "
                            f"and reports the frame's decode time.")

BUILDERS = {"single": single, "workload": workload, "collision": collision, "overlap": overlap,
            "power": power_cycle, "longoff": longoff, "midcol": midcol, "config": config, "noise": noise, "carrier": carrier,
            "collision_residue": collision_residue, "late": late, "late_link": late_link,
            "masked": masked, "late_miss": late_miss, "link_pair": link_pair, "late_edge": late_edge,
            "rescan_power": rescan_power, "rescan_lap": rescan_lap, "dedup": dedup, "dedup_late": dedup_late,
            "open_order": open_order, "open_pair": open_pair, "link_run": link_run, "pair": pair,
            "start_inside": start_inside, "start_boundary": start_boundary, "start_pair": start_pair,
            "start_six": start_six, "start_beside": start_beside, "start_strong": start_strong,
            "start_spread": start_spread, "start_header": start_header, "handover": handover,
            "dedup_span": dedup_span, "dedup_window": dedup_window, "decode": decode}
BASE_SEEDS = {"single": 101, "workload": 202, "collision": 303, "overlap": 404, "power": 505,
              "longoff": 606, "midcol": 707, "config": 808, "noise": 909, "carrier": 1010, "collision_residue": 307,
              "late": 1176, "late_link": 1122, "masked": 1313,
              "late_miss": 1111, "link_pair": 1515, "late_edge": 1932,
              "rescan_power": 2020, "rescan_lap": 2121, "dedup": 2329, "dedup_late": 2424,
              "open_order": 1616, "open_pair": 1717, "link_run": 1818, "pair": 1717,
              "start_inside": 2085, "start_boundary": 2103, "start_crowd": 3000, "start_crowd_inside": 3000,
              "start_four": 3000, "start_four_inside": 3000, "start_crowd_long": 3000,
              "start_pair": 2201, "start_six": 2300, "start_beside": 2409,
              "start_strong": 4101, "start_strong_before": 4200, "start_spread": 4336, "start_header": 4500, "start_header_phases": 4600,
              "handover": 2500, "dedup_span": 2600, "dedup_window": 2700, "decode": 4700}

# Written only for a given seed. The crowd fills the candidate table, so the
# model's check rejects every seed, and a case is judged by its bench runs at
# iteration limits 0 and 1 (model/sweep_crowd.py).
ON_REQUEST = {"start_crowd": start_crowd,
              "start_header_phases": lambda seed: start_header(seed, "start_header_phases", random_phases=True),
              "start_strong_before": lambda seed: start_strong(seed, "start_strong_before", before=True),
              "start_crowd_inside": lambda seed: start_crowd(seed, "start_crowd_inside", inside=True),
              "start_four": lambda seed: start_crowd(seed, "start_four", count=4),
              "start_four_inside": lambda seed: start_crowd(seed, "start_four_inside", inside=True, count=4),
              "start_crowd_long": lambda seed: start_crowd(seed, "start_crowd_long", columns=640)}


def build(name, seed=None):
    builder = BUILDERS[name] if name in BUILDERS else ON_REQUEST[name]
    case = builder(BASE_SEEDS[name] if seed is None else seed)
    case.floor = noise_floor(case.sigma, case.seed)
    return case


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def load(name, root=CASE_ROOT):
    meta = read_hex(Path(root) / name / "meta.hex")
    return build(name, meta[3])


# ------------------------------------------------------------------ expected records
def expected_records(name, root=CASE_ROOT, cycles=None):
    """Expected record stream of a generated case.

    Frames come as a set of frame-record tuples (order free). Summary and
    trace records follow the job order, with the column cycle count left
    at 0 because the model has no timing. cycles overrides the power
    cycles of the case definition.
    """
    case = load(name, root)
    if cycles is not None:
        case.cycles = cycles
    result = case.model().run(case.beats())
    frames = {tuple(records.frame_record(f.length, f.payload, f.crc, f.start_seq, f.bin, f.pass_number))
              for f in result.frames}

    summaries, traces = [], []
    dropped = 0
    trace_seq = 0
    for job in result.jobs:
        if job.outcome.status == records.DROPPED:
            dropped += 1
        summaries.append(power.summary(job.outcome, job.number & 0xFF, dropped))
        if result.trace:
            for seq in job.outcome.cancelled:
                traces.append(records.trace_record(trace_seq, seq, 0))
                trace_seq += 1

    columns, status = [], []
    for config in result.configs:
        if config.opcode == records.COLUMN_READ:
            seq = config.value & 0xFF
            columns.append(records.column_record(seq, result.live[seq]))
        elif config.opcode == records.STATUS_READ:
            status.append(records.status_record(0, 0, 0, 0, 0))
    return {"frames": frames, "summaries": summaries, "traces": traces,
            "columns": columns, "status": status, "result": result}


# ------------------------------------------------------------------ checks
VARIANTS = {"plain": {}, "bridged": {"bridge": True}, "early floor": {"floor_lag": 2},
            "re-tracked": {"retrack": True}}


def run_variant(case, beats, options):
    options = dict(options)
    if options.pop("retrack", False):
        return receiver.SliceModel(truth=[], cycles=case.cycles, **options).run(beats)
    return case.model(**options).run(beats)


def bin_distance(a, b):
    return min(abs(a - b), 128 - abs(a - b))


def planned_detections(case, result):
    """Columns whose detections differ from the case's plan, up to its last planned column."""
    finder = search.Search(threshold=case.threshold, floor=case.floor)
    problems = []
    for seq in range(max(case.detections) + 1):
        levels = result.live[seq]
        found = [(int(k), int(levels[k])) for k in np.flatnonzero(finder.detect(levels))]
        if found != case.detections.get(seq, []):
            problems.append(f"column {seq} detects {found}, the plan {case.detections.get(seq, [])}")
        finder.column(seq, levels)
    return problems


def check(case, beats=None, variants=VARIANTS):
    """Problems that make a case unsafe for a real receiver, empty when sound.

    A case with bin_slack accepts tracks that open that many bins beside
    their burst, and needs at least one such track in every variant. A case
    with planned detections is rejected first if the search does not make
    exactly those. A case with single_pass_check is judged at iteration
    limit 0.
    """
    if case.single_pass_check and case.iteration_limit:
        case = replace(case, iteration_limit=0)
        beats = None
    beats = case.beats() if beats is None else beats
    problems = []
    if case.detections:
        problems = planned_detections(case, run_variant(case, beats, {}))
        if problems:
            return problems
    wanted = {(len(b.payload), b.payload, b.crc): b for b in case.bursts}
    for label, options in variants.items():
        beside = 0
        result = run_variant(case, beats, options)
        found = {}
        for decoded in result.frames:
            found[(decoded.length, decoded.payload, decoded.crc)] = decoded
        for key, burst_truth in wanted.items():
            decoded = found.get(key)
            if burst_truth.optional:
                # A listed miss must stay a miss of the model's own search.
                if decoded is not None and label == "plain":
                    problems.append(f"{label}: listed miss at column {burst_truth.first_column} decoded")
                continue
            if decoded is None:
                problems.append(f"{label}: frame at column {burst_truth.first_column} not decoded")
                continue
            if burst_truth.hidden != (decoded.pass_number > 0):
                problems.append(f"{label}: frame at column {burst_truth.first_column} decoded in pass {decoded.pass_number}")
            if bin_distance(decoded.bin, burst_truth.bin) > case.bin_slack:
                problems.append(f"{label}: frame at column {burst_truth.first_column} tracked from bin {decoded.bin}")
            beside += decoded.bin != burst_truth.bin
        if case.bin_slack and not beside:
            problems.append(f"{label}: every track opens in its burst's bin")
        for key in found:
            if key not in wanted:
                problems.append(f"{label}: unexpected frame {key}")
        if result.search_drops != case.drops:
            problems.append(f"{label}: {result.search_drops} detections dropped, {case.drops} planned")
        if case.copies:
            if result.duplicates < len(case.copies):
                problems.append(f"{label}: {result.duplicates} duplicates for {len(case.copies)} copies")
            ends = sorted((t.last_seq, t.first_seq) for t in result.tracks)
            if len(ends) < 2 or ends[0][0] == ends[1][0] or ends[0][1] != case.bursts[0].first_column:
                problems.append(f"{label}: the first frame's track does not close before the others")
    return problems


def rewritten_columns(result):
    columns = set()
    for job in result.jobs:
        columns.update(range(job.first_seq - 1, job.last_seq + 2))
    return columns


def checked_columns(case, result, count=6):
    span = range(max(0, case.columns - 200), case.columns)
    free = [seq for seq in span if seq not in rewritten_columns(result) and seq not in case.rewritten]
    busy = [seq for seq in free if result.live[seq].max() >= 150]
    quiet = [seq for seq in free if result.live[seq].max() < 150]

    def spread(values, wanted):
        if len(values) <= wanted:
            return list(values)
        return [values[round(n * (len(values) - 1) / max(1, wanted - 1))] for n in range(wanted)]

    chosen = spread(busy, count // 2)
    chosen += spread(quiet, count - len(chosen))
    return sorted(set(chosen))
