"""Stripe tracker decisions for one parent read, at the level of the port formats.

The class takes the events of one parent read in the order the tracker sees them and
returns the actions that the tracker takes: claims of a landing set with the survivor reads
of one segment set, releases (CLEAR), decode jobs (the commit points) and the completion
record. Timing is left out; deadlines are events.

Rules (the protocol model checks them):
- An error completion or a first-deadline timeout of an original read erases its shard.
- The erasure mask of a segment set is fixed when its set is claimed; survivors are the
  12 lowest-numbered shards outside it. A late shard before the commit clears only its own
  row, and a job with no row left is released.
- A new erasure among the chosen survivors before the decode (original error or timeout
  of a survivor data shard, survivor error before its data landed, CRC failure) releases the
  set and claims again with the attempt bit flipped (the first claim of a segment set
  uses attempt 0). The first survivor deadline miss does the
  same; the second ends the read with status 2.
- The first decode starts only when every original read of the range has resolved. It
  commits every erased shard of the range for the whole read; later segment sets rebuild the
  same shards.
- A late completion of a committed shard before the record is superseded.
- More than four erasures end the read with status 1, the abandon deadline with status 3.
  An error record waits for decode jobs already started.
"""

from dataclasses import dataclass, field as dataclass_field

from . import rs
from .formats import (STATUS_ABANDONED, STATUS_MALFORMED, STATUS_OK, STATUS_SURVIVOR_DEADLINE,
                      STATUS_TOO_MANY_ERASURES, Descriptor, Record)

WAIT = "wait"
OK = "ok"
ERASED = "erased"


@dataclass
class Claim:
    segment: int
    attempt: int
    mask: int
    survivors: list


@dataclass
class Release:
    segment: int


@dataclass
class DecodeJob:
    segment: int
    mask: int
    rows: int
    row_shards: list = dataclass_field(default_factory=list)


def bitmap(shards):
    value = 0
    for shard in shards:
        value |= 1 << shard
    return value


