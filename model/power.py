# ============================================================================
# power.py : cancel job progress across power cycles
# ============================================================================
from dataclasses import dataclass

from . import records

COLUMNS = 256
WORDS_PER_COLUMN = 32


@dataclass
class PowerCycle:
    """One power cycle seen by a cancel job.

    columns_before is the number of job columns finished when pwr_ack rises
    (the drained column included). highest_open_seq is the newest column
    that ingest opened before the job could resume. abort_word, when set,
    makes the column after columns_before end after that many words.
    """
    columns_before: int
    highest_open_seq: int = 0
    abort_word: int = None


@dataclass
class JobOutcome:
    status: int
    columns_done: int
    last_seq: int
    words_written: int
    cancelled: list
    partial: tuple = None


def run_job(first_seq, last_seq, cycle=None):
    columns = list(range(first_seq, last_seq + 1))
    if cycle is None or cycle.columns_before >= len(columns):
        return JobOutcome(records.COMPLETE, len(columns), last_seq, 0, columns)

    done = cycle.columns_before
    if cycle.abort_word is not None:
        aborted = first_seq + done
        return JobOutcome(records.ABORTED, done, aborted, cycle.abort_word, columns[:done],
                          (aborted, cycle.abort_word))

    # The rescan's tracks read the column before first_seq, so the job is
    # dropped once ingest has opened the column that replaces it.
    saved = first_seq + done
    if cycle.highest_open_seq - (COLUMNS - 1) >= first_seq:
        return JobOutcome(records.DROPPED, done, saved - 1, 0, columns[:done])
    return JobOutcome(records.COMPLETE, len(columns), last_seq, 0, columns)


def summary(outcome, job_number, jobs_dropped, largest_cycles=0):
    return records.summary_record(outcome.status, job_number, outcome.columns_done, largest_cycles,
                                  outcome.last_seq, outcome.words_written, jobs_dropped)
