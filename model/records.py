# ============================================================================
# records.py : configuration beats and host record formats
# ============================================================================
from dataclasses import dataclass

# ------------------------------------------------------------------ configuration opcodes
NOP = 0
THRESHOLD = 1
FLOOR = 2
ITERATION = 3
TRACE = 4
COLUMN_READ = 5
STATUS_READ = 6

# ------------------------------------------------------------------ record types
FRAME = 1
SUMMARY = 2
TRACE_RECORD = 3
COLUMN = 4
ABORT = 5
STATUS = 6

COMPLETE = 0
ABORTED = 1
DROPPED = 2


# ------------------------------------------------------------------ stimulus beats
def sample_beat(i_value, q_value):
    return ((q_value & 0xFF) << 8) | (i_value & 0xFF)


def config_beat(opcode, value=0):
    return (1 << 16) | ((opcode & 0xF) << 12) | (value & 0xFFF)


@dataclass
class Config:
    opcode: int
    value: int
    position: int


def split_beats(beats):
    """Separate a beat list into samples (I, Q lists) and configuration beats.

    position is the number of samples taken before the configuration beat.
    """
    i_values, q_values, configs = [], [], []
    for beat in beats:
        data = beat & 0xFFFF
        if beat >> 16 & 1:
            configs.append(Config(data >> 12, data & 0xFFF, len(i_values)))
        else:
            i_values.append(_signed8(data & 0xFF))
            q_values.append(_signed8(data >> 8))
    return i_values, q_values, configs


def _signed8(value):
    return value - 256 if value & 0x80 else value


# ------------------------------------------------------------------ records
def frame_record(length, payload, crc, start_seq, bin_number, pass_number=0):
    increment = (512 * bin_number) & 0xFFFF
    words = [(FRAME << 28) | ((pass_number & 3) << 26) | ((length & 0xFF) << 16) | (start_seq & 0xFFFF),
             (increment << 16) | ((bin_number & 0x7F) << 2)]
    padded = bytes(payload) + bytes(-len(payload) % 4)
    for k in range(0, len(padded), 4):
        words.append(int.from_bytes(padded[k:k + 4], "little"))
    words.append(crc & 0xFFFF)
    return words


def parse_frame_record(words):
    length = (words[0] >> 16) & 0xFF
    payload = b"".join(word.to_bytes(4, "little") for word in words[2:-1])[:length]
    return {"pass": (words[0] >> 26) & 3, "length": length, "start_seq": words[0] & 0xFFFF,
            "increment": words[1] >> 16, "bin": (words[1] >> 2) & 0x7F,
            "payload": payload, "crc": words[-1] & 0xFFFF}


def summary_record(status, job, columns_done, largest_cycles, last_seq, words_written, jobs_dropped):
    return [(SUMMARY << 28) | ((status & 0xF) << 24) | ((job & 0xFF) << 16) | (columns_done & 0xFFFF),
            ((largest_cycles & 0xFFFF) << 16) | (last_seq & 0xFFFF),
            ((words_written & 0xFF) << 16) | (jobs_dropped & 0xFFFF)]


def trace_record(trace_seq, column_seq, cycles):
    return [(TRACE_RECORD << 28) | ((trace_seq & 0xFFF) << 16) | (column_seq & 0xFFFF),
            cycles & 0xFFFF]


def column_record(ring_column, levels):
    words = [(COLUMN << 28) | (ring_column & 0xFF)]
    for k in range(0, 128, 4):
        words.append(sum((int(levels[k + n]) & 0xFF) << (8 * n) for n in range(4)))
    return words


def status_record(search_drops, duplicates, queue_full, trace_drops, job_drops):
    def saturate(value):
        return min(255, value)
    return [STATUS << 28,
            (saturate(search_drops) << 24) | (saturate(duplicates) << 16)
            | (saturate(queue_full) << 8) | saturate(trace_drops),
            saturate(job_drops)]


ABORT_BEAT = ABORT << 28