class ParentRead:
    def __init__(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.unpack(descriptor)
        self.descriptor = descriptor
        self.actions = []
        self.record = None
        if descriptor.malformed():
            self._send_record(STATUS_MALFORMED)
            return
        self.range = descriptor.shards()
        self.segments = descriptor.segments()
        self.original = {shard: WAIT for shard in self.range}
        self.failed = set()
        self.committed = set()
        self.superseded = set()
        self.next_segment = 0
        self.claim = None
        self.landed = set()
        self.attempt = None
        self.misses = 0
        self.jobs_running = 0
        self.error_status = None

    # derived state

    def erased(self):
        shards = {s for s, state in self.original.items() if state == ERASED}
        return shards | self.committed | self.failed

    def mask(self):
        return bitmap(self.erased())

    def rows_needed(self):
        return sorted(s for s in self.range if self.original[s] == ERASED or s in self.committed)

    def finished(self):
        return self.record is not None

    # events

    def original_done(self, shard, ok):
        start = len(self.actions)
        if self.finished() or self.error_status is not None:
            return self._step(start)
        state = self.original[shard]
        if ok:
            if shard in self.committed:
                self.superseded.add(shard)
            elif state != OK:
                self.original[shard] = OK
        elif state == WAIT:
            self.original[shard] = ERASED
        return self._step(start)

    def deadline(self):
        start = len(self.actions)
        if self.finished() or self.error_status is not None:
            return self._step(start)
        waiting = [s for s, state in self.original.items() if state == WAIT]
        if waiting:
            for shard in waiting:
                self.original[shard] = ERASED
        elif self.claim is not None and len(self.landed) < rs.DATA_SHARDS:
            self.misses += 1
            if self.misses > 1:
                self._error(STATUS_SURVIVOR_DEADLINE)
            else:
                self._release()
        return self._step(start)

    def abandon(self):
        start = len(self.actions)
        if not self.finished():
            self._error(STATUS_ABANDONED)
        return self._step(start)

    def survivor_done(self, position, ok):
        start = len(self.actions)
        if self.finished() or self.error_status is not None or self.claim is None:
            return self._step(start)
        if not ok and position not in self.landed:
            self.failed.add(self.claim.survivors[position])
        return self._step(start)

    def landed_event(self, position, crc_ok):
        start = len(self.actions)
        if self.finished() or self.error_status is not None or self.claim is None:
            return self._step(start)
        if crc_ok:
            self.landed.add(position)
        else:
            self.failed.add(self.claim.survivors[position])
        return self._step(start)

    def decode_done(self):
        start = len(self.actions)
        self.jobs_running -= 1
        return self._step(start)

    # decisions

    def _error(self, status):
        if self.error_status is None:
            self.error_status = status
            self._release()

    def _release(self):
        if self.claim is not None:
            self.actions.append(Release(self.claim.segment))
            self.claim = None
            self.landed = set()

    def _send_record(self, status):
        if status == STATUS_OK:
            rebuilt = bitmap(self.committed)
            superseded = bitmap(self.superseded)
        else:
            rebuilt = 0
            superseded = 0
        self.record = Record(self.descriptor.parent_id, status, rebuilt, superseded)
        self.actions.append(self.record)

    def _step(self, start):
        while self._decide():
            pass
        return self.actions[start:]

    def _decide(self):
        if self.finished():
            return False
        if self.error_status is not None:
            if self.jobs_running == 0:
                self._send_record(self.error_status)
                return True
            return False

        erased = self.erased()
        if len(erased) > rs.MAX_ERASURES:
            self._error(STATUS_TOO_MANY_ERASURES)
            return True

        if self.claim is not None:
            if erased - set(rs.erased_shards(self.claim.mask)):
                self._release()
                return True
            if not self.rows_needed():
                self._release()
                return True
            originals_resolved = all(state != WAIT for state in self.original.values())
            if len(self.landed) == rs.DATA_SHARDS and originals_resolved:
                self._commit()
                return True
            return False

        if self.rows_needed() and self.next_segment < len(self.segments):
            self.attempt = 0 if self.attempt is None else self.attempt ^ 1
            mask = self.mask()
            self.claim = Claim(self.segments[self.next_segment], self.attempt, mask, rs.survivors(mask))
            self.landed = set()
            self.actions.append(self.claim)
            return True

        all_delivered = all(self.original[s] == OK or s in self.committed for s in self.range)
        if all_delivered and self.jobs_running == 0:
            if not self.committed or self.next_segment == len(self.segments):
                self._send_record(STATUS_OK)
                return True
        return False

    def _commit(self):
        mask = self.claim.mask
        row_shards = rs.erased_data(mask)
        needed = self.rows_needed()
        rows = bitmap(r for r, shard in enumerate(row_shards) if shard in needed)
        self.committed.update(needed)
        self.actions.append(DecodeJob(self.claim.segment, mask, rows, row_shards))
        self.claim = None
        self.landed = set()
        self.next_segment += 1
        self.attempt = None
        self.misses = 0
        self.jobs_running += 1


def land_all(read, crc_ok=True):
    """Land every survivor of the current claim; returns the actions taken."""
    actions = []
    claim = read.claim
    for position in range(len(claim.survivors)):
        if read.claim is not claim:
            break
        actions += read.landed_event(position, crc_ok)
    return actions


def job_beats(job, survivor_words, coef_rows):
    """Egress order of one decode job: rows of job.rows ascending, words 0..7, halves 0 and 1.

    survivor_words[p][w] is the 32-byte word w of the survivor at position p.
    Returns a list of (row, word, half, 16 bytes).
    """
    beats = []
    for row in range(rs.ROWS):
        if not job.rows >> row & 1:
            continue
        for word in range(8):
            data = rs.apply_rows([coef_rows[row]], [survivor_words[p][word] for p in range(rs.DATA_SHARDS)])[0]
            beats.append((row, word, 0, data[:16]))
            beats.append((row, word, 1, data[16:]))
    return beats
